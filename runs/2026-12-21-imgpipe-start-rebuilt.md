# Image pipeline at full size: the start rebuilt at core 975, pixel 990 and bus 725 ps

The start was rebuilt from RTL into an empty build tree on a new 15-core machine
(`make imgpipe-start`, flow sources of commit 3d0dbc3), with the three periods derived together in the
block's specification and written once in `sdc/periods.tcl`, and with the tree setting chosen in
`2026-12-21-imgpipe-clock-leaf.md`. It was judged by sign-off in a fresh process (`make
imgpipe-signoff-start NOFLOW=1 RECORD=1`, figures in `runs/signoff.csv`). Sign-off passed 25 checks and
failed one, clocks, on the port skew of two registers. The block's sources and flow settings were
frozen again with this run (`tests/cases/imgpipe/frozen.sha256`). The 975 ps start of
`2026-12-21-imgpipe-start-975.md` is superseded.

![placement](imgpipe-placement.png)

The picture (`scripts/placement_picture.tcl`, wiring left out, reduced to 16 colours) shows the two
columns of six SRAMs along the core's edges and the standard-cell rows between them.

## Flow

The flow took 65 minutes with nothing else on the machine for its first half: synthesis 108 s, global
placement 153 s, clock tree 204 s, global route with its repairs and power recovery 1,250 s (2.3 GB),
detailed route 1,789 s (21.6 GB). Synthesis gave 55,182 cells, and 61,146 are placed.

Global route, from the flow's log:

```
repair_timing -setup_margin 65 -hold_margin 10 -repair_tns 100 -verbose
    final |       0 |     698 |       75 |      3 |    24 |    +0.1% |   65.028 |  ...
[INFO RSZ-0032] Inserted 357 hold buffers.
repair_timing -verbose -recover_power 100
    final |     -0.1% |     3452 |   32.415 | gen_sharpen.sharpen/gen_lane[3].product_q[61]$_DFFE_PN_/D
[INFO RSZ-0038] Inserted 30 buffers in 17 nets.
repair_timing -setup_margin 65 -hold_margin 10 -repair_tns 100 -verbose
    final |       0 |     350 |       29 |      0 |    14 |    +0.0% |   65.120 |  ...
[INFO RSZ-0032] Inserted 2 hold buffers.
```

The start holds 4,538 hold buffers (`hold*`), 4,179 of them from the tree stage's repair.

## Start figures

| figure | value |
|---|---|
| placed cells | 61,146 |
| standard-cell area (um2) | 8,121.3 |
| core area (um2), utilisation | 19,537.2, 63.6% |
| wirelength (um) | 239,293.3 |
| vias | 516,518 |
| router violations, judged deck markers | 0, 0 |
| standard-cell leakage at TT by sign-off (nW) | 105,706.2 (SLVT 90.3% of it, 12.6% of the cells) |

| scenario | setup WNS (ps) | setup TNS (ps) | hold WNS (ps) | hold misses | slew over | capacitance over |
|---|---|---|---|---|---|---|
| func/SS, pixel/SS | 66.9 | 0.0 | 23.4 | 0 | 0 | 0 |
| func/TT, pixel/TT | 192.1 | 0.0 | 12.6 | 0 | 0 | 0 |
| func/FF, pixel/FF | 263.6 | 0.0 | 0.5 | 0 | 0 | 0 |

`make imgpipe-correlate` was not run on this start. The tool's own start timing (the summary of the
first pass on it) gave the same WNS and hold WNS in every scenario, to 0.01 ps.

## Slack share of each clock

`scripts/clock_shares.py` timed the start in the tool's workers at SS in both modes and reads each
clock's worst path among those that it captures, crossings included:

| mode | clock | period (ps) | worst setup slack (ps) | share | endpoint |
|---|---|---|---|---|---|
| func | `core_clk` | 975 | 70.34 | 7.21% | `gen_sharpen.sharpen/gen_lane[1].class_sum_q[53]` |
| pixel | `core_gclk` (the core on `pixel_clk`) | 990 | 85.34 | 8.62% | the same register |
| pixel | `pixel_clk` (the FIFO's input side) | 990 | 207.98 | 21.01% | `input_fifo/_3042_/ENA` |
| func, pixel | `bus_clk` | 725 | 66.87 | 9.22% | `registers/_1147_/ENA` |

Each clock lies inside the window of 5% to 10% in the mode in which it clocks the most logic:
`core_clk` in `func`, `pixel_clk` in `pixel`, where it clocks the core through the generated clock
`core_gclk`, and `bus_clk` in both. The FIFO's input side is light logic, and its share is not held to
the window. The worst slack of the block, 66.87 ps, is now the bus clock's.

## Checks

Passed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, electrical, sdc, constrained and
exceptions. Not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults and record.

```
FAIL  clocks       20 of 22 items passed
        fail port_skew/func/SS/core_clk: 0.058791 ns (at most 0.04875), out_sof$_DFF_PN0_/CLK at 0.4823, mean 0.4235; 2 of 34 port registers over
        fail port_skew/pixel/SS/core_gclk: 0.058791 ns (at most 0.0495), out_sof$_DFF_PN0_/CLK at 0.9053, mean 0.8465; 2 of 34 port registers over
```

The clock slew items that the 975 ps start failed now pass. The port skew, 73 ps on the 975 ps start,
is 58.8 ps against a limit of 48.75. Its cause and the settings tried are in
`2026-12-21-imgpipe-clock-leaf.md`.

The first sign-off run also failed power and ir, because the design description's bench runs still
clocked `pixel_clk` at 1,015 ps and `bus_clk` at 750 ps. The description (`imgpipe.json`) now repeats
the periods of `periods.tcl`, which JSON cannot read, and `tests/unit/test_periods.py` fails if the
two differ. The second run, with nothing else changed, passed both.

Sign-off took 7.6 minutes of wall time with a peak of 10.1 GB in one process.
