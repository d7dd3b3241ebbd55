# Image pipeline: a bus reset pulse with no bus_clk edge left the registers unreset

A `bus_rst_n` pulse that holds no rising edge of `bus_clk` took `bus_ready` down and back up as the
specification says, but the registers kept the values written before it. The bus reset synchroniser
(`sync_reset`) samples the caught pulse once, so after such a pulse its output is low for one bus
cycle, ending at the edge where `bus_ready` falls. `reg_bus` cleared the registers only at an edge
where that reset was low and `bus_ready` was already low, which never held. A pulse that spans an edge,
or one that comes while an APPLY holds `bus_ready` low, did reset them.

## Fix

The registers now clear from a flop that follows the synchronised reset (`clear_q`), one edge after
it, whatever `bus_ready` does. The clear comes one edge after `bus_ready` falls, as before, so an
access taken at that edge completes, read responses included. The FIFO's write gate is the design's
other synchronous reset that can last one cycle. It only holds `pix_ready` low and clears no state, so
it has no such hazard.

## Bench

New run `bus_reset_short` on both blocks (seed 8, at the block's own periods). It writes every register
away from its reset value, checks the bus is idle and ready with no APPLY in progress, and pulses
`bus_rst_n` inside one `bus_clk` cycle at four phases (10% to 70%, 35% to 45%, 60% to 85% and 85% to 95%
of the cycle), each followed by reads of every register. The bench's existing checks time the fall
and return of `bus_ready`. `write_random_settings` now compares the masked value with the reset value,
because a sign-extended sharpening coefficient could be left at its reset value.

| RTL | reduced block | full block |
|---|---|---|
| before the fix (commit 180ff9e) | FAIL, 68 errors (17 registers after each of 4 pulses) | FAIL, 68 errors |
| after the fix | PASS, 248 reads, 0 errors | PASS, 248 reads, 0 errors |

```
[imgpipe_mini_tb] ERROR at 47.761 ns: read of 01 returned 0004, expected 003f
imgpipe_tb       +test=bus_reset_short +seed=8 +pixel_ps=990 +bus_ps=700     0.03s  FAIL (exit 0, last line: BENCH FAIL)
imgpipe_tb       +test=bus_reset_short +seed=8 +pixel_ps=990 +bus_ps=700     0.03s  PASS
```

Every other `bench/run.sh` run passes on the fixed RTL, on both blocks. The bench's pre-pulse checks
were each seen to fail on a scratch copy (a read queued just before the pulse; no pulse at all).

## Reduced block

Rebuilt from the fixed RTL and judged (`make imgpipe_mini-signoff-start NOFLOW=1 RECORD=1`):

```
SIGNOFF PASS imgpipe_mini: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
figures: bench_cycles=1162 synth_cells=3753 ... cell_area_um2=529.11 wire_length_um=10275 power_mw=16.133 period_ns=0.44 setup_slack_ns=0.008074 hold_slack_ns=0.008439
```

| figure | before the fix | after |
|---|---|---|
| cells after synthesis | 3,699 | 3,753 |
| setup WNS, func/SS | 5.9 ps | 8.1 ps |
| hold WNS | 8.8 ps | 8.4 ps |

`.ci/run` from a fresh clone with an empty HOME at commit fc58b83 passed in 2,235 s (37.3 minutes)
with the full-size flow's global route running beside it: the reduced flow took 18.2 minutes and the
rounds' lane 17.2.
