# Reroute noise tests

import pytest

from legrandite import timing

START = {"func/SS": {"u_a/D": (20.0, 8.0), "u_b/D": (35.0, 12.0), "u_c/D": (50.0, 3.0)},
         "func/FF": {"u_a/D": (60.0, 2.0), "u_b/D": (70.0, 5.0), "u_c/D": (80.0, 9.0)}}
START_UM = 1000.0


def figures(changes=None):
    """The start's figures with (scenario, endpoint) -> (setup, hold) changed."""
    found = {}
    for scenario, endpoints in START.items():
        endpoints = dict(endpoints)
        for (where, pin), slacks in (changes or {}).items():
            if where == scenario:
                endpoints[pin] = slacks
        setups = [setup for setup, _ in endpoints.values()]
        holds = [hold for _, hold in endpoints.values()]
        lines = [f"SUMMARY setup_wns_ps {min(setups):g} setup_tns_ps 0 hold_wns_ps {min(holds):g} hold_tns_ps 0 "
                 "setup_viol 0 hold_viol 0 slew_viol 0 cap_viol 0 fanout_viol 0"]
        lines += [f"EP {pin} {setup:g} {hold:g}" for pin, (setup, hold) in endpoints.items()]
        found[scenario] = timing.parse_figures(scenario, "\n".join(lines) + "\n")
    return found


def limits(runs, wirelengths, guard_vt_ps=1.0):
    from legrandite import noise

    guard, limit = noise.limits(figures(), [figures(run) for run in runs], START_UM, wirelengths,
                                guard_vt_ps=guard_vt_ps)
    print(f"guard {guard} ps, wirelength limit {limit} um")
    return guard, limit


def test_identical_runs_give_their_loss_not_zero():
    same = {("func/SS", "u_a/D"): (16.0, 8.0)}
    guard, limit = limits([same, same, same], [1012.0, 1012.0, 1012.0])
    assert guard == pytest.approx(4.0)
    assert limit == pytest.approx(12.0)


def test_largest_loss_of_any_run_endpoint_and_scenario():
    runs = [{("func/SS", "u_a/D"): (19.0, 8.0), ("func/SS", "u_b/D"): (45.0, 12.0)},
            {("func/FF", "u_c/D"): (74.0, 9.0)},
            {("func/SS", "u_b/D"): (32.5, 12.0)}]
    guard, limit = limits(runs, [1003.0, 998.0, 1007.5])
    assert guard == pytest.approx(6.0)
    assert limit == pytest.approx(7.5)


def test_hold_loss_counts():
    guard, _ = limits([{("func/FF", "u_b/D"): (70.0, 0.0)}, {}, {}], [1000.0, 1000.0, 1000.0])
    assert guard == pytest.approx(5.0)


def test_gains_do_not_offset_a_loss():
    runs = [{("func/SS", "u_a/D"): (17.0, 8.0), ("func/SS", "u_c/D"): (90.0, 3.0)}] * 3
    guard, _ = limits(runs, [1001.0, 1001.0, 1001.0])
    assert guard == pytest.approx(3.0)


def test_guard_is_at_least_the_vt_guard():
    guard, limit = limits([{("func/SS", "u_a/D"): (19.7, 8.0)}] * 3, [999.0, 998.0, 999.5])
    assert guard == pytest.approx(1.0)
    assert limit == pytest.approx(-0.5)


def test_a_new_run_drops_the_previous_report_first(tmp_path):
    from types import SimpleNamespace

    from legrandite import noise
    from legrandite.errors import InputError

    # Plant a report of an earlier run, then start a run that stops on its empty net list
    out = tmp_path / "noise"
    out.mkdir()
    (out / "noise.txt").write_text(noise.REPORT_TITLE + "\nguard_ps 2.0\n")
    empty = tmp_path / "nets.txt"
    empty.write_text("# no nets\n")
    with pytest.raises(InputError):
        noise.noise(SimpleNamespace(), empty, out)
    assert not (out / "noise.txt").exists(), "a stopped run left the earlier report behind"
