# Image pipeline at full size: whole passes on the 975 ps start

Five passes of the tool, both stages, on the frozen start recorded in `2026-12-21-imgpipe-start-975.md`.
The first, with the tool at commit 628c709, showed that the Vt stage backed out most of its swaps
without a cause. The second (commit ed22db0) and the third (commit 6379fcf) read more of a failing
path before giving up on a cause. The fourth followed the specification's procedure in full, with the
guard of a noise run on `legrandite check`'s nets, and gave exactly the third's netlist. The fifth
(commit f33e268) followed the same procedure after the third pass's last halving was traced to a
swapped buffer that feeds the driver of a side input, and gives the block's figures. Each pass was
judged by sign-off in a fresh process, and all four bars pass on each. The start was first rebuilt from RTL into
an empty build tree on a new 15-core machine (`make imgpipe-start NUM_CORES=15`, 59.6 minutes: global
route 22.6, detailed route 20.6 at 21.3 GB). It came out identical to the recorded start, with the same
repair logs, 516,847 vias and the same start slacks.

| pass | tool commit | Vt swaps kept | backed out | leakage at TT by sign-off (nW) | change | tool time, reroutes aside |
|---|---|---|---|---|---|---|
| 1 | 628c709 | 4,655 | 8,791 | 105,548.2 -> 64,014.0 | -39.4% | 17.1 min |
| 2 | ed22db0 | 5,203 | 6,050 | 105,548.2 -> 53,179.5 | -49.6% | 12.1 min |
| 3 | 6379fcf | 6,246 | 3,883 | 105,548.2 -> 47,036.5 | -55.4% | 13.5 min |
| 4 | 6379fcf, guard 6.950 ps from the noise run | 6,246 | 3,883 | 105,548.2 -> 47,036.5 | -55.4% | 15.1 min |
| 5 | f33e268, guard 6.950 ps from the noise run | 7,156 | 2,953 | 105,548.2 -> 45,245.3 | -57.1% | 15.7 min |

The chain ran the steps of the specification's "Running a block", with the physical guard given on
the command line so that the pass did not wait for a noise run, and the noise run on the pass's own
rerouted nets afterwards to check that guard and to set the wirelength limit:

| step | command | wall time |
|---|---|---|
| start's figures and net set | `make imgpipe-check NOFLOW=1` | 2.2 min |
| start's sign-off run (beside the pass) | `make imgpipe-signoff-start NOFLOW=1 SIGNOFF_ONLY=<CI's list>` | 6.6 min |
| correlation with sign-off | `make imgpipe-correlate` | 2 min |
| the pass | `bin/legrandite recover ... --guard 5.0 --nets build/imgpipe/check/physical_nets.txt` | 24.2 min |
| noise run on the pass's 12 rerouted nets | `make imgpipe-noise-pass` (two reroutes side by side) | 19.9 min |
| result's GDS and sign-off run (beside the noise run) | `scripts/stream_gds.py`, `scripts/result_signoff.py`, `signoff run ... --only <CI's list>` | 9.1 min |
| the four bars | `make imgpipe-judge NOISE_REPORT=build/imgpipe/noise-pass/noise.txt` | 0.3 min |

The guard of 5.0 ps is about one and a half times the 3.18 ps that the noise run on the 890 ps start
measured. The list of sign-off checks is CI's (design, structure, equiv, frozen, crossings, placement,
macros, grid, routing, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions). Bench, coverage, mutants, gatesim, rtl and ir were not run on the start or
the result in this chain, because the netlist's function is judged by equiv.

## Start against sign-off

`make imgpipe-correlate` read every scenario's setup and hold WNS and TNS within 0.0005 ps of
sign-off's start run, and every setup, hold, slew, capacitance and fanout count exactly:

```
func/FF          hold_wns_ps                5.9775         5.9770     0.0005
correlate: PASS, 0 differences over 1 ps
```

## Pass 1: physical stage

Of 7,891 physical candidates, 60 touch only the 50 nets of `legrandite check`'s net set. Selection
tried 7, backed 3 out against the physical floors (2,992 endpoints within reach) and kept 4 removals
of BUFx12f_ASAP7_75t_SL in the sharpening filter. The first ECO route, cropped to one window of
1,310 um2 (6% of the die), left 4 corner-spacing markers beside held nets; the retry with the 7 named
nets was clean:

```
[physical] route check clean: no new marker, no open, 61139 held nets unchanged, 918 of them clock or dont_touch (210.8 s)
[   748.6 s] extraction: physical stage stands: 4 moves, wirelength 239242.8 -> 239222.4 um
```

## Pass 1: Vt stage

The Vt stage kept 4,655 swaps (3,202 SLVT to LVT, 916 SLVT to RVT, 537 LVT to RVT) and backed 8,791
out, in 7 batches of up to 2,000, against the 1 ps guard. Most back-outs were not charged to a cause.
When a failing endpoint's worst path held no swapped cell, the round backed out the slower half of
the batch, and six endpoints account for 6,018 of the back-outs, the worst setup endpoint of func/SS
(`gen_smooth.smooth/gen_lane[0].class_sum_q[41]`, 1,515) among them. A probe on the start showed
the cause: swapping to RVT the six other flip-flops on that endpoint's capture leaf net
(`clknet_leaf_42_gen_smooth.smooth/_17468_`) took 1.58 ps from its slack, because the capture clock
path, which the blame did not read, changed. The endpoint sits exactly at its bar, so any loss fails.

## Pass 1: results

From `build/imgpipe/result/summary.txt`. The tool's leakage is Liberty's state average, for
information; sign-off's figure is under the bars.

| move | applied | typical leakage saved (nW) |
|---|---|---|
| Vt swap | 4,655 | 58,621.7 |
| buffer removal | 4 | 326.8 |
| downsize | 0 | 0 |

| scenario | setup WNS (ps) | setup TNS (ps) | hold WNS (ps) | setup, hold, slew, capacitance misses |
|---|---|---|---|---|
| func/SS | 62.91 -> 63.01 | 0 -> 0 | 21.40 -> 27.19 | 0 -> 0 each |
| func/TT | 211.43 -> 211.81 | 0 -> 0 | 15.27 -> 16.82 | 0 -> 0 each |
| func/FF | 281.83 -> 282.17 | 0 -> 0 | 5.98 -> 5.98 | 0 -> 0 each |
| pixel/SS | 85.97 -> 86.63 | 0 -> 0 | 21.40 -> 27.19 | 0 -> 0 each |
| pixel/TT | 211.43 -> 211.81 | 0 -> 0 | 15.27 -> 16.82 | 0 -> 0 each |
| pixel/FF | 281.83 -> 282.17 | 0 -> 0 | 5.98 -> 5.98 | 0 -> 0 each |

| step | time (s) |
|---|---|
| load (6 workers) | 94.0 |
| start timing | 3.0 |
| classification | 31.8 |
| physical selection | 143.5 |
| ECO route: patch 14, route 170, splice 27, check 211 | 422.3 |
| extraction and re-timing | 60.5 |
| Vt stage | 618.2 |
| write, with the result timed in fresh workers | 76.4 |
| total | 1,449.7 |

The tool's own time, reroutes aside, was 1,027 s (17.1 minutes), within the budget's 30. The Vt stage
took 10.3 minutes against 10, most of it in worker requests (measure 462 s). Peak memory was 3.3 GB
for the tool and 8.0 GB for its six workers together; the largest single process of the pass, a route
check, reached 15.0 GB (`/usr/bin/time`, maximum resident set).

## Pass 1: noise

`make imgpipe-noise-pass` rerouted the pass's 12 rerouted nets unedited three times (router seeds 1
to 3), two at a time:

| run | wirelength change (um) | worst setup loss (ps) | worst hold loss (ps) | endpoint slacks changed | attempts | route time (s) |
|---|---|---|---|---|---|---|
| 1 | -0.174 | 1.356 | 4.523 | 7,193 | 2 | 535 |
| 2 | +0.408 | 1.804 | 4.581 | 6,082 | 2 | 533 |
| 3 | -0.150 | 1.357 | 4.560 | 6,397 | 2 | 340 |

```
[physical] guard 4.581 ps, wirelength limit 0.408 um (0.0002%), 1192.9 s; see .../noise-pass/noise.txt
```

The measured guard, 4.581 ps, is below the 5.0 ps that the pass used, so by the specification's
procedure the pass stands without a second run. The largest loss is a hold loss at func/SS and
pixel/SS on `gen_sharpen.sharpen/gen_lane[3].product_q[112]`, whose hold slack is 269 ps, and 32
hold losses over 1 ps were seen in all. Every first route left a corner-spacing marker beside a held
net and every retry was clean. The route check's processes peaked at 14.9 GB.

