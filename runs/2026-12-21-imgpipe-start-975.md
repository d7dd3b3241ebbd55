# Image pipeline at full size: the frozen start at core 975 ps

The fifth full-size run, at core 975 ps, pixel 1015 ps and bus 750 ps with a setup margin of 65 ps,
and with slew, setup and hold repaired again after the flow's power recovery, was built from RTL
(`make imgpipe-start NUM_CORES=11`, sources of commit d8f0fcd) and judged by sign-off in a fresh
process (`make imgpipe-signoff-start NOFLOW=1 RECORD=1`, figures in `runs/signoff.csv`). Its worst
slow-corner setup slack, 62.9 ps, is 6.5% of the core period, inside the window of 5% to 10%. The
block's sources and flow settings were frozen with this run (`tests/cases/imgpipe/frozen.sha256`).
Sign-off passed 25 checks and failed one, clocks.

![placement](imgpipe-placement.png)

The picture (`scripts/placement_picture.tcl`, wiring left out) shows the two columns of six SRAMs
along the core's edges and the standard-cell rows between them.

## Flow

The flow took 9,261 s (2 h 34 min) on 11 cores, with the reduced block's flow and other runs beside
it for part of the time: synthesis 280 s, clock tree and its repair 754 s, global route with repair and
power recovery 3,295 s, detailed route 3,830 s (19.2 GB). Synthesis gave 55,182 cells.

Global route, from the flow's log:

```
repair_timing -setup_margin 65 -hold_margin 10 -repair_tns 100 -verbose
    final |       0 |     595 |       34 |      3 |    15 |    +0.0% |   65.063 | ...
repair_timing -verbose -recover_power 100
    final |     -0.1% |     3444 |   32.644 | gen_smooth.smooth/gen_lane[2].partial_q[41]$_DFFE_PN_/D
[INFO RSZ-0034] Found 16 slew violations.
[INFO RSZ-0038] Inserted 25 buffers in 16 nets.
repair_timing -setup_margin 65 -hold_margin 10 -repair_tns 100 -verbose
    final |       0 |     316 |       31 |      1 |     7 |    +0.0% |   65.009 | ...
```

Power recovery took the repaired 65 ps down to 32.6 ps and left 16 nets over their slew limit. The
repair that the flow now runs after it (`flow/pre_grt.tcl`) mended the slew with 25 buffers and
brought setup back to the margin with 316 resized cells and 31 buffers. The start has no slew or
capacitance miss at any corner, where the 890 ps start had 629.

## Start figures

From `build/signoff/imgpipe-start` (`scripts/start_figures.py`). Leakage is sign-off's at TT,
standard cells only. The SS and FF sums are Liberty's state averages, given for information.

| figure | value |
|---|---|
| placed cells | 61127 |
| standard-cell area (um2) | 8108.6 |
| macro area (um2) | 4213.4 |
| core area (um2) | 19537.2 |
| utilisation (%) | 63.5 |
| wirelength (um) | 239242.8 |
| vias | 516847 |
| router violations | 0 |
| deck violations | 0 |
| deck markers in rules that stock blocks break too, not judged | 13350 |

| flavour | cells | share of cells | leakage at TT (nW) | share of leakage |
|---|---|---|---|---|
| RVT | 50648 | 82.9% | 6954.6 | 6.6% |
| LVT | 2847 | 4.7% | 3429.0 | 3.2% |
| SLVT | 7632 | 12.5% | 95164.7 | 90.2% |
| all logic cells (no fill, tap or decap) | 61127 | | 105548.2 | |

Standard-cell leakage at TT is 105,548.2 nW; by Liberty's state average, SS 963,871.1 nW and FF
91,990.2 nW. SRAMs are excluded.

| scenario | setup WNS (ps) | setup TNS (ps) | hold WNS (ps) | hold misses | slew over | capacitance over |
|---|---|---|---|---|---|---|
| func/FF | 281.8 | 0.0 | 6.0 | 0 | 0 | 0 |
| func/SS | 62.9 | 0.0 | 21.4 | 0 | 0 | 0 |
| func/TT | 211.4 | 0.0 | 15.3 | 0 | 0 | 0 |
| pixel/FF | 281.8 | 0.0 | 6.0 | 0 | 0 | 0 |
| pixel/SS | 86.0 | 0.0 | 21.4 | 0 | 0 | 0 |
| pixel/TT | 211.4 | 0.0 | 15.3 | 0 | 0 | 0 |

## Slack window

Sign-off's worst slow-corner setup slack is 62.9 ps, on the smoothing filter's class sum
(`gen_smooth.smooth/gen_lane[0].class_sum_q[41]`), against a window of 48.75 to 97.5 ps for 975 ps.
The worst slack of each clock's own paths in mode `func` at SS was read in a plain OpenSTA session on
the start's database and SS parasitics (`report_checks -group_path_count 1`), which agrees with
sign-off on the worst path:

| clock | period (ps) | worst setup slack (ps) | share of period |
|---|---|---|---|
| `core_clk` | 975 | 62.91 | 6.5% |
| `bus_clk` | 750 | 85.97 | 11.5% |
| `pixel_clk` (input side of the FIFO) | 1015 | 219.93 | 21.7% |

In mode `pixel` sign-off's worst is the same 86.0 ps bus-clock path (`registers/_1150_/ENA`). The bus
clock has more room than planned: its derivation assumed that the repair would stop near 52 ps, as the
890 ps run's logic suggested, and the repair reached its margin instead. The input side of the FIFO
is light logic, and its period is set by mode `pixel`, in which `pixel_clk` runs the core. The
per-clock figures of mode `pixel` were not read separately.

## Checks

Passed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, electrical, sdc, constrained and
exceptions. Not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults and record. The drc
check ran its deck on 45 of the die's 224 windows, as it does at this size. Failed:

```
FAIL clocks
    port_skew/func/SS/core_clk 0.073057 ns (at most 0.04875), out_sof$_DFF_PN0_/CLK at 0.548, mean 0.4749; 2 of 34 port registers over
    slew/func/TT 84.731 ps (at most 60), out_sof$_DFF_PN0_/CLK; 5 of 7432 pins over
```

The same five registers as at the 890 ps start (`out_sof`, `out_valid` and three settings registers
near the output ports) hang on a long leaf wire of the core clock's tree. The fix, a buffer near them
fed from the tree's root net, changes the clock tree stage and was not tried in this run.

## Not done

The clock misses above stay open. The bus clock's slack is above 10% of its period.
