# Image pipeline: the long clock leaf at the output ports

The 975 ps start failed sign-off's clocks check on five registers (`out_sof`, `out_valid`,
`core_copy/apply_ack` and the two stages of the APPLY request synchroniser). This record traces the cause
and the choice of the flow setting that the next start is built with.

## Cause

The five registers sit on `clknet_2_0__leaf_clk_regs`, a leaf of the core clock's tree of ungated
registers (`clk_regs`, 30 sinks). Read from the start database:

```
clknet_2_0__leaf_clk_regs drv=clkbuf_2_0__f_clk_regs(BUFx24_ASAP7_75t_R)@15.66,221.67 loads=6 x=14.202..15.66 y=98.28..221.94
clknet_2_1__leaf_clk_regs drv=clkbuf_2_1__f_clk_regs(BUFx24_ASAP7_75t_R)@16.092,226.53 loads=7 x=20.088..21.924 y=249.21..259.74
```

Twenty-five sinks lie near the FIFO (y = 249 to 271 um) and five near the ports (y = 98 to 108 um).
The tree builder split the sinks by count ("Sinks per sub-region: 15" in the flow's tree log), so each
half of the tree mixed near and far sinks, and the leaf that took the five far ones was placed beside
the others, 115 um away from its loads.

## Settings tried

The tree stage was run alone (`do-4_1_cts` with `POST_CTS_TCL` empty, 33 s each) on the start's
`3_place.odb`, and each tree was timed at TT with the platform's estimated wires
(`set_propagated_clock`, `estimate_parasitics -placement`). Arrivals are in ps at `out_sof`'s clock pin
and as the median of the 39 registers whose names begin with `out_`.

| setting | clock pins over 60 ps | worst clock slew (ps) | out_sof arrival | median |
|---|---|---|---|---|
| stock (`-sink_clustering_enable -repair_clock_nets`) | 5 | 124.5 | 507.1 | 458.2 |
| `CTS_CLUSTER_SIZE` 20, `CTS_CLUSTER_DIAMETER` 40 | 5 | 124.5 | 507.1 | |
| `CTS_BUF_DISTANCE` 40 | 5 | 124.0 | 486.2 | |
| `-sink_clustering_levels 1` | 5 | 124.5 | 507.1 | |
| `-balance_levels` | 5 | 124.5 | 507.1 | |
| `-sink_clustering_buffer`, size 10, diameter 30 | 5 | 125.1 | 530.2 | |
| `-clustering_unbalance_ratio 0.9` | 0 | 47.2 | 468.8 | 458.3 |
| `-clustering_unbalance_ratio 0.9`, distance 40 | 0 | 47.2 | 447.7 | 434.3 |

Only a looser balance between the halves changes the split. With it the five far registers get a leaf
of their own, and `out_sof` arrives 10 ps after the median instead of 49. Adding buffers every 40 um
also shortens the whole tree, but changes every trunk of the block, so it was not taken. The start is
rebuilt with `CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clustering_unbalance_ratio 0.9`
(`tests/cases/imgpipe/flow/imgpipe.mk`).

## The rebuilt start

The start rebuilt with this setting (record `2026-12-21-imgpipe-start`) passes every clock slew item of
sign-off's clocks check, and fails two port skew items:

```
fail port_skew/func/SS/core_clk: 0.058791 ns (at most 0.04875), out_sof$_DFF_PN0_/CLK at 0.4823, mean 0.4235; 2 of 34 port registers over
fail port_skew/pixel/SS/core_gclk: 0.058791 ns (at most 0.0495), out_sof$_DFF_PN0_/CLK at 0.9053, mean 0.8465; 2 of 34 port registers over
```

The 34 port registers of the core clock are `out_sof`, `out_valid` and the 32 `out_data` registers. At
SS on the routed start, `out_data` reach 426.6 to 427.6 ps and `out_sof` and `out_valid` 482.3 ps. The
two are clocked from different parts of the tree. `out_data` sit behind a clock gate (`_77_`) in the
macro tree, `out_sof` and `out_valid` on the tree of ungated registers (`clk_regs`), which the tree
builder delays with eight chained BUFx24 (`delaybuf_42_core_clk` to `delaybuf_49_core_clk`, about 33
ps each at SS) to meet the insertion delay that it reckons for the macro tree's sinks. The gap is
already there when the tree is built. Timed with estimated wires at SS on `4_cts.odb`, `out_sof`
arrives at 424.7 ps and `out_data` at 357.8 ps, so routing does not cause it.

The tree stage was run again on the start's `3_place.odb` with three settings added to the chosen one,
each chosen for what it is documented to change, and each tree was timed the same way:

| setting added | delay buffers of core_clk | out_sof (ps) | out_data (ps) |
|---|---|---|---|
| none (the start) | 50 | 424.7 | 357.8 |
| `-delay_buffer_derate 0.8` | 50 | not timed, same buffers | |
| `-no_insertion_delay` | 0 on `clk_regs` | 179.6 | 300.0 |
| `-balance_levels` | 50 | 424.7 | 357.8 |

The derate, which should insert fewer of the buffers that balance registers against macros, left their
number unchanged. Without the macros' insertion delay the ungated registers come 120 ps early instead
of 67 ps late. Balancing levels changed nothing. None of the three closes the gap, so the start keeps
the chosen setting, and the port skew miss stays open with its figure of 58.8 ps against 48.75 ps.

## Not checked

The experiments above time estimated wires at one corner. Whether a clock gate in front of `out_sof`
and `out_valid` would put them on the gated tree beside `out_data` was not tried, because it changes
the block's RTL.

## Correction

Sign-off's port skew compares each port register with the mean arrival over every register of the
clock, not over the 34 port registers (run 2026-12-22-imgpipe-port-skew-probe). `out_sof` is late
against that mean, and `out_data` lies near it.
