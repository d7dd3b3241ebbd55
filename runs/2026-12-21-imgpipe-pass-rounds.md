# Image pipeline at full size: the first passes in routed rounds

Two passes of the tool on the rebuilt start (`2026-12-21-imgpipe-start-rebuilt.md`), following the
specification's "Running a block" step by step, not as one release chain. The machine was shared with
CI runs, a whole-die deck run and the reduced block's tests, and had a 16 GB swap file added by hand.

| step | command | tool commit | wall time |
|---|---|---|---|
| start's figures and the first round's nets | `make imgpipe-check NOFLOW=1` | f4fe8b4 | 2.4 min |
| noise run on those 50 nets | `make imgpipe-noise NOFLOW=1` (two reroutes side by side) | f4fe8b4 | 41 min |
| pass 1 | `make imgpipe-recover NOFLOW=1` | f4fe8b4 | 11.9 min |
| pass 2 | `make imgpipe-recover NOFLOW=1 ALONE=1` | 4a4449f | 29.1 min |
| noise run on pass 2's largest round (51 nets) | `make imgpipe-noise-round NOFLOW=1 ALONE=1` | 4a4449f | 25.2 min |
| noise run on pass 2's 102 rerouted nets | `make imgpipe-noise-pass NOFLOW=1 ALONE=1` | 4a4449f | 25.3 min |
| result's GDS and sign-off, every check but record | `make imgpipe-signoff-result NOFLOW=1 ALONE=1` | | 8.8 min |
| the four bars | `make imgpipe-judge NOFLOW=1 ALONE=1 NOISE_REPORT=build/imgpipe/noise-pass/noise.txt` | | 0.5 min |

## Guard

The noise run on `legrandite check`'s 50 nets rerouted them three times (each first route left
corner-spacing markers, and each retry was clean) and measured a largest loss of 14.537 ps:

```
run 1 seed 1 ... change_um 7.4820 ... setup_loss_ps 6.9197 hold_loss_ps 3.7325 changed_endpoints 39251 attempts 2 seconds 1059.5837
run 2 seed 2 ... change_um 5.8140 ... setup_loss_ps 13.8077 hold_loss_ps 3.7171 changed_endpoints 39619 attempts 2 seconds 1049.8204
run 3 seed 3 ... change_um 3.6990 ... setup_loss_ps 14.5374 hold_loss_ps 3.7099 changed_endpoints 39697 attempts 2 seconds 1074.5203
```

Pass 1 took this one figure as the guard of every floor, and its physical stage selected nothing. All
7,973 physical candidates were refused as `near_bar`, 6,698 of them on a fast-corner hold slack below
14.5 ps (the flow repairs hold to a 10 ps margin) and 1,275 on a setup slack at SS within 14.5 ps of
the bar. The largest losses of the noise run lay elsewhere. The 14.5 ps fell at TT on
`gen_smooth.smooth/gen_lane[1].product_q[25]`, which has 611.7 ps of setup slack there, endpoints with
under 90 ps of setup slack at SS lost at most 3.1 ps, and no hold slack lost more than 3.7 ps. The
guard was therefore split by scenario and check (commit 4a4449f), and the same noise run's table
(`noise.tsv`) gave the guards of pass 2 by the rule that the noise command now writes:

| check | SS | TT | FF |
|---|---|---|---|
| setup (ps) | 8.043 | 14.537 | 13.569 |
| hold (ps) | 3.692 | 3.732 | 2.824 |

## Pass 2

The physical stage ran two rounds, each from one strip of the die (8 strips of 34.29 um across y),
and the tool-time budget ended it:

```
round	region	selected	kept	backed_out	nets	route_s	tool_s	outcome
1	6 y 205.740-240.030	22	22	0	51	290.1	289.1	verified
2	5 y 171.450-205.740	22	22	0	51	222.4	474.8	verified
physical stage ends after 2 rounds, 2 verified: the budget would not hold another round; 7065 candidates not reached; route 512 s, tool 764 s
```

Each round's first route left one corner-spacing marker beside a held net, and each retry was clean.
Selection took most of each round's tool time (249 s and 436 s), because every batch is timed in all
six scenarios. The 44 moves are 36 buffer removals (24 BUFx2_L and 12 BUFx2_R, the latter hold buffers)
and 8 downsizes. The Vt stage then kept 7,145 swaps and backed 2,856 out in 6 batches.

