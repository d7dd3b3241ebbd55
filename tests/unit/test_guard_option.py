# Physical guard on the command line

import copy

import pytest

from conftest import CASES, assert_input_error, progress, run_tool, snapshot, tiny_config, write_config
from legrandite import cli
from legrandite import recover

NOISE_REPORT = """legrandite noise report
nets 3
runs 3
guard_ps 9.0
wirelength_limit_um 5.0
wirelength_limit_pct 0.5
"""


@pytest.fixture
def good(tmp_path):
    return tiny_config(tmp_path)


def guard_taken(monkeypatch, config, out, *arguments):
    """The guard and wirelength limit that a pass would use, with the pass itself stubbed out."""
    seen = {}

    def stub(config, out, **keywords):
        seen["limits"] = recover.noise_limits(config)
        return 0

    monkeypatch.setattr(recover, "run", stub)
    status = cli.main(["recover", str(config), "--out", str(out), *map(str, arguments)])
    assert status == 0, f"recover exited {status}"
    progress(f"recover {' '.join(map(str, arguments))}: guard {seen['limits'][0].text()}, limit {seen['limits'][1]} um")
    return seen["limits"]


# Positive guard


def test_guard_replaces_noise_ps_and_report(tmp_path, good, monkeypatch):
    report = tmp_path / "noise" / "noise.txt"
    report.parent.mkdir()
    report.write_text(NOISE_REPORT)
    data = copy.deepcopy(good)
    data["options"] = {"noise_ps": 2.0, "noise_report": report}
    config = write_config(tmp_path / "inputs" / "guard.toml", data)

    # Check the configured guard before the option is given
    assert guard_taken(monkeypatch, config, tmp_path / "plain")[0].largest_ps == pytest.approx(2.0)

    guard, limit = guard_taken(monkeypatch, config, tmp_path / "out", "--guard", 4.5)
    assert guard.largest_ps == pytest.approx(4.5)
    assert limit == pytest.approx(5.0), "the wirelength limit no longer comes from the noise report"


def test_guard_without_noise_report(tmp_path, good, monkeypatch):
    config = write_config(tmp_path / "inputs" / "guard.toml", good)
    guard, limit = guard_taken(monkeypatch, config, tmp_path / "out", "--guard", 3.25)
    assert guard.largest_ps == pytest.approx(3.25)
    assert limit is None


def test_guard_below_vt_guard_is_raised_to_it(tmp_path, good, monkeypatch):
    data = copy.deepcopy(good)
    data["options"] = {"guard_vt_ps": 1.0}
    config = write_config(tmp_path / "inputs" / "guard.toml", data)
    assert guard_taken(monkeypatch, config, tmp_path / "out", "--guard", 0.25)[0].largest_ps == pytest.approx(1.0)


# Bad guard


@pytest.mark.parametrize("value", ["0", "0.0", "-1", "-0.5", "nan", "inf", "1e400", "-inf", "abc"])
def test_bad_guard_exits_2_and_writes_nothing(tmp_path, good, value):
    config = write_config(tmp_path / "inputs" / "guard.toml", good)
    out = tmp_path / "out"
    before = snapshot(tmp_path, CASES)

    result = run_tool("recover", config, "--out", out, "--guard", value, timeout=60)
    assert_input_error(result, "--guard")

    # Check that inputs are untouched and nothing landed beside them
    after = {path: entry for path, entry in snapshot(tmp_path, CASES).items() if out not in path.parents}
    assert after == before, "a file outside --out was written or changed"


@pytest.mark.parametrize("option", [["--no-route"], ["--guard", "3.0"]])
def test_missing_configured_report_is_not_read_without_a_route_or_with_a_guard(tmp_path, good, monkeypatch, option):
    data = copy.deepcopy(good)
    data["options"] = {"noise_report": str(tmp_path / "not_yet" / "noise.txt")}
    config = write_config(tmp_path / "inputs" / "later.toml", data)
    seen = {}

    def stub(config, out, **keywords):
        seen["report"] = config.options.noise_report
        return 0

    monkeypatch.setattr(recover, "run", stub)
    status = cli.main(["recover", str(config), "--out", str(tmp_path / "out"), *option])
    progress(f"recover {' '.join(option)}: exit {status}, noise report {seen.get('report')}")
    assert status == 0 and seen["report"] is None
