# Image pipeline: the release 1.0 chain from a clean checkout

`make imgpipe-release` ran from a fresh clone of commit dbcea0d with an empty build tree, on the
15-core machine with 47.2 GB of memory and no swap. It rebuilt the start from RTL, judged it, ran the
noise run, the pass in routed rounds with the guard's check on its largest round, a Vt-only pass beside
it, the noise run on the pass's own nets, the deck over the whole die, the result's sign-off and the
four bars. The chain took 3.44 hours and passed. Other work shared the machine for part of it. The
tree-stage runs of run 2026-12-22-imgpipe-port-skew-probe (1.7 GB, 4 threads) ran during the flow, the
global route of that record's fix A (2.2 GB) during the check, the start's sign-off and the first part
of the noise run, and its detailed route beside the result's sign-off.

| step | make target | minutes | status |
|---|---|---|---|
| start from RTL: synthesis to routing, start files and extraction | `start` | 62.8 | pass |
| each clock's slack share | `scripts/clock_shares.py` | 1.0 | pass |
| the tool's reading of the start, beside sign-off | `check` | 2.4 | pass |
| the start's sign-off, every check | `signoff-start RECORD=1` | 8.1 | judged, clocks fails |
| the tool's start figures against sign-off's | `correlate` | 1.2 | pass |
| noise run on the check's 50 nets | `noise` | 25.9 | pass |
| Vt-only pass, beside the routed pass | `recover ROUTE=0 RESULT=result-vt` | 8.4 | pass |
| its sign-off, power only | `signoff-result RESULT=result-vt SIGNOFF_ONLY=power` | 2.7 | pass |
| the pass in routed rounds | `recover` | 32.5 | pass |
| noise run on the largest round's 51 nets | `noise-round` | 23.5 | pass, no rerun |
| the result's GDS | `result-gds` | 0.2 | pass |
| the deck over the whole die, start and result | `deck` | 15.2 | pass |
| noise run on the pass's 102 rerouted nets, beside the deck | `noise-pass` | 38.1 | pass |
| the result's sign-off, every check but record | `signoff-result` | 13.2 | judged, clocks fails |
| the four bars | `judge DECK=1` | 0.3 | pass |

The rebuilt start equals the frozen one. Its netlist is identical, and the tool's check, the noise run
and the pass gave the same figures, bit for bit, as the step-by-step runs of 2026-12-21. The tool's start
figures equal sign-off's within 0.0009 ps at every endpoint of every scenario (`correlate: PASS, 0 differences over 1 ps`).

## The start

Sign-off in a fresh process passed 25 checks and failed clocks on the port skew of known issue 2, with
the same figure as before:

```
FAIL  clocks       20 of 22 items passed, 357 s
        fail port_skew/func/SS/core_clk: 0.058791 ns (at most 0.04875), out_sof$_DFF_PN0_/CLK at 0.4823, mean 0.4235; 2 of 34 port registers over
        fail port_skew/pixel/SS/core_gclk: 0.058791 ns (at most 0.0495), out_sof$_DFF_PN0_/CLK at 0.9053, mean 0.8465; 2 of 34 port registers over
SIGNOFF FAIL imgpipe (not signed off): 25 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
```

Each clock's worst slow-corner setup slack, from `scripts/clock_shares.py`:

| clock | mode | period (ps) | slack (ps) | share |
|---|---|---|---|---|
| `core_clk` | func | 975 | 70.34 | 7.21% |
| `core_gclk` (core on `pixel_clk`) | pixel | 990 | 85.34 | 8.62% |
| `bus_clk` | func and pixel | 725 | 66.87 | 9.22% |
| `pixel_clk` | func and pixel | 990 | 207.98 | 21.01% |

`pixel_clk` on its own clocks only the FIFO's input side, and in mode `pixel` the core's logic is timed
on `core_gclk`, which is the share that counts for it.

## Guard

The noise run on the check's 50 nets took 25.9 minutes and measured the same guards as before (setup
8.04 ps at SS, 14.54 at TT, 13.57 at FF; hold 3.69, 3.73 and 2.82 ps). Its three runs each needed a
retry after a corner-spacing marker on the first route.

