# Image pipeline: full-size start of the mended RTL, every sign-off check passing

The full-size start was rebuilt from RTL with the sources of commit 48e7e0d (frozen at 9fcf20b, the
same sources as 513e99b): the mended resets and handshake, core 975, pixel 990 and bus 715 ps, the
port skew hook and a hold margin of 22 ps (`make imgpipe-start`, then `make imgpipe-signoff-start
NOFLOW=1 RECORD=1`). The run before it, at bus 725 ps and a hold margin of 15 ps, failed on FF hold
(run 2026-12-22-imgpipe-start-mended-725).

## Flow

| item | bus 725 ps, hold margin 15 ps | bus 715 ps, hold margin 22 ps |
|---|---|---|
| cells after synthesis | 55,687 | 55,687 |
| cells after global route | 61,636 | 63,927 |
| hold buffers | 5,469 | 7,726 (7,262 at the tree stage, 457 and 7 at global route) |
| utilisation | 64% | 64% |
| delay buffer removed by the port skew hook | `delaybuf_51_core_clk` | `delaybuf_48_core_clk` |
| global route, detailed route (minutes) | 35.3, 39.1 | 44.3, 37.8 |
| detailed route peak | 21.4 GB | 21.6 GB |

## Sign-off

```
SIGNOFF PASS imgpipe: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
figures: bench_cycles=1129 synth_cells=55687 ... cell_area_um2=8292.7 wire_length_um=2.4424e+05 power_mw=44.84 period_ns=0.975 setup_slack_ns=0.070785 hold_slack_ns=0.012423 timed_endpoints=16712
port_skew/func/SS/core_clk 0.035485 ns (at most 0.04875), out_data[25]$_DFFE_PP_/CLK at 0.4752, mean 0.4397; 0 of 34 port registers over
port_skew/pixel/SS/core_gclk 0.035485 ns (at most 0.0495), out_data[25]$_DFFE_PP_/CLK at 0.9067, mean 0.8712; 0 of 34 port registers over
hold/func/FF 0.012423 ns (at least 0), gen_edge.edges/window/row_q[182]$_DFFE_PP_/QN to gen_edge.edges/window/win[182]$_SDFFCE_PN0P_/D
setup/pixel/SS 0.07275 ns (at least 0), bus_addr[0] to registers/_1932_/ENA
```

| figure | frozen start of run 2026-12-21-imgpipe-start-rebuilt | this start |
|---|---|---|
| sign-off checks passing | 25 of 26 (clocks fails) | 26 of 26 |
| port skew, core clock at SS | 58.8 ps (`out_sof`) | 35.5 ps (`out_data[25]`) |
| hold WNS at FF | 0.5 ps | 12.4 ps |
| setup WNS, func/SS | 66.9 ps | 70.8 ps |
| typical power | 43.68 mW | 44.84 mW |

The port skew is now led by `out_data`, 13 ps inside the limit, and the hold margin left 12.4 ps at FF
where 10 and 15 ps had left 0.5 to -1.2 ps.

## Clock shares

From `scripts/clock_shares.py` on the routed start at SS:

| clock | mode | period (ps) | setup slack (ps) | share |
|---|---|---|---|---|
| `core_clk` | func | 975 | 70.8 | 7.26% |
| `core_gclk` (the core on `pixel_clk`) | pixel | 990 | 85.8 | 8.67% |
| `bus_clk` | func and pixel | 715 | 72.8 | 10.17% |

`bus_clk` misses the 5% to 10% window by 1.2 ps. Its worst path is now a clock-gate enable fed from
`bus_addr[0]` (642.3 ps of the period), and the register data input that set the period in the run
before it had become faster than that. The path lies above the repair's margin of 65 ps, so the repair
leaves it, and its delay moved by 7 ps between the two layouts. A period near 700 ps, under
642 + 65 ps, would let the repair set the slack near its margin, but no third layout fitted in the
time.

## Not run

The tool's start figures equal this sign-off run's within 0.0008 ps at every endpoint of every
scenario (`make imgpipe-correlate`: `correlate: PASS, 0 differences over 1 ps`). The tool has not
otherwise been run on this start: the release chain and the noise runs are still to do. The whole-die deck was not run on
it; sign-off's drc check sampled 45 of 224 windows.
