# Image pipeline at full size: the start at core 890 ps

The fourth full-size run, at core 890 ps, pixel 935 ps and bus 690 ps with the flow settings and RTL of
commit 1e70ac3, was built from RTL on a new machine (`make imgpipe-start NUM_CORES=11`) and judged by
sign-off in a fresh process (`signoff run signoff/imgpipe.toml --record`, 16 min). The start routed
clean and passed 23 checks, but it misses the slack window and fails three checks, so it is recorded
here and not frozen.

![placement](imgpipe-placement.png)

## Flow

The flow took 8,153 s (2 h 16 min) on 11 cores. Detailed routing took 3,102 s and 19.3 GB, global
route with its repair and power recovery 2,775 s, and the clock tree with hold repair 1,199 s. Hold
repair after the tree added 4,515 buffers. Synthesis gave 55,194 cells (`synth_stat.txt`).

## Start figures

From `build/signoff/imgpipe-start` (`scripts/start_figures.py`). Leakage is sign-off's at TT, standard
cells only; the SS and FF sums are Liberty's state averages and serve only as information.

| figure | value |
|---|---|
| placed cells | 64326 |
| standard-cell area (um2) | 8378.1 |
| macro area (um2) | 4213.4 |
| core area (um2) | 19537.2 |
| utilisation (%) | 64.9 |
| wirelength (um) | 243582.9 |
| vias | 531956 |
| router violations | 0 |
| deck violations | 0 |
| deck markers in rules that stock blocks break too, not judged | 13323 |

| flavour | cells | share of cells | leakage at TT (nW) | share of leakage |
|---|---|---|---|---|
| RVT | 48295 | 75.1% | 6520.1 | 4.3% |
| LVT | 5070 | 7.9% | 5934.2 | 3.9% |
| SLVT | 10961 | 17.0% | 140111.0 | 91.8% |
| all logic cells (no fill, tap or decap) | 64326 | | 152565.2 | |

Standard-cell leakage at TT is sign-off's; by Liberty's state average, for information: SS 1372051.3 nW, FF 133568.3 nW. SRAMs are excluded.

| scenario | setup WNS (ps) | setup TNS (ps) | hold WNS (ps) | hold misses | slew over | capacitance over |
|---|---|---|---|---|---|---|
| func/FF | 223.0 | 0.0 | 0.9 | 0 | 84 | 3 |
| func/SS | -6.3 | -10.9 | 23.0 | 0 | 629 | 0 |
| func/TT | 141.7 | 0.0 | 15.4 | 0 | 147 | 1 |
| pixel/FF | 223.0 | 0.0 | 0.9 | 0 | 84 | 3 |
| pixel/SS | -0.4 | -0.4 | 23.0 | 0 | 629 | 0 |
| pixel/TT | 141.7 | 0.0 | 15.4 | 0 | 147 | 1 |

## Checks

Passed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc, constrained and exceptions. Not
applicable: lock, frozen, antenna, rebuilt, levels, goals, faults and record (whose figures were
written to `runs/signoff.csv`). The drc check ran its deck on 45 of the die's 224 windows, as it does at
this size. Failed:

| check | first item | reason |
|---|---|---|
| slack | `setup/func/SS: -0.006282 ns`, `input_fifo/rd_bin_q[0]` to `input_fifo/rd_data[9]`; 4 of 7,969 endpoints miss; pixel/SS -0.42 ps at `registers/_1147_/ENA` | the period leaves too little room, see below |
| electrical | `slew/func/SS: 629 pins over`, worst `registers/regs[85]/RESETN` 0.694 ns (at most 0.32); 3 capacitance misses at FF | power recovery downsized drivers after the last repair, see below |
| clocks | `port_skew/func/SS/core_clk: 0.085 ns (at most 0.0445)` at `out_sof/CLK`; clock slew 114 ps (at most 60) at the same pin | five registers on a long leaf wire of the core tree, see below |

## Slack window missed

