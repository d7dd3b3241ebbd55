# Sign-off limits of the image pipeline

import tomllib

import pytest

from conftest import REPO, progress
from test_periods import periods_tcl

LIMITS = REPO / "signoff"
BLOCKS = ("imgpipe", "imgpipe_mini")


def limits_of(block: str) -> dict:
    path = LIMITS / f"{block}.limits.toml"
    if not path.is_file():
        pytest.fail(f"{path} is missing")
    return tomllib.loads(path.read_text())


def limit_periods(limits: dict) -> dict[str, float]:
    """Each clock's period_ns and the max_delay_ns of a limits file, in ps; the first entry of a clock binds."""
    found = {}
    for clock in limits.get("timing", {}).get("clock", []):
        if "period_ns" in clock:
            found.setdefault(clock["name"], 1000.0 * clock["period_ns"])
    if "max_delay_ns" in limits.get("timing", {}):
        found["max_delay"] = 1000.0 * limits["timing"]["max_delay_ns"]
    return found


def wanted_periods(periods: dict[str, float]) -> dict[str, float]:
    wanted = dict(periods)
    wanted["core_gclk"] = periods["pixel_clk"]
    # Every set_max_delay in func.sdc and pixel.sdc is one period or the shorter of two, and each period
    # bounds some crossing, so the longest bound is the longest period.
    wanted["max_delay"] = max(periods.values())
    return wanted


def mismatches(limits: dict, periods: dict[str, float]) -> list[str]:
    found = limit_periods(limits)
    wrong = []
    for name, value in wanted_periods(periods).items():
        if name not in found:
            wrong.append(f"{name}: no limit, periods.tcl {value:g} ps")
        elif abs(found[name] - value) > 1e-6:
            wrong.append(f"{name}: limits {found[name]:g} ps, periods.tcl {value:g} ps")
    return wrong


@pytest.mark.parametrize("block", BLOCKS)
def test_limits_repeat_the_periods(block):
    periods = periods_tcl()[block]
    limits = limits_of(block)
    progress(f"{block}: periods.tcl gives {periods}, the limits {limit_periods(limits)}")
    found = mismatches(limits, periods)
    assert not found, "\n".join(found)


def test_a_slower_limit_is_found():
    periods = periods_tcl()["imgpipe"]
    limits = limits_of("imgpipe")
    for clock in limits["timing"]["clock"]:
        clock["period_ns"] = {"pixel_clk": 1.015, "bus_clk": 0.75, "core_gclk": 1.015}.get(clock["name"], clock["period_ns"])
    limits["timing"]["max_delay_ns"] = 1.015
    found = mismatches(limits, periods)
    progress(f"{len(found)} mismatches: {found}")
    assert len(found) == 4