## Pass 1: sign-off of the result and the bars

The result's sign-off run passed 19 checks and failed clocks, with the same six items as the start
(`out_sof` and four other registers on a long leaf wire of the core clock). grid now passes: the
freed sites' fillers have their supplies tied. The drc check ran its deck on 45 of the die's 224
windows, as on the start.

```
leakage            pass  at TT: 105548.2 -> 64014.0 nW, -39.4% (needs -15% or less, macros by the configuration's library); by Liberty's state average, for information: SS 963871.1 -> 619894.0 nW, -35.7%, FF 91990.2 -> 53840.1 nW, -41.5%
timing/setup       pass  WNS/TNS ps: func/FF 281.8/0.0 -> 282.2/0.0, func/SS 62.9/0.0 -> 63.0/0.0, func/TT 211.4/0.0 -> 211.8/0.0, pixel/FF 281.8/0.0 -> 282.2/0.0, pixel/SS 86.0/0.0 -> 86.6/0.0, pixel/TT 211.4/0.0 -> 211.8/0.0
timing/hold        pass  endpoints that miss: func/FF 0 -> 0, func/SS 0 -> 0, func/TT 0 -> 0, pixel/FF 0 -> 0, pixel/SS 0 -> 0, pixel/TT 0 -> 0
timing/slew_cap    pass  pins over: slew func/FF 0 -> 0, capacitance func/FF 0 -> 0, slew func/SS 0 -> 0, ...
layout/placement   pass  result's placement check pass
layout/routing     pass  markers 0 -> 0, 0 without a match at the start (router_violations 0 -> 0)
layout/deck        pass  markers 13350 -> 13350, 0 without a match at the start (drc_violations 0 -> 0, drc_stock_markers 13350 -> 13350); lvs pass
layout/wirelength  pass  239242.8 -> 239222.4 um, growth -20.4 um (at most 0.4, noise +0.4)
logic              pass  equiv and frozen pass; cells_added 0 (= 0), cells_moved 0 (= 0), cells_removed 4 (= 4), cells_resized 4655 (= 4655), nets_rerouted 11 (<= 12)
verdict PASS: leakage pass, timing pass, layout pass, logic pass
```

