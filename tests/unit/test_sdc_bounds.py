# FIFO pointer bounds of the image pipeline

import os
import shutil
import subprocess
import tempfile

import pytest

from conftest import CASES, progress
from test_periods import periods_tcl

SDC = CASES.parent / "imgpipe" / "sdc"
# mode: the SDC and the clock on which the core runs
MODES = {"func": ("func.sdc", "core_clk"), "pixel": ("pixel.sdc", "core_gclk")}

# Stubs of the SDC commands that the image pipeline's constraints use. A command without a stub stops
# tclsh, and so does an option that a stub does not know. The sign-off library needs a timer and only
# gives the port budgets, so it is left out.
STUBS = r"""
set clocks {}
set port_clocks {}

rename source tcl_source
proc source {path} {
    if {[string match /opt/signoff/* [file normalize $path]]} return
    uplevel 1 [list tcl_source $path]
}

proc current_design {} { return $::block }
proc objects {kind names} { return [list $kind [join $names ,]] }
proc get_ports {names} { return [objects port $names] }
proc get_pins {names} { return [objects pin $names] }
proc get_lib_cells {names} { return [objects lib_cell $names] }
proc get_clocks {names} {
    foreach name $names {
        if {![dict exists $::clocks $name]} { error "get_clocks: no clock $name" }
    }
    return [objects clock $names]
}
proc all_clocks {} { return [objects clock [dict keys $::clocks]] }
proc all_inputs {} { return [objects port *inputs*] }
proc all_outputs {} { return [objects port *outputs*] }
proc at_mean_arrival {clock} { return [list -clock $clock] }

proc add_clock {name period target} {
    if {![string is double -strict $period] || $period <= 0} { error "clock $name: bad period $period" }
    dict set ::clocks $name $period
    if {[lindex $target 0] eq "port"} { dict set ::port_clocks [lindex $target 1] $name }
    puts [list clock $name $period]
}

proc create_clock {args} {
    set target {}
    while {[llength $args]} {
        set args [lassign $args word]
        switch -- $word {
            -name { set args [lassign $args name] }
            -period { set args [lassign $args period] }
            default {
                if {[string match -* $word]} { error "create_clock: unknown option $word" }
                set target $word
            }
        }
    }
    add_clock $name $period $target
}

proc create_generated_clock {args} {
    set target {}
    set ratio 1.0
    while {[llength $args]} {
        set args [lassign $args word]
        switch -- $word {
            -name { set args [lassign $args name] }
            -source { set args [lassign $args source] }
            -combinational {}
            -divide_by { set args [lassign $args divide]; set ratio [expr {$ratio * $divide}] }
            -multiply_by { set args [lassign $args multiply]; set ratio [expr {$ratio / $multiply}] }
            default {
                if {[string match -* $word]} { error "create_generated_clock: unknown option $word" }
                set target $word
            }
        }
    }
    lassign $source kind port
    if {$kind ne "port" || ![dict exists $::port_clocks $port]} { error "create_generated_clock: no clock at $source" }
    add_clock $name [expr {$ratio * [dict get $::clocks [dict get $::port_clocks $port]]}] $target
}

proc set_max_delay {args} {
    set value {}
    set from {- -}
    set to {- -}
    while {[llength $args]} {
        set args [lassign $args word]
        switch -- $word {
            -ignore_clock_latency {}
            -from { set args [lassign $args from] }
            -to { set args [lassign $args to] }
            default {
                if {![string is double -strict $word] || $value ne ""} { error "set_max_delay: cannot read $word" }
                set value $word
            }
        }
    }
    if {$value eq ""} { error "set_max_delay: no value" }
    puts [list max_delay $value {*}$from {*}$to]
}

foreach command {set_clock_uncertainty set_case_analysis set_timing_derate set_driving_cell set_load
                 set_input_delay set_output_delay set_false_path} {
    proc $command {args} {}
}
"""


