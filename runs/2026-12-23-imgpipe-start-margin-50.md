# Image pipeline: full-size start with a setup margin of 50 ps, every clock inside its window

The full-size start was rebuilt from RTL with the sources of commit 4f2d4ac: those of run
2026-12-23-imgpipe-start-bus-700 (register clear mended, `bus_clk` at 700 ps) with `SETUP_SLACK_MARGIN`
lowered from 65 to 50 ps. The flow ran in a build tree of its own beside the sign-off run of the 700 ps
start, and its results were then taken into `build/` (`make imgpipe-start NOFLOW=1`, then
`make imgpipe-signoff-start NOFLOW=1 RECORD=1`, `make imgpipe-correlate` and `scripts/clock_shares.py`).
The comment above the margin in `flow/imgpipe.mk` was written after the run; the settings are the run's.

In run 2026-12-23-imgpipe-start-bus-700 detailed routing made the repaired paths 10.6 ps (core) and
13.7 ps (bus) faster than their global-route estimate, so with a margin of 50 ps they were expected to
end at 60 to 64 ps: 6.2% to 6.6% of 975 ps and 8.6% to 9.1% of 700 ps.

## Flow

| item | margin 65 ps (run 2026-12-23-imgpipe-start-bus-700) | margin 50 ps |
|---|---|---|
| cells after synthesis | 55,445 | 55,445 |
| placed cells | 64,382 | 64,320 |
| instances named `hold*` in the routed netlist | 8,079 | 8,072 |
| delay buffer removed by the port skew hook | `delaybuf_52_core_clk` | `delaybuf_52_core_clk` |
| tree stage, global route, detailed route (minutes) | 8.3, 55.1, 41.9 | 5.4, 39.0, 45.7 |
| setup WNS after the repair at global route | 65.1 ps | 50.0 ps |

```
4_1_cts.log   final |  0 | 406 |  7 | 5 | 1 | +0.0% |  30.047 | ... | registers/_1917_/ENA
5_1_grt.log   final |  0 | 433 | 32 | 3 | 3 | +0.0% |  49.990 | ... | gen_smooth.smooth/gen_lane\[3\].product_q\[59\]$_DFFE_PN_/D
5_1_grt.log   final |  0 | 326 | 17 | 3 | 2 | +0.0% |  50.039 | ... (after power recovery)
```

## Sign-off

```
SIGNOFF PASS imgpipe: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
figures: bench_cycles=1014 synth_cells=55445 ... cell_area_um2=8327.3 wire_length_um=2.4211e+05 power_mw=43.605 period_ns=0.975 setup_slack_ns=0.062933 hold_slack_ns=0.009661 timed_endpoints=16714
setup/func/SS 0.062933 ns (at least 0), bus_req to registers/_1917_/ENA
hold/func/FF 0.009661 ns (at least 0), gen_sharpen.sharpen/valid_q[5]$_DFFE_PN0N_/QN to out_valid$_DFF_PN0_/D
port_skew/func/SS/core_clk 0.03047 ns (at most 0.04875), out_data[0]$_DFFE_PP_/CLK at 0.4563, mean 0.4258; 0 of 34 port registers over
port_skew/func/SS/bus_clk 0.012552 ns (at most 0.035), registers/bus_rdata[4]$_DFFE_PP_/CLK at 0.2522, mean 0.2396; 0 of 141 port registers over
slew/func/TT 49.796 ps (at most 60), fifo_reset_core/stage_q$_DFF_PN0_/CLK; 0 of 7439 pins over
```

| figure | margin 65 ps | margin 50 ps |
|---|---|---|
| sign-off checks passing | 26 of 26 | 26 of 26 |
| setup WNS, func/SS | 75.7 ps (core) | 62.9 ps (bus) |
| hold WNS at FF | 9.6 ps | 9.7 ps |
| port skew, core clock at SS | 30.7 ps | 30.5 ps |
| typical power | 43.62 mW | 43.60 mW |
| wirelength | 242,259.8 um | 242,111.5 um |

## Clock shares

From `scripts/clock_shares.py` at SS:

| clock | mode | period (ps) | margin 65 ps | margin 50 ps | window |
|---|---|---|---|---|---|
| `core_clk` | func | 975 | 75.7 ps, 7.76% | 63.9 ps, 6.56% | 5% to 10% |
| `core_gclk` (the core on `pixel_clk`) | pixel | 990 | 90.7 ps, 9.16% | 78.9 ps, 7.97% | 5% to 10% |
| `bus_clk` | func and pixel | 700 | 78.8 ps, 11.26% | 62.9 ps, 8.99% | 5% to 10% |

```
func     SS   core_clk   period   975.0 ps  slack    63.92 ps    6.56%  gen_sharpen.sharpen/gen_lane[3].class_sum_q[54]$_DFFE_PN_/D
pixel    SS   core_gclk  period   990.0 ps  slack    78.92 ps    7.97%  gen_sharpen.sharpen/gen_lane[3].class_sum_q[54]$_DFFE_PN_/D
func     SS   bus_clk    period   700.0 ps  slack    62.93 ps    8.99%  registers/_1917_/ENA
```

Every clock ends inside its window, as derived: the repaired paths ended 13.9 ps (core) and 12.9 ps
(bus) above the margin. `pixel_clk`'s own logic (the FIFO's write side) keeps 124.1 ps in mode func,
where the core does not run on it.

## Not run

The tool has run only its start reading on this start (`make imgpipe-correlate`: `correlate: PASS, 0 differences over 1 ps`, largest difference 0.0005 ps). The release
chain, the noise runs and the whole-die deck were not run on it; sign-off's drc check sampled 45 of
224 windows. The placement picture in `runs/` is that of run 2026-12-22-imgpipe-start-mended, with the
same floorplan: `scripts/placement_picture.tcl` on this machine's OpenROAD draws the power straps and
the macros but no standard cells, and it was not mended.
