# Image pipeline: FIFO pointer waiver, limit periods and the true-up test

The FIFO's write and read pointers cross to the other clock as 5-bit Gray counts, each through a
two-stage `sync_chain`. Gray bit 4 equals binary bit 4, so synthesis keeps one flip-flop for both
and names it after the binary count. The first `[[crossing]]` entry of both limits files listed
`*input_fifo.wr_bin_q*` and `*input_fifo.rd_bin_q*` whole to cover that bit. Sign-off's crossings
check judges structure only, not Gray coding, so a pointer synchroniser fed from binary bits 3 to 0
passed it. The entry now lists the shared bit alone, `*input_fifo.wr_bin_q[4]` and
`*input_fifo.rd_bin_q[4]`, beside the Gray patterns.

The full-size limits still held the periods of an older start (pixel 1,015 ps, bus 750 ps). They now
hold the periods of `periods.tcl`: pixel 990 ps, bus 725 ps, `core_gclk` 990 ps and `max_delay_ns`
0.99. `tests/unit/test_limits.py` compares both limits files with `periods.tcl`. The longest
`set_max_delay` of the two SDCs is the longest of the three periods, which is the pixel period at full
size but the bus period (520 ps) in the reduced block, so the reduced block keeps `max_delay_ns =
0.52`.

The true-up block test was marked as an expected failure as a whole, which hid every other fault of
the test. Only its last comparison is now expected to fail, and only when the fresh session chose
other I/O reference registers.

## Synthesised names

The reduced block was synthesised and taken to its start in a build tree outside the repository
(`make imgpipe_mini-start BUILD=... NUM_CORES=4`). Its RTL and SDCs were taken from the working tree
before commit c7000c6 and equal that commit's. The full-size netlist came from a synthesis of the same
RTL, and both netlists feed the synchronisers alike:

```
imgpipe_mini  .d({ \wr_bin_q[4] , \wr_gray_q[3] , \wr_gray_q[2] , \wr_gray_q[1] , \wr_gray_q[0]  }),
imgpipe       .d({ \wr_bin_q[4] , \wr_gray_q[3] , \wr_gray_q[2] , \wr_gray_q[1] , \wr_gray_q[0]  }),
```

The read side is the same with `rd_bin_q[4]`.

## Crossings check

`signoff run CONFIG --only crossings`, with configurations that point at each netlist and include
either the repository's limits or a copy of the old ones. Two faulty netlists were synthesised from
copies of the RTL: one with `wr_pointer_sync` fed from `wr_bin_q`, one with only bit 0 taken from
`wr_bin_q[0]`.

| netlist | old waiver | narrowed waiver |
|---|---|---|
| reduced start, routed | PASS, 12 synchroniser crossings | PASS, 12 synchroniser crossings |
| reduced, synthesised | PASS | PASS |
| full size, synthesised | not run | PASS, 12 synchroniser crossings |
| reduced, bit 0 from `wr_bin_q[0]` | PASS | FAIL, 1 unlisted crossing in each mode |
| reduced, all bits from `wr_bin_q` | FAIL, Gray pattern matches nothing | FAIL, 4 unlisted crossings in each mode |

The bit 0 netlist with the narrowed waiver:

```
FAIL  crossings    5 of 7 items passed, 37 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: pipeline.input_fifo.wr_bin_q[0] (pixel_clk) to pipeline.input_fifo.wr_pointer_sync.meta_q[0] (core_clk).
        fail unlisted/pixel: 1 crossings with no [[crossing]] entry: pipeline.input_fifo.wr_bin_q[0] (pixel_clk) to pipeline.input_fifo.wr_pointer_sync.meta_q[0] (core_gclk).
```

With the old waiver the same netlist gave `PASS  crossings    7 of 7 items passed`. With every bit
taken from `wr_bin_q`, the old waiver failed only because `*input_fifo.wr_gray_q*` then matched
nothing, and its `unlisted` items passed.

## Periods

Sign-off's `sdc` check was run early (`--early` on the synthesised netlist) with the new limits on
both blocks, and on the full-size netlist with a copy of the SDCs at pixel 1,015 ps and bus 750 ps:

| run | `period` items | `limits` items | `target` items |
|---|---|---|---|
| full size, new limits | pass | pass | pass |
| full size, slow SDC, new limits | fail in both modes | fail in pixel | pixel and bus fail |
| full size, slow SDC, old limits | pass | pass | pixel and bus fail |
| reduced, `max_delay_ns` 0.52 | pass | pass | pass |
| reduced, `max_delay_ns` 0.48 | pass | fail in both modes | pass |

```
fail period/pixel: pixel_clk: 1.015 ns (at most 0.99, [[timing.clock]] period_ns); core_gclk: 1.015 ns (at most 0.99, [[timing.clock]] period_ns; a divided clock takes an entry of its own); bus_clk: 0.75 ns (at most 0.725, [[timing.clock]] period_ns)
fail limits/func: set_max_delay: 0.52 (at most 0.48)
```

Under the old limits only the design description's `target_ns` caught the slower SDC, and nothing
caught `core_gclk` or the crossing bounds. The new unit test failed on the old full-size file with
four mismatches (`pixel_clk: limits 1015 ps, periods.tcl 990 ps`, the same for `bus_clk`,
`core_gclk` and `max_delay`) and passes on both files now.

## True-up block test

`python3 -m pytest -v -m block tests/unit/test_true_up.py`, on the reduced start above, with
`LEGRANDITE_MINI_START` and `LEGRANDITE_MINI_CONFIG` pointing at that build. The two faults were
planted by monkeypatching in throwaway test files outside the repository:

| true-up | before (whole test expected to fail) | after |
|---|---|---|
| intact | not run | PASSED, 0.0000 ps from a fresh session |
| `Session.true_up` remakes nothing | XFAIL | FAILED, `true_up did not remake the cells swapped in place` |
| workers forget their swapped cells unremade | not run | PASSED, 0.0001 ps from a fresh session |

The I/O reference registers did not move on this start, so the expected failure was not reached. The
last row shows that on this start the test cannot tell an in-place swap from a remade one, because
they time within 0.0001 ps of each other, against the 0.0906 ps miss recorded for an earlier build.

## Not run

The crossings and `sdc` checks were not run on a routed full-size start, and no whole sign-off run was
made. The faulty netlists were judged after synthesis only. The bench was not run on them.