| figure | pass 1 (no physical move) | pass 2 |
|---|---|---|
| Vt swaps kept | 7,166 | 7,145 |
| downsizes, buffer removals | 0, 0 | 8, 36 |
| leakage saved by the physical moves, tool's figure at TT (nW) | 0 | 132.9 |
| leakage at TT, tool's figure (nW) | 146,326.7 -> 62,417.7 (-57.34%) | 146,326.7 -> 62,761.5 (-57.11%) |
| physical candidates left | 7,973 `near_bar` | 7,065 `not_reached` (16,258.0 nW), 701 `near_bar` (5,551.3 nW), 106 `clock_pin`, 102 `shared_net`, 58 `port_buffer`, 2 `guard_setup` |
| start's 4,538 hold buffers | 4,538 `near_bar` | 12 removed, 16 backed out on hold, 152 `near_bar`, 7 `shared_net`, 4,351 `not_reached` |
| tool's own time, reroutes aside | 11.9 min | 20.5 min (load 1.1, classify 0.3, selection 11.5, extraction 1.2, Vt stage 5.1, writing 1.2) |
| ECO routes and their checks | none | 8.5 min |
| peak memory | | tool 3.4 GB, six workers 8.0 GB together, largest process 14.9 GB (a route check) |

The physical stage cost more than it saved. Its moves saved 132.9 nW, and the slack that they took
cost 21 Vt swaps, about 476 nW. Pass 1 stands in for a Vt-only pass here, since it made no physical
move, but it was not run with `ROUTE=0`. The summary notes that fresh workers on `result.odb` differ
from the pass's own timing by up to 0.918 ps (`out_data[0]` at func/FF), the I/O reference effect of
the known issues.

## Guard check on the largest round

The noise run on round 1's 51 nets measured every loss below the guard that pass 2 used for it (hold
3.016 ps at SS against 3.692, 2.878 at TT against 3.732, 2.590 at FF against 2.824, and no setup loss
above 1 ps), so the pass was not run again:

```
guard func/SS hold 3.0156
guard func/TT hold 2.8777
guard func/FF hold 2.5895
guard func/SS setup 1.0000
wirelength_limit_um 2.5080
```

## Sign-off and the bars

The result's sign-off run passed 26 checks. Clocks failed on the same port skew as the start, 0.006 ps
worse (0.058797 against 0.058791 ns), and record had no row for the result and was then left out of
the target. The bars, with the wirelength limit of the noise run on the pass's own nets:

```
leakage            pass  at TT: 105706.2 -> 47251.6 nW, -55.3% (needs -15% or less, macros by the configuration's library); by Liberty's state average, for information: SS 978578.2 -> 476379.8 nW, -51.3%, FF 93460.6 -> 39886.7 nW, -57.3%
timing/setup       pass  WNS/TNS ps: func/FF 263.6/0.0 -> 264.5/0.0, func/SS 66.9/0.0 -> 67.1/0.0, func/TT 192.1/0.0 -> 193.0/0.0, ...
timing/hold        pass  endpoints that miss: func/FF 0 -> 0, func/SS 0 -> 0, func/TT 0 -> 0, ...
layout/deck        pass  sign-off's sampled windows only, not the whole die: markers 13347 -> 13345, 0 without a match at the start (drc_violations 0 -> 0, drc_stock_markers 13347 -> 13345); lvs pass
layout/wirelength  pass  239293.3 -> 239288.4 um, growth -4.9 um (at most 6.2, noise +6.2)
logic              pass  equiv and frozen pass; cells_added 0 (= 0), cells_moved 0 (= 0), cells_removed 36 (= 36), cells_resized 7153 (= 7153), nets_rerouted 96 (<= 102)
verdict PASS: leakage pass, timing pass, layout pass, logic pass
```

All four bars pass: typical leakage by sign-off 105,706.2 -> 47,251.6 nW (-55.3%), no WNS or TNS worse
anywhere, no new hold, slew or capacitance miss, wirelength -4.9 um against a noise limit of +6.2 um,
equiv and frozen pass with exactly the 36 removals and 7,153 resized cells of the change list. The deck
bar was judged on sign-off's 45 sampled windows, by the judge of the working tree that was gaining the
whole-die options (no deck run was given to it). The whole die was judged afterwards, with 0 result
markers without a match at the start (run 2026-12-21-deck-whole-die).

The noise run on the pass's 102 rerouted nets (each first route left a marker, each retry was clean)
measured at most 3.45 ps of loss and wirelength changes of +2.3, +4.6 and +6.2 um.

## Not run

A pass with `ROUTE=0`, the correlation of the start with sign-off and a replay of the change list were
not run. None of the steps ran without the swap file.
