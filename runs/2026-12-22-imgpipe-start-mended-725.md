# Image pipeline: first full-size start of the mended RTL (bus 725 ps), failed on hold

The full-size start was rebuilt from RTL at commit c7000c6 (`make imgpipe-start`, core 975, pixel 990
and bus 725 ps), with the port skew hook (`flow/port_skew.tcl`) and a hold margin of 15 ps. Sign-off
judged it in a fresh process as the first step of the release chain, which was stopped when the start
failed.

## Flow

| item | figure |
|---|---|
| cells after synthesis | 55,687 |
| cells after routing | 61,636 |
| hold buffers | 5,041 at the tree stage, 423 and 5 at global route |
| utilisation | 64% |
| port skew hook | removed `delaybuf_51_core_clk` ahead of `out_sof$_DFF_PN0_` |
| global route, detailed route | 35.3 and 39.1 minutes, detailed route peak 21.4 GB |

Global route took 11 minutes longer than at the 975 ps start, most of it in the two hold repairs.

## Sign-off

25 checks pass, slack fails:

```
FAIL  slack        46 of 48 items passed, 279 s
        fail hold/func/FF: -0.000604 ns (at least 0), gen_smooth.smooth/gen_lane[2].pixel_q[5]$_SDFFCE_PP0N_/QN to gen_median.median/window/gen_buffer[0].line_buffer/wd_in[21]; 1 of 7817 endpoints miss, by 0.000604 ns in all
PASS  clocks       22 of 22 items passed, 659 s
port_skew/func/SS/core_clk 0.043706 ns (at most 0.04875), out_data[7]$_DFFE_PP_/CLK at 0.4492, mean 0.4055; 0 of 34 port registers over
port_skew/pixel/SS/core_gclk 0.043707 ns (at most 0.0495), out_data[7]$_DFFE_PP_/CLK at 0.877, mean 0.8333; 0 of 34 port registers over
```

The clocks check passes for the first time on a full-size start. `out_sof` no longer leads the port
skew, and `out_data` now lies 43.7 ps after the mean, inside the limit by 5 ps.

The hold miss is the same in both modes. The global-route repair ended with a hold WNS of 15.005 ps
over all corners, and the five worst endpoints at FF after routing are all data pins of one SRAM, the
median filter's first line buffer (-0.6 to 6.3 ps), whose clock arrives through a chain of six delay
buffers. Every other endpoint keeps at least 15.8 ps. Routing therefore took 15.6 ps of hold from that
path, more than the 9.2 to 11.2 ps seen on three earlier starts with a margin of 10 ps.

## Clock shares

From `scripts/clock_shares.py` at SS:

| clock | mode | period (ps) | setup slack (ps) | share |
|---|---|---|---|---|
| `core_clk` | func | 975 | 72.6 | 7.45% |
| `core_gclk` | pixel | 990 | 87.6 | 8.85% |
| `bus_clk` | func and pixel | 725 | 75.5 | 10.41% |

`bus_clk` lies outside the 5% to 10% window. With the bus reset acting at clock edges, the registers
reset through their data inputs and the bus logic's worst path became a register data input of
649.5 ps, 14.5 ps faster than the clock-gate enable that the period was derived from, and above the
repair's margin, so the repair left it alone.

## Fix for the next run

* The bus period becomes 715 ps: the logic alone leaves 65.5 ps, about the repair's margin, 9.2%.
* The hold margin becomes 22 ps: the largest loss seen, 15.6 ps, with the spread of the four starts
  (6.4 ps) to spare.

## Not run

The rest of the release chain (noise, pass, result sign-off) was stopped after the start failed. The
tool's correlation with this sign-off run was stopped before it finished.