def evaluate(sdc, block: str) -> tuple[dict[str, float], list[tuple[float, str, str, str, str]]]:
    """The clocks and every set_max_delay of an SDC, sourced in tclsh for one block."""
    if shutil.which("tclsh") is None:
        pytest.fail("tclsh is not on PATH")
    environment = {key: value for key, value in os.environ.items() if key != "IMGPIPE_SDC"}

    # Run a script file, since tclsh reading its standard input reports an error and goes on
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(STUBS + f"set block {block}\nsource {{{sdc}}}\n")
        script.flush()
        result = subprocess.run(["tclsh", script.name], capture_output=True, text=True, timeout=30, env=environment)
    if result.returncode != 0:
        pytest.fail(f"tclsh could not source {sdc} for {block}: {result.stderr.strip()}")
    clocks, delays = {}, []
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "clock":
            clocks[words[1]] = float(words[2])
        elif len(words) == 6 and words[0] == "max_delay":
            delays.append((float(words[1]), *words[2:]))
        else:
            pytest.fail(f"cannot read {line!r} from the stubs of {sdc}")
    return clocks, delays


def fifo_bounds(sdc, block: str, core_clock: str) -> tuple[list[str], list[str]]:
    """The FIFO pointer bounds found, and every one over its launching clock's period or missing."""
    clocks, delays = evaluate(sdc, block)
    found, faults = [], []
    for launch, capture in (("pixel_clk", core_clock), (core_clock, "pixel_clk")):
        bounds = [value for value, from_kind, from_names, to_kind, to_names in delays
                  if from_kind == "clock" and to_kind == "clock"
                  and launch in from_names.split(",") and capture in to_names.split(",")]
        if not bounds:
            faults.append(f"no set_max_delay from {launch} to {capture}")
        for value in bounds:
            found.append(f"{launch} to {capture}: {value:g} ps, period {clocks[launch]:g} ps")
            if value > clocks[launch] + 1e-9:
                faults.append(f"{launch} to {capture} is bounded to {value:g} ps, over the {clocks[launch]:g} ps "
                              f"period of {launch}")
    return found, faults


@pytest.mark.parametrize("mode", MODES)
@pytest.mark.parametrize("block", ["imgpipe", "imgpipe_mini"])
def test_fifo_pointers_are_bounded_by_the_launching_period(block, mode):
    periods = periods_tcl()
    if block not in periods:
        pytest.fail(f"periods.tcl gives no periods for {block}")
    name, core_clock = MODES[mode]
    clocks, _ = evaluate(SDC / name, block)
    for clock, period in periods[block].items():
        if clock in clocks:
            assert clocks[clock] == period, f"{name} sets {clock} to {clocks[clock]} ps, periods.tcl to {period} ps"
    found, faults = fifo_bounds(SDC / name, block, core_clock)
    progress(f"{block} mode {mode}: " + "; ".join(found))
    assert not faults, "\n".join(faults)


def planted(tmp_path, name: str, old: str, new: str):
    text = (SDC / name).read_text()
    if old not in text:
        pytest.fail(f"{name} no longer holds {old!r}, so the fault cannot be planted")
    shutil.copy(SDC / "periods.tcl", tmp_path / "periods.tcl")
    (tmp_path / name).write_text(text.replace(old, new))
    return tmp_path / name


@pytest.mark.parametrize("block", ["imgpipe", "imgpipe_mini"])
def test_a_bound_by_the_capturing_period_is_found(tmp_path, block):
    sdc = planted(tmp_path, "func.sdc",
                  "$fifo_bound -from [get_clocks core_clk] -to [get_clocks pixel_clk]",
                  "$pixel_period -from [get_clocks core_clk] -to [get_clocks pixel_clk]")
    _, faults = fifo_bounds(sdc, block, "core_clk")
    progress(f"{block}, core_clk to pixel_clk bounded by the pixel period: {faults}")
    assert len(faults) == 1 and "core_clk to pixel_clk" in faults[0]


def test_a_missing_bound_is_found(tmp_path):
    sdc = planted(tmp_path, "pixel.sdc",
                  "set_max_delay -ignore_clock_latency $pixel_period -from [get_clocks core_gclk] -to [get_clocks pixel_clk]",
                  "")
    _, faults = fifo_bounds(sdc, "imgpipe", "core_gclk")
    progress(f"core_gclk to pixel_clk left out: {faults}")
    assert faults == ["no set_max_delay from core_gclk to pixel_clk"]


def test_an_unknown_option_stops_the_check(tmp_path):
    sdc = planted(tmp_path, "func.sdc", "set_max_delay -ignore_clock_latency $fifo_bound",
                  "set_max_delay -datapath_only $fifo_bound")
    with pytest.raises(pytest.fail.Exception, match="unknown option|cannot read -datapath_only"):
        evaluate(sdc, "imgpipe")
    progress("an option that the stubs do not know stops tclsh")
