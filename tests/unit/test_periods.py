# Clock periods of the image pipeline

import json
import re
import shutil
import subprocess

import pytest

from conftest import CASES, progress

PERIODS = CASES.parent / "imgpipe" / "sdc" / "periods.tcl"
CLOCKS = ("core_clk", "pixel_clk", "bus_clk")
# Runs whose plusargs set other periods on purpose
OWN_PERIODS = ("+core_ps=", "+pixel_ps=1700")


def periods_tcl(path=PERIODS) -> dict[str, dict[str, float]]:
    """Sources periods.tcl in tclsh and gives each block's periods in ps by clock."""
    if shutil.which("tclsh") is None:
        pytest.fail("tclsh is not on PATH")
    script = f"source {{{path}}}\ndict for {{block values}} $periods {{ puts \"$block $values\" }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=30)
    if result.returncode != 0:
        pytest.fail(f"tclsh could not source {path}: {result.stderr}")
    blocks = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) != 1 + len(CLOCKS):
            pytest.fail(f"cannot read {line!r} from {path}")
        blocks[words[0]] = dict(zip(CLOCKS, map(float, words[1:])))
    if not blocks:
        pytest.fail(f"{path} gives no block")
    return blocks


def design_periods(design: dict) -> tuple[dict[str, float], list[dict[str, float]]]:
    """The clock table's periods and each bench run's plusarg periods, in ps."""
    table = {}
    for clock in design["clocks"]:
        table[clock["port"]] = 1000.0 * clock["period_ns"]
        assert clock["target_ns"] == clock["period_ns"], f"{clock['port']}: target and period differ"
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        if any(mark in plusargs for mark in OWN_PERIODS):
            continue
        found = {f"{name}_clk": float(value) for name, value in re.findall(r"\+(\w+)_ps=(\d+(?:\.\d+)?)", plusargs)}
        runs.append(found)
    return table, runs


def mismatches(block: str, design: dict, periods: dict[str, dict[str, float]]) -> list[str]:
    wanted = periods[block]
    table, runs = design_periods(design)
    found = [f"clocks: {clock} {table.get(clock)} ps, periods.tcl {wanted[clock]} ps"
             for clock in CLOCKS if abs(table.get(clock, -1.0) - wanted[clock]) > 1e-6]
    for number, run in enumerate(runs, 1):
        found += [f"bench run {number}: {clock} {value} ps, periods.tcl {wanted[clock]} ps"
                  for clock, value in run.items() if abs(value - wanted[clock]) > 1e-6]
    return found


@pytest.mark.parametrize("block", ["imgpipe", "imgpipe_mini"])
def test_design_description_repeats_the_periods(block):
    periods = periods_tcl()
    design = json.loads((CASES.parent / "imgpipe" / f"{block}.json").read_text())
    progress(f"{block}: periods.tcl gives {periods[block]}")
    assert not mismatches(block, design, periods)


def test_a_changed_period_is_found(tmp_path):
    periods = periods_tcl()
    design = json.loads((CASES.parent / "imgpipe" / "imgpipe.json").read_text())
    design["bench"]["plusargs"][0] = design["bench"]["plusargs"][0].replace("+bus_ps=", "+bus_ps=1")
    design["clocks"][1]["period_ns"] = design["clocks"][1]["target_ns"] = 1.015
    found = mismatches("imgpipe", design, periods)
    progress(f"{len(found)} mismatches: {found}")
    assert len(found) == 2