The worst slow-corner setup slack is -6.3 ps, against the 44.5 to 89 ps (5% to 10% of 890 ps) that
the start must have. At global route the core's worst slack was -13.6 ps on the sharpening multiply
and the bus clock's -8.2 ps on a clock-gate enable (`report_checks` on `5_1_grt.odb`, slow corner,
global-route parasitics). Routing gave back only 7 ps, against the 20 to 45 ps that the periods were
derived with, and the worst path moved to the input FIFO's read data.

A run at core 945 ps, pixel 995 ps and bus 725 ps (`CORE_PS`, `PIXEL_PS` and `BUS_PS` on make's command
line, into a separate build folder) was started from these global-route figures: 945 ps gives the core
54 ps more than 890 ps, which puts it near the repair margin of 40 ps at global route, and 725 ps gives
the bus 35 ps more. That run reached global route with no negative setup slack (`report_wns` gave
0.00 after repair and power recovery) and was stopped in detailed routing, to free the machine for the
tool's pass. It did not have the slew fix below.

## Slew misses: power recovery downsizes drivers after the last repair

The flow's `repair_design` at global route reported no net to repair. On the same database
(`5_1_grt.odb`), loaded with both corners as the flow loads it, the same command found the misses and
mended them, so the repair does see the slow corner:

```
[INFO RSZ-0034] Found 14 slew violations.
[INFO RSZ-0038] Inserted 29 buffers in 14 nets.
```

The drivers were still strong when the flow's repair ran. `bus_reset_bus/_3_`, which drives the bus
domain's 45 reset pins and gives the worst miss, is INVx4_ASAP7_75t_SL in `4_1_cts.odb` and
INVx1_ASAP7_75t_R in `5_1_grt.odb`. Of the 15 nets that miss, 14 had their driver weakened in the
global-route stage (INVx13_L to INVx1_R on the core reset, BUFx10_L to BUFx3_L in the input FIFO), and
the only step of that stage that downsizes is power recovery (`repair_timing -recover_power 100`,
"Resized 3314 instances"), which accepts a smaller cell on path slack alone and runs after the last
`repair_design`. Every pin that sign-off lists among the 629 slow-corner and 84 fast-corner slew misses
and the 3 capacitance misses lies on those nets.

The fix for the next start wraps the flow's power recovery in `flow/pre_grt.tcl`, so that slew,
capacitance and hold are repaired again inside the same incremental global route:

```
if {[info commands flow_recover_power_helper] eq ""} {
  rename recover_power_helper flow_recover_power_helper
  proc recover_power_helper {} {
    flow_recover_power_helper
    repair_design_helper
    repair_timing_helper -hold
    detailed_placement
  }
}
```

Its commands, run on `5_1_grt.odb` in a two-corner session inside an incremental route, left 2
slow-corner slew pins (both on the clock-select gate, which `repair_design` skips and sign-off does not
list) against 708, and none at the fast corner, for 34 buffers and no loss of setup slack (-13.63 ps
before and after, global-route parasitics). It has not run inside the flow, and the reduced block, which
shares the hook, has not been rebuilt with it, so it is not committed to the flow settings yet.

## Clock misses at the output registers

`out_sof` and `out_valid`, beside their ports at y = 99 um, and three `core_copy` registers at
y = 116 um hang on a leaf of the core's ungated register tree whose buffer sits at y = 225 um, on about
110 to 127 um of unbuffered leaf wire. They get 114 ps of clock slew at TT (limit 60 ps) and arrive
85 ps after the mean of the port registers at SS (limit 44.5 ps). A buffer near them, fed from the
tree's root net, should bring them to the mean; this has not been tried.

## Not done

The start was not frozen, because the next run changes its periods and flow settings. The bars of the
tool's pass count from whatever start it runs on, so a pass on this start is still a fair first pass.
`6_final.gds` was copied into the start folder again while sign-off ran, because the flow merges the
GDS on every call; the lvs and drc checks started after the copy had finished, and the make target
now copies the GDS only with a changed database.
