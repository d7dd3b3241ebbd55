# Image pipeline: full-size start with the bus register clear mended, bus_clk at 700 ps

The full-size start was rebuilt from RTL with the sources of commit fc58b83: the register file now
clears one edge after the synchronised bus reset whatever `bus_ready` does, so a `bus_rst_n` pulse with
no `bus_clk` edge inside it resets the registers, and `bus_clk` runs at 700 ps in place of 715
(`make imgpipe-start`, then `make imgpipe-signoff-start NOFLOW=1 RECORD=1`, `make imgpipe-correlate`
and `scripts/clock_shares.py`). Every other setting is that of run 2026-12-22-imgpipe-start-mended:
setup margin 65 ps, hold margin 22 ps, the port skew hook.

The period was chosen from the worst bus paths of the 715 ps start. They start at the bus inputs,
whose input delay is 30% of the period, and their logic took about 428 ps after it, so they keep
about 0.7 P - 428 ps. At 700 ps that is 62 ps before repair, under the repair's margin of 65 ps, and
the expectation was that the repair would take them to about its margin, 9% of the period.

## Flow

| item | bus 715 ps (run 2026-12-22-imgpipe-start-mended) | bus 700 ps |
|---|---|---|
| cells after synthesis | 55,687 | 55,445 |
| placed cells | 63,927 | 64,382 |
| instances named `hold*` in the routed netlist | not counted | 8,079 |
| delay buffer removed by the port skew hook | `delaybuf_48_core_clk` | `delaybuf_52_core_clk` |
| tree stage, global route, detailed route (minutes) | -, 44.3, 37.8 | 8.3, 55.1, 41.9 |
| detailed route peak | 21.6 GB | 21.4 GB |

The repair's own reports show where the bus paths went:

```
4_1_cts.log   final |  0 | 616 | 24 | 8 | 2 | +0.1% |  30.073 | ... | registers/_1917_/ENA
5_1_grt.log   final |  0 | 544 | 56 | 2 | 8 | +0.1% |  65.095 | ... | gen_sharpen.sharpen/gen_lane\[0\].product_q\[121\]$_DFFE_PN_/D
5_1_grt.log   final |  0 | 373 | 32 | 0 | 9 | +0.0% |  65.121 | ... (after power recovery)
```

## Sign-off

```
SIGNOFF PASS imgpipe: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
figures: bench_cycles=1014 synth_cells=55445 ... cell_area_um2=8334.7 wire_length_um=2.4226e+05 power_mw=43.618 period_ns=0.975 setup_slack_ns=0.075708 hold_slack_ns=0.00961 timed_endpoints=16714
port_skew/func/SS/core_clk 0.030676 ns (at most 0.04875), out_data[0]$_DFFE_PP_/CLK at 0.4526, mean 0.422; 0 of 34 port registers over
port_skew/func/SS/bus_clk 0.0128 ns (at most 0.035), registers/bus_rdata[4]$_DFFE_PP_/CLK at 0.2521, mean 0.2393; 0 of 141 port registers over
slew/func/TT 48.722 ps (at most 60), fifo_reset_core/stage_q$_DFF_PN0_/CLK; 0 of 7439 pins over
hold/func/FF 0.00961 ns (at least 0), gen_sharpen.sharpen/valid_q[5]$_DFFE_PN0N_/QN to out_valid$_DFF_PN0_/D
setup/pixel/SS 0.078804 ns (at least 0), bus_addr[4] to registers/regs[40]$_SDFFE_PP0P_/D
correlate: PASS, 0 differences over 1 ps   (largest 0.0005 ps)
```

## Clock shares

From `scripts/clock_shares.py` at SS:

| clock | mode | period (ps) | setup slack (ps) | share | worst endpoint |
|---|---|---|---|---|---|
| `core_clk` | func | 975 | 75.7 | 7.76% | `product_q[56]` of the sharpening filter |
| `core_gclk` | pixel | 990 | 90.7 | 9.16% | the same |
| `bus_clk` | func and pixel | 700 | 78.8 | 11.26% | `registers/regs[40]` from `bus_addr[4]` |

`bus_clk` misses the window, by more than at 715 ps (10.17%). The repair did work on the bus paths,
as expected: at the tree stage the worst path of the block was a register file clock-gate enable at
30.1 ps, and at global route the repair took every path to its margin (65.1 ps). Detailed routing then
made the bus paths 13.7 ps faster than their global-route estimate, and the core's paths 10.6 ps
faster (65.1 to 75.7 ps). A repaired path therefore ends 10 to 14 ps above the margin, about 76 to
79 ps with a margin of 65, which is over 10% of any bus period that puts the bus paths under the
repair, and the paths above the repair's reach keep 0.7 P - 428 ps, over 10% from 714 ps on. No
period meets the window with this margin. The next attempt lowers the setup margin to 50 ps, which
should end repaired paths at about 60 to 64 ps (bus 8.6% to 9.1% at 700 ps, core 6.2% to 6.6% at
975 ps).
