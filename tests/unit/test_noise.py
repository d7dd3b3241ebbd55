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


# Guards by scenario and check


def check_guards(runs, guard_vt_ps=1.0):
    from legrandite import noise

    guards = noise.check_guards(figures(), [figures(run) for run in runs], guard_vt_ps)
    print("guards", guards)
    return guards


def test_each_scenario_and_check_keeps_its_own_loss():
    runs = [{("func/SS", "u_a/D"): (14.0, 7.5)}, {("func/FF", "u_b/D"): (69.0, 2.0)}, {}]
    guards = check_guards(runs)
    assert guards[("func/SS", "setup")] == pytest.approx(6.0)
    assert guards[("func/SS", "hold")] == pytest.approx(1.0), "a loss of 0.5 ps is below the Vt guard"
    assert guards[("func/FF", "setup")] == pytest.approx(1.0)
    assert guards[("func/FF", "hold")] == pytest.approx(3.0)


def test_report_guard_lines_read_back(tmp_path):
    from legrandite import noise

    guards = {("func/SS", "setup"): 8.0435, ("func/SS", "hold"): 3.6924, ("func/TT", "setup"): 14.5374}
    report = tmp_path / "noise.txt"
    report.write_text("\n".join([noise.REPORT_TITLE, "nets 50", "runs 3", *noise.guard_lines(guards),
                                 "guard_ps 14.5374", "wirelength_limit_um 7.4820", "wirelength_limit_pct 0.003127"]) + "\n")
    read = noise.read_report(report)
    assert read.guards == pytest.approx(guards)
    assert read.guard_ps == pytest.approx(14.5374)


@pytest.mark.parametrize("line", ["guard func/SS setup", "guard func/SS slew 2.0", "guard func/SS hold many"])
def test_bad_guard_line_is_an_input_error(tmp_path, line):
    from legrandite import noise
    from legrandite.errors import InputError

    report = tmp_path / "noise.txt"
    report.write_text(f"{noise.REPORT_TITLE}\nnets 1\nruns 3\n{line}\nguard_ps 2.0\n"
                      "wirelength_limit_um 1.0\nwirelength_limit_pct 0.1\n")
    with pytest.raises(InputError, match="line 4"):
        noise.read_report(report)


def test_a_loss_past_its_own_guard_is_found():
    from legrandite import noise

    used = noise.NoiseFigures(14.5, 7.0, 0.003, 3, 50, {("func/SS", "setup"): 8.0, ("func/FF", "hold"): 2.8})
    measured = noise.NoiseFigures(9.0, 3.0, 0.001, 3, 40, {("func/SS", "setup"): 9.0, ("func/FF", "hold"): 2.0})
    found = noise.exceeded(used, measured)
    print(found)
    assert found == [("func/SS", "setup", 8.0, 9.0)]
    assert noise.exceeded(measured, measured) == []


def test_floors_take_each_check_its_own_guard():
    from types import SimpleNamespace

    start = figures()
    for entry in start.values():
        entry.electrical = {}
    guard = timing.Guard(10.0, {("func/SS", "setup"): 4.0, ("func/SS", "hold"): 2.0})
    options = SimpleNamespace(macro_margin_ps=0.0, guard_vt_ps=1.0)
    floors = timing.physical_floors(start, options, guard)
    # u_a/D is the setup bar of func/SS (20 ps); u_b/D holds 12 ps of hold slack
    assert floors.setup["func/SS"]["u_a/D"] == pytest.approx(24.0)
    assert floors.hold["func/SS"]["u_b/D"] == pytest.approx(2.0)
    assert floors.setup["func/FF"]["u_a/D"] == pytest.approx(70.0), "an unlisted pair takes the overall figure"
