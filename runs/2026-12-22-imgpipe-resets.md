# Image pipeline: resets of one domain, the APPLY handshake and the FIFO pointer bounds

Four faults of the image pipeline, shown by RTL simulation on inputs that the specification allows,
were mended in the RTL and the func SDC at commit c7000c6, with the bench and the specification
following at 555fa11.

## Faults and causes

1. A bus reset that cut an APPLY lost the next APPLY's settings. The bus reset dropped the request at
   once, but the core's request synchroniser could already hold it, so the core loaded the abandoned
   set and acknowledged after the bus had called the handshake idle. That stale acknowledge answered
   the next APPLY, which was done two bus edges after it was taken, while the core went on holding the
   old set. The same window let the second APPLY rewrite the held set while the core could capture it.
2. A core reset after the core had acknowledged cleared the acknowledge at once, and after the reset
   the core acknowledged the same request again. The bus took the reset's 0 as the end of the
   handshake, so `bus_ready` rose, `STATUS` then read 1 with `bus_ready` at 1, and `bus_ready` fell with
   no APPLY in progress.
3. A pixel reset cleared the FIFO's read side asynchronously, at any point of the running core
   clock's cycle, while the filters and the output register that sample it kept running.
4. `func.sdc` bounded the core to pixel crossing, which carries the read pointer launched every 975 ps
   (440 ps reduced), by the pixel period of 990 ps (480 ps).

## Fix

The handshake and the core's settings are reset only while `bus_rst_n` and `core_rst_n` are both
asserted, and the FIFO's pointers only while `pixel_rst_n` and `core_rst_n` are. A reset of one domain
alone never touches state that the other side also holds, so neither side can drop a request or an
acknowledge that the other has seen. The pixel and bus resets act on their domains at clock edges,
through a new synchroniser (`sync_reset`) that catches a pulse of any width, because the FIFO and the
handshake run on through them and sample the registers, `bus_ready` and the FIFO's ready flag. A
pixel reset alone now only stops the FIFO taking words, and a core reset alone keeps the core's
settings and lets the FIFO's read side drain into the reset filters. Both FIFO pointer crossings are
bounded to the shorter of the two periods in mode func.

The reason of the qualified crossing in both limits files now reads that the settings are held from
the request until the core acknowledges, because an APPLY is only taken while the handshake is idle.

## Bench

New runs on both blocks: `apply_bus_reset` (bus 725 ps, core and pixel 1776 ps, a bus reset of
818 ps cutting an APPLY, twelve phases) and `apply_core_reset` (a core reset of one core period after
the core has acknowledged, with a `STATUS` read in every bus cycle). The resets run now checks the
edges on which `pix_ready` and `bus_ready` fall and return, quarter-cycle pulses, a re-asserted bus
reset, and bus+core and pixel+core overlaps. `imgpipe_fifo_check.sv`, bound into RTL builds by
`run.sh`, fails any change of the FIFO's read side between core clock edges.

| bench | RTL before the mend | mended RTL |
|---|---|---|
| both blocks, all runs of `run.sh` | 18 of 18 fail | 18 of 18 pass (`total 260.5 s, 0 failed`) |
| sign-off's bench check, reduced block | not run | 12 of 12 pass |

Lines from the runs on the RTL before the mend:

```
[imgpipe_mini_tb] ERROR at 4303.692 ns: frame 9 word 0: got sof=1 data=00, expected sof=1 data=ff
[imgpipe_tb] ERROR at 161.722 ns: read of 1e returned 0001, expected 0000
[imgpipe_mini_tb] ERROR at 68.751 ns: frame 0 word 19: got sof=0 data=ff, expected sof=0 data=70
[fifo check] ERROR at 81.520 ns: the FIFO read side changed between core clock edges (rd_valid 0, read pointer 00, empty 1, pixel_rst_n 0, core_rst_n 1)
[imgpipe_tb] ERROR at 271.572 ns: frame 1 word 36: got sof=0 data=00000000, expected sof=0 data=a8a9a9a9
```

The first line is the core keeping the abandoned set (fault 1); the full-size block showed it only in
some phases of the twelve, through the extra `bus_ready` fall. `tests/unit/test_sdc_bounds.py` failed
on the old `func.sdc`:

```
E       AssertionError: core_clk to pixel_clk is bounded to 990 ps, over the 975 ps period of core_clk
E       AssertionError: core_clk to pixel_clk is bounded to 480 ps, over the 440 ps period of core_clk
```

The bench found one sentence of the first draft of the specification untrue of the RTL: a pixel or
bus reset asserted again after the second edge of its release can no longer stop that release, so its
port is ready for one cycle before the new reset acts. The Resets section now says so. The register
table gave `STATUS` a reset value of 1, which the mended handshake does not have, and now gives 0.

## Sign-off on the reduced block

The reduced start was rebuilt from the mended RTL (`make imgpipe_mini-start`) and judged by every
check of sign-off. The first run failed bench, coverage, mutants, gatesim, power and ir because
Verilator's split output, which sign-off's bench build uses, could not compile two mutually recursive
bench functions; the bench was changed at commit 0be0226 and sign-off's bench check then passed.
The reduced start was then rebuilt once more (the shared `periods.tcl` had changed for the full-size
block) and judged again with `--record`:

```
SIGNOFF PASS imgpipe_mini: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
figures: bench_cycles=1162 synth_cells=3699 ... setup_slack_ns=0.005883 hold_slack_ns=0.008764 timed_endpoints=1690
```

| reduced start | before the mend | mended |
|---|---|---|
| cells after synthesis | 3,366 | 3,699 |
| worst setup slack, func/SS | 3.8 ps | 5.9 ps |
| worst hold slack | 10.1 ps | 8.8 ps |
| sign-off | 26 pass | 26 pass |

## Not run

The "too close to an edge" cases of the reset edges, the edge at which the bus registers return to
their reset values, and the release with a full FIFO are not told apart by the bench. The FIFO
read-side check runs only in `run.sh`'s RTL builds, because sign-off's bench also runs on netlists.