## The pass

```
round	region	selected	kept	backed_out	nets	route_s	tool_s	outcome
1	6 y 205.740-240.030	22	22	0	51	330.8	337.0	verified
2	5 y 171.450-205.740	22	22	0	51	246.4	442.4	verified
note: physical stage: 2 rounds, 2 verified, ended as the budget would not hold another round
note: routed wirelength 239293.302 -> 239288.364 um (-4.938 um)
```

Two rounds, each from one strip of the die, were selected, routed, checked, extracted and verified. No
move was backed out after extraction, and no round was dropped. Each round's first route left one
corner-spacing marker beside a held net, and the retry of the two named nets was clean. The 44 moves are
36 buffer removals, 12 of them hold buffers, and 8 downsizes. The tool-time budget then ended the stage
with 7,065 physical candidates `not_reached`. The Vt stage kept 7,145 swaps and backed 2,856 out in 6
batches.

| figure | routed pass | Vt-only pass (`ROUTE=0`) |
|---|---|---|
| Vt swaps kept | 7,145 | 7,166 |
| downsizes, buffer removals | 8, 36 | none |
| leakage at TT by sign-off (nW) | 105,706.2 -> 47,251.6 (-55.3%) | 105,706.2 -> 47,010.2 (-55.5%) |
| leakage at TT, tool's figure (nW) | 146,326.7 -> 62,761.5 (-57.11%) | 146,326.7 -> 62,417.7 (-57.34%) |
| tool's own time, reroutes aside | 22.8 min | 8.3 min |
| ECO routes with their checks | 9.6 min | none |