All four bars pass. Standard-cell leakage at TT falls from 105,548.2 to 64,014.0 nW (-39.4%,
sign-off's figure). The pass left most of its Vt candidates unswapped because of the blame described
above. The start's clocks failure is the block's, and the result keeps it unchanged.

## Passes 2 and 3: back-outs that read the clock and the side inputs

Pass 2 added the capture clock path to a failing path's pins. Its Vt stage kept 5,203 swaps and
backed 6,050 out, and halving still took 915 swaps at once against
`gen_sharpen.sharpen/gen_lane[3].product_q[61]`, which lay 0.59 ps under its floor with no swap on or
beside its path. The timer gives a cell's output the worst slew of all its inputs, so a swapped driver
of a side input slows the path without sharing a net with any pin of it. Pass 3 therefore counts every
net of every cell on the path (power and ground left out) when it looks for neighbours. Its Vt stage
kept 6,246 swaps and backed 3,883 out, and one halving of 937 swaps remained
(`gen_smooth.smooth/gen_lane[3].product_q[14]`, 0.2 ps under its floor), whose cause lies further
away and was not found.

The physical stage of passes 2 and 3 made the same 4 buffer removals as pass 1 and routed them the same
way, and their noise runs on the same 12 nets gave the same figures (guard 4.581 ps, limit +0.408 um),
so the guard of 5.0 ps stands for all three.

Pass 3, from `build/imgpipe/result/summary.txt` (1,011 LVT to RVT, 1,544 SLVT to LVT and 3,691 SLVT to
RVT swaps):

| move | applied | typical leakage saved (nW, Liberty's state average) |
|---|---|---|
| Vt swap | 6,246 | 82,180.7 |
| buffer removal | 4 | 326.8 |
| downsize | 0 | 0 |

| scenario | setup WNS (ps) | setup TNS (ps) | hold WNS (ps) | setup, hold, slew, capacitance misses |
|---|---|---|---|---|
| func/SS | 62.91 -> 63.16 | 0 -> 0 | 21.40 -> 27.19 | 0 -> 0 each |
| func/TT | 211.43 -> 212.01 | 0 -> 0 | 15.27 -> 16.82 | 0 -> 0 each |
| func/FF | 281.83 -> 282.37 | 0 -> 0 | 5.98 -> 5.98 | 0 -> 0 each |
| pixel/SS | 85.97 -> 87.19 | 0 -> 0 | 21.40 -> 27.19 | 0 -> 0 each |
| pixel/TT | 211.43 -> 212.01 | 0 -> 0 | 15.27 -> 16.82 | 0 -> 0 each |
| pixel/FF | 281.83 -> 282.37 | 0 -> 0 | 5.98 -> 5.98 | 0 -> 0 each |

| step | pass 1 (s) | pass 2 (s) | pass 3 (s) |
|---|---|---|---|
| load (6 workers) | 94.0 | 71.2 | 87.6 |
| start timing | 3.0 | 2.0 | 2.8 |
| classification | 31.8 | 23.8 | 32.7 |
| physical selection | 143.5 | 109.2 | 111.9 |
| ECO route with its check and retry | 422.3 | 354.1 | 373.3 |
| extraction and re-timing | 60.5 | 45.4 | 51.5 |
| Vt stage | 618.2 | 395.8 | 455.1 |
| write | 76.4 | 79.1 | 70.5 |
| total | 1,449.7 | 1,080.6 | 1,185.4 |

Pass 3 ran beside a CI run of the reduced block for its first 15 minutes. Its own time, reroutes
aside, was 812 s (13.5 minutes), and its Vt stage 7.6 minutes, both within the budget. Peak memory was
3.3 GB for the tool, 8.0 GB for the six workers and 14.9 GB for the route check. The result's sign-off
run passed 19 checks and failed clocks with the start's six items.

```
leakage            pass  at TT: 105548.2 -> 47036.5 nW, -55.4% (needs -15% or less, macros by the configuration's library); by Liberty's state average, for information: SS 963871.1 -> 471017.5 nW, -51.1%, FF 91990.2 -> 38987.3 nW, -57.6%
timing/setup       pass  WNS/TNS ps: func/FF 281.8/0.0 -> 282.4/0.0, func/SS 62.9/0.0 -> 63.2/0.0, func/TT 211.4/0.0 -> 212.0/0.0, pixel/FF 281.8/0.0 -> 282.4/0.0, pixel/SS 86.0/0.0 -> 87.2/0.0, pixel/TT 211.4/0.0 -> 212.0/0.0
timing/hold        pass  endpoints that miss: func/FF 0 -> 0, func/SS 0 -> 0, func/TT 0 -> 0, pixel/FF 0 -> 0, pixel/SS 0 -> 0, pixel/TT 0 -> 0
timing/slew_cap    pass  pins over: slew func/FF 0 -> 0, capacitance func/FF 0 -> 0, slew func/SS 0 -> 0, ...
layout/placement   pass  result's placement check pass
layout/routing     pass  markers 0 -> 0, 0 without a match at the start (router_violations 0 -> 0)
layout/deck        pass  markers 13350 -> 13350, 0 without a match at the start (drc_violations 0 -> 0, drc_stock_markers 13350 -> 13350); lvs pass
layout/wirelength  pass  239242.8 -> 239222.4 um, growth -20.4 um (at most 0.4, noise +0.4)
logic              pass  equiv and frozen pass; cells_added 0 (= 0), cells_moved 0 (= 0), cells_removed 4 (= 4), cells_resized 6246 (= 6246), nets_rerouted 11 (<= 12)
verdict PASS: leakage pass, timing pass, layout pass, logic pass
```

## Pass 4: the specification's procedure in full

Passes 1 to 3 took their guard from the command line. The noise run on `legrandite check`'s 50 nets
(step 3 of the procedure, `make imgpipe-noise NOFLOW=1`, two reroutes at a time, 43.5 minutes, 14.9 GB
for the largest process) ran afterwards:

| run | wirelength change (um) | worst setup loss (ps) | worst hold loss (ps) | endpoint slacks changed | attempts | route time (s) |
|---|---|---|---|---|---|---|
| 1 | -0.714 | 6.939 | 2.817 | 46,608 | 2 | 1,059 |
| 2 | -2.481 | 6.949 | 2.884 | 47,158 | 2 | 1,065 |
| 3 | +1.269 | 6.950 | 2.318 | 46,719 | 2 | 1,150 |

Its windows covered 42% of the die, and every first route left corner-spacing markers (18 or 19) that
the retry cleared. The largest loss, 6.950 ps, is a setup loss at
`gen_sharpen.sharpen/gen_lane[2].product_q[29]` (203 ps of slack), above the 5.0 ps that passes 1 to 3
used. Pass 4 (commit 6379fcf) therefore ran with this report (`--noise build/imgpipe/noise/noise.txt`).
Its physical selection reached 2,660 endpoints, backed 2 moves out and kept the same 4 buffer removals,
and its Vt stage made the same 6,246 swaps: its `result.v` and change list are identical to pass 3's.
Its own time, reroutes aside, was 908 s (15.1 minutes), and its result's sign-off run again passed 19
checks and failed clocks with the start's six items. The noise run on its 12 rerouted nets gave the
same figures as before (guard 4.581 ps, limit +0.408 um), and the bars:

```
leakage            pass  at TT: 105548.2 -> 47036.5 nW, -55.4% (needs -15% or less, macros by the configuration's library); ...
layout/wirelength  pass  239242.8 -> 239222.4 um, growth -20.4 um (at most 0.4, noise +0.4)
logic              pass  equiv and frozen pass; cells_added 0 (= 0), cells_moved 0 (= 0), cells_removed 4 (= 4), cells_resized 6246 (= 6246), nets_rerouted 11 (<= 12)
verdict PASS: leakage pass, timing pass, layout pass, logic pass
```

## Pass 5: the last halving traced

Pass 3's one remaining halving backed out 937 swaps of its fifth batch against
`gen_smooth.smooth/gen_lane[3].product_q[14]`, at 63.71 ps against a floor of 63.91 ps (the bar,
62.91 ps, plus the 1 ps guard). The endpoint failed only after the batch's true-up, and no swap of
the batch lay on its path or on a net of a cell of it. A probe loaded pass 3's result with its
func/SS parasitics in one worker, swapped the 937 cells as the batch had (slack 64.04 -> 63.71 ps),
and then tried them 64 at a time and one at a time. One swap accounts for the whole loss:

```
result slack 64.0434
all 937 applied: 63.7106
group of 64 from gen_smooth.smooth/place4907: loss 0.3133
  gen_smooth.smooth/place5671 BUFx2_ASAP7_75t_L->BUFx2_ASAP7_75t_R: 0.3133
```

`place5671` drives `net5670`, which feeds the NOR2 `_29196_`, whose output is input A1 of the AOI22
`_29218_` on the path. The path enters `_29218_` on A2. The slower buffer raised the slew at A1 from
56.13 to 59.58 ps, the timer carried the worst input slew to the output (34.53 -> 35.62 ps at
`_29218_/Y`), and the cells after it lost 0.31 ps. The buffer is two cells away from the path, so
neither the path nor its neighbours named it.

Commit f33e268 adds one more step to the blame: where neither the path nor the cells on the nets of
its cells hold a move of the batch, the moves whose cells share a net with the driver of a side
input are backed out, before the physical stage's nearest moves and before halving. Pass 5 ran with
it, by the specification's procedure (`--noise build/imgpipe/noise/noise.txt`, guard 6.950 ps), with
a CI run of the reduced block beside it for its first 17 minutes. Its physical stage made the same 4
buffer removals and routed them the same way (11 nets, the same 12 in its net list). Its Vt stage
halved no batch: the fifth batch backed out 11 swaps in the round where pass 3 had halved, and the
stage kept 7,156 swaps (1,874 LVT to RVT, 1,574 SLVT to LVT, 3,708 SLVT to RVT) and backed 2,953 out.

| move | applied | typical leakage saved (nW, Liberty's state average) |
|---|---|---|
| Vt swap | 7,156 | 84,307.6 |
| buffer removal | 4 | 326.8 |
| downsize | 0 | 0 |

| scenario | setup WNS (ps) | setup TNS (ps) | hold WNS (ps) | setup, hold, slew, capacitance misses |
|---|---|---|---|---|
| func/SS | 62.91 -> 63.26 | 0 -> 0 | 21.40 -> 27.19 | 0 -> 0 each |
| func/TT | 211.43 -> 212.15 | 0 -> 0 | 15.27 -> 16.82 | 0 -> 0 each |
| func/FF | 281.83 -> 282.50 | 0 -> 0 | 5.98 -> 5.98 | 0 -> 0 each |
| pixel/SS | 85.97 -> 87.23 | 0 -> 0 | 21.40 -> 27.19 | 0 -> 0 each |
| pixel/TT | 211.43 -> 212.15 | 0 -> 0 | 15.27 -> 16.82 | 0 -> 0 each |
| pixel/FF | 281.83 -> 282.50 | 0 -> 0 | 5.98 -> 5.98 | 0 -> 0 each |

| step | time (s) |
|---|---|
| load (6 workers) | 96.7 |
| start timing | 2.5 |
| classification | 31.2 |
| physical selection | 135.9 |
| ECO route: patch 12, route 173, splice 28, check 217 | 430.0 |
| extraction and re-timing | 65.6 |
| Vt stage | 525.7 |
| write | 86.4 |
| total | 1,374.0 |

The tool's own time, reroutes aside, was 944 s (15.7 minutes), and the Vt stage took 8.8 minutes;
both are longer than pass 3's with CI beside it. Peak memory was 3.2 GB for the tool, 8.0 GB for
the six workers together and 14.9 GB for the route check. The result's sign-off run passed 19 checks
and failed clocks with the start's six items.

The noise run on the pass's 12 rerouted nets (`make imgpipe-noise-pass`, 23.3 minutes beside the
result's sign-off run) gave the same figures as for passes 1 to 4, so the guard of 6.950 ps stands and
the wirelength limit is +0.408 um:

```
[physical] guard 4.581 ps, wirelength limit 0.408 um (0.0002%), 1396.3 s; see .../noise-pass/noise.txt
```

The bars (`make imgpipe-judge NOISE_REPORT=build/imgpipe/noise-pass/noise.txt`):

```
leakage            pass  at TT: 105548.2 -> 45245.3 nW, -57.1% (needs -15% or less, macros by the configuration's library); by Liberty's state average, for information: SS 963871.1 -> 454763.8 nW, -52.8%, FF 91990.2 -> 37742.5 nW, -59.0%
timing/setup       pass  WNS/TNS ps: func/FF 281.8/0.0 -> 282.5/0.0, func/SS 62.9/0.0 -> 63.3/0.0, func/TT 211.4/0.0 -> 212.1/0.0, pixel/FF 281.8/0.0 -> 282.5/0.0, pixel/SS 86.0/0.0 -> 87.2/0.0, pixel/TT 211.4/0.0 -> 212.1/0.0
timing/hold        pass  endpoints that miss: func/FF 0 -> 0, func/SS 0 -> 0, func/TT 0 -> 0, pixel/FF 0 -> 0, pixel/SS 0 -> 0, pixel/TT 0 -> 0
timing/slew_cap    pass  pins over: slew func/FF 0 -> 0, capacitance func/FF 0 -> 0, slew func/SS 0 -> 0, ...
layout/placement   pass  result's placement check pass
layout/routing     pass  markers 0 -> 0, 0 without a match at the start (router_violations 0 -> 0)
layout/deck        pass  markers 13350 -> 13350, 0 without a match at the start (drc_violations 0 -> 0, drc_stock_markers 13350 -> 13350); lvs pass
layout/wirelength  pass  239242.8 -> 239222.4 um, growth -20.4 um (at most 0.4, noise +0.4)
logic              pass  equiv and frozen pass; cells_added 0 (= 0), cells_moved 0 (= 0), cells_removed 4 (= 4), cells_resized 7156 (= 7156), nets_rerouted 11 (<= 12)
verdict PASS: leakage pass, timing pass, layout pass, logic pass
```

All four bars pass. Standard-cell leakage at TT falls from 105,548.2 to 45,245.3 nW (-57.1%,
sign-off's figure), 1,791.2 nW below pass 3's result.

## Not done

Bench, coverage, mutants, gatesim, rtl and ir were not run on the results. Downsizing made no move. In
pass 5, of the downsizes that touch only the net set's nets, 18 reach an endpoint within the guard of
its bar (`near_bar`) and 12 share a net with another move (`shared_net`), and 107 others were
excluded as `clock_pin` before the net set was applied (pass 3: 17, 13 and 107). The probe that traced
pass 3's halving timed one scenario (func/SS) only.