By sign-off the physical stage adds 241.4 nW of typical leakage over the Vt-only pass on the same
start. Its 44 moves saved 132.9 nW (tool's figure), and the slack that they took cost 21 Vt swaps.

Leakage saved by move kind at TT (tool's figures, Liberty's state average):

| move | applied | saved (nW) |
|---|---|---|
| Vt swap | 7,145 | 83,432.3 |
| downsize | 8 | 99.1 |
| buffer removal | 36 | 33.8 |

Physical candidates left alone, with the leakage that they hold at TT:

| reason | candidates | leakage (nW) |
|---|---|---|
| `not_reached` | 7,065 | 16,258.0 |
| `near_bar` | 701 | 5,551.3 |
| `clock_pin` | 106 | 3,324.0 |
| `shared_net` | 102 | 613.8 |
| `port_buffer` | 58 | 197.6 |
| `guard_setup` | 2 | 41.4 |

The start's 4,538 hold buffers ended as 12 removed, 16 backed out on hold, 152 `near_bar`, 7
`shared_net` and 4,351 `not_reached`.

The tool's own time by step, in seconds, against the budget of 30 minutes:

| load | start timing | classify | physical selection | extraction | round files | Vt stage | write | total, ECO routes aside |
|---|---|---|---|---|---|---|---|---|
| 69.6 | 1.8 | 22.8 | 693.7 | 85.9 | 13.9 | 396.0 | 84.0 | 1,367.6 (22.8 min) |

The ECO routes with their checks took 577.2 s. Of each round's route, the router took 77 s and 46 s and
the route check 165 s and 169 s. The tool peaked at 3.4 GB and its six workers at 8.0 GB together. The
Vt stage ran beside the Vt-only pass and took 396 s against 307.5 s on 2026-12-21.

## Guard check on the largest round

The noise run on round 1's 51 nets found every loss within the guard that the pass used, so the pass
was not run again (`largest round: 0 scenario and check pairs past their guard`):

```
guard func/SS hold 3.0156
guard func/TT hold 2.8777
guard func/FF hold 2.5895
guard func/SS setup 1.0000
```

## Sign-off of the result and the bars

The result's sign-off run passed 26 checks, frozen among them, and failed clocks on the start's port
skew, 0.006 ps worse (0.058797 against 0.058791 ns at func/SS). The record check was left out, because
it compares a run's figures with those recorded for its name and the result has none. The run took 13.2
minutes, against 8.8 on 2026-12-21, because the detailed route of the port skew fix ran beside it.

```
FAIL  clocks       20 of 22 items passed, 550 s
        fail port_skew/func/SS/core_clk: 0.058797 ns (at most 0.04875), out_sof$_DFF_PN0_/CLK at 0.4823, mean 0.4235; 2 of 34 port registers over
SIGNOFF FAIL imgpipe-result (not signed off): 26 passed; failed: clocks; not applicable: lock, antenna, rebuilt, levels, goals, faults; not run: record
```

The deck ran over all 224 windows of each layout with 15 windows at once, in 7.3 and 7.7 minutes and
6.4 GB. The noise run on the pass's 102 rerouted nets measured wirelength changes of +2.3, +4.6 and
+6.2 um, and at most 3.45 ps of slack loss. Each of its first routes left corner-spacing markers, and
each retry was clean.

The bars, judged from the two sign-off runs with the whole-die deck and the wirelength limit of the
noise run on the pass's own nets:

```
leakage            pass  at TT: 105706.2 -> 47251.6 nW, -55.3% (needs -15% or less, macros by the configuration's library); by Liberty's state average, for information: SS 978578.2 -> 476379.8 nW, -51.3%, FF 93460.6 -> 39886.7 nW, -57.3%
timing/setup       pass  WNS/TNS ps: func/FF 263.6/0.0 -> 264.5/0.0, func/SS 66.9/0.0 -> 67.1/0.0, func/TT 192.1/0.0 -> 193.0/0.0, pixel/FF 263.6/0.0 -> 264.5/0.0, pixel/SS 66.9/0.0 -> 67.1/0.0, pixel/TT 192.1/0.0 -> 193.0/0.0
timing/hold        pass  endpoints that miss: func/FF 0 -> 0, func/SS 0 -> 0, func/TT 0 -> 0, pixel/FF 0 -> 0, pixel/SS 0 -> 0, pixel/TT 0 -> 0
timing/slew_cap    pass  pins over: slew func/FF 0 -> 0, capacitance func/FF 0 -> 0, ... (0 -> 0 in every scenario)
layout/placement   pass  result's placement check pass
layout/routing     pass  markers 0 -> 0, 0 without a match at the start (router_violations 0 -> 0)
layout/deck        pass  the whole die: markers 59825 -> 59816, 0 without a match at the start (sign-off windows: drc_violations 0 -> 0, drc_stock_markers 13347 -> 13345); by rule, for information: M4.S.5 406 -> 398, V1.S.4 8029 -> 8028; lvs pass
layout/wirelength  pass  239293.3 -> 239288.4 um, growth -4.9 um (at most 6.2, noise +6.2)
logic              pass  equiv and frozen pass; cells_added 0 (= 0), cells_moved 0 (= 0), cells_removed 36 (= 36), cells_resized 7153 (= 7153), nets_rerouted 96 (<= 102)
verdict PASS: leakage pass, timing pass, layout pass, logic pass
```

| bar | start | result | limit |
|---|---|---|---|
| standard-cell leakage at TT, by sign-off (nW) | 105,706.2 | 47,251.6 (-55.3%) | -15% |
| worst setup slack at SS, func and pixel (ps) | 66.9 | 67.1 | no worse |
| setup TNS, every scenario (ps) | 0 | 0 | no worse |
| hold, slew and capacitance misses | 0 | 0 | no more |
| deck markers over the whole die | 59,825 | 59,816, none without a match | none new |
| routed wirelength (um) | 239,293.3 | 239,288.4 (-4.9) | +6.2 |
| logic | | equiv and frozen pass | proved equal |

## Memory

The chain sampled the machine's used memory every 5 seconds. It peaked at 33.4 GB during the noise run
on the check's nets (two route checks at a time), and no swap was present. The heavy steps met only in
pairs, as `scripts/release.py` orders them: sign-off beside the check, the noise run alone, the Vt-only
pass beside the routed one, the deck beside the last noise run. The global route of the port skew fix
(2.2 GB) ran during the first 22 minutes of the noise run, and its detailed route beside the result's
sign-off, so the peak holds some of their memory too.

## Not run

A replay of the change list was not part of the chain. The start's sign-off check fails on port skew, so
the release does not meet the requirement that every sign-off check of the start passes.
