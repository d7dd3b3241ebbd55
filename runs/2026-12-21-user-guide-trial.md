# User guide tried on the reduced block

The user guide was followed step by step on the reduced image pipeline's start
(`build/imgpipe_mini/start`, 5.3 ps of setup slack at func/SS), as a block owner would, with the tool
at commit f4fe8b4 (routed rounds). The configuration was written from the guide alone in a scratch
folder, with the flow's dont_use list (the platform's `DONT_USE_CELLS` and `DFFHQx4_ASAP7*`). The routed
passes used `noise_radius_um = 0.5`, `regions = 2`, `round_nets = 10` and `noise_parallel = 1`, and
every other option at its default. Sign-off ran with design, structure, equiv, frozen, placement,
routing, power, drc, lvs, slack and electrical. The machine was shared with a full-size noise run and
other work (load average about 17 on 15 cores).

## What was run

| step | command | wall time | largest process |
|---|---|---|---|
| start's sign-off | `signoff run signoff/imgpipe_mini.toml --only ...` | 1.6 min | 1.2 GB |
| correlation | `python3 -m legrandite.correlate` | 13 s | |
| check | `legrandite check pass.toml --out check` | 19 s | 0.45 GB |
| Vt-only pass | `legrandite recover pass.toml --no-route` | 50 s | 0.45 GB |
| routed pass 1 | `legrandite recover routed.toml --guard 1.5` | 14.5 min | 1.2 GB |
| noise on pass 1's largest round (11 nets) | `legrandite noise ... largest_round_nets.txt` | 2.5 min | 1.2 GB |
| routed pass 2 | `legrandite recover routed.toml --noise noise-round/noise.txt` | 16.1 min | 1.2 GB |
| noise on pass 2's union (217 nets) | `legrandite noise ... rerouted_nets.txt` | 2.8 min, failed | 1.3 GB |
| GDS of each result | `scripts/stream_gds.py` | 3 s | |
| sign-off of each result | `signoff run RESULT.toml --only ...` | 1.3 to 2.3 min | 1.3 GB |
| whole-die deck | `python3 scripts/deck_die.py` on the start and two results | 6.9 to 7.4 min | 0.9 GB |
| bars | `python3 -m legrandite.judge` | 8 to 15 s | |

The Vt-only pass was first run on the working copy just before that commit. It gave the same netlist,
and its result is the one that was judged. `correlate` passed with no difference over 1 ps, and
`scripts/extract_start.py` wrote SPEF identical to the start's apart from its date and version lines.
An empty database and a corner without the SRAM's Liberty each stopped `check` with status 2 and one
line naming the file.

The noise run on pass 1's largest round measured a guard of 1.866 ps (a hold loss) and a wirelength
limit of +0.246 um, above the 1.5 ps that pass 1 used, so pass 2 ran once with that report, as the
guide says.

## Results

Sign-off's figure is the standard-cell leakage at TT, and the tool's own is Liberty's state average.

| pass | Vt swaps | downsizes | removals | rounds (verified, dropped) | tool | sign-off | ECO route, tool's own time |
|---|---|---|---|---|---|---|---|
| Vt only | 862 | 0 | 0 | none | -52.72% | 12,833.3 -> 6,196.5 nW, -51.7% | none, 50 s |
| routed 1, guard 1.5 ps | 799 | 64 | 36 | 25 (23, 1) | -52.41% | 12,833.3 -> 6,261.1 nW, -51.2% | 676 s, 195 s |
| routed 2, guard 1.866 ps | 786 | 63 | 36 | 26 (24, 1) | -51.75% | 12,833.3 -> 6,320.6 nW, -50.7% | 758 s, 208 s |

Both routed passes saved less than the Vt-only pass. Their physical moves saved about 580 nW of
Liberty leakage, and the slack that they took cost 63 and 76 Vt swaps. Hold WNS at FF fell from 9.05
to 1.53 and 1.67 ps. The same endpoint, outside the 0.5 um reach, dropped round 15 of pass 1 and round
22 of pass 2:

```
note: round 22 dropped: timing after the back-out route: setup func/SS pipeline/gen_edge.edges/gen_lane[0].gx_pos_q[8]$_DFFE_PN_/D 5.25 < 5.28
note: physical stage: 26 rounds, 24 verified, ended as a round selected nothing
```

The judge on pass 2 (whole-die deck runs given, no noise report, see below):

```
leakage            pass  at TT: 12833.3 -> 6320.6 nW, -50.7% (needs -15% or less, macros by the configuration's library); ...
timing/setup       pass  WNS/TNS ps: func/FF 153.8/0.0 -> 153.9/0.0, func/SS 5.3/0.0 -> 5.7/0.0, ...
timing/hold        pass  endpoints that miss: func/FF 0 -> 0, ...
layout/deck        FAIL  the whole die: markers 7657 -> 7657, 5 without a match at the start (...); new: M1.S.2/M1 at 29.169 43.796 29.193 43.816, M1.S.2/M1 at 31.005 38.396 31.029 38.416, V1.S.4/V1 at 30.546 32.758 30.564 32.78; by rule, for information: M1.S.2 34 -> 35, V1.S.4 892 -> 891; lvs pass
layout/wirelength  FAIL  cannot be judged: no wirelength limit: give the noise report of the pass's own nets
logic              pass  equiv and frozen pass; cells_added 0 (= 0), cells_moved 0 (= 0), cells_removed 36 (= 36), cells_resized 848 (= 848), nets_rerouted 157 (<= 217)
verdict FAIL: leakage pass, timing pass, layout FAIL (layout/deck, layout/wirelength), logic pass
```

The Vt-only result passed all four bars with the deck judged on sign-off's windows, as in CI. Pass 1,
judged on those windows with its largest round's report as the limit, failed the deck bar on the
same three markers and passed the rest.

## What failed

Three of pass 2's unmatched markers (`M1.S.2` twice, `V1.S.4` once) lie at changed cells, two of them
where a downsized AND3x1 (from AND3x2) meets a new `ECOFILL_` FILLERxp5. They belong to rules that the
kit's cells break everywhere (sign-off counts them as stock markers, 7,720 before and after), so
sign-off's drc check passes, but the bar matches every marker.

The noise run on pass 2's 217 rerouted nets stopped after its first reroute: the retry could not
clear a corner-spacing marker between two of the rerouted nets, and the command wrote no report.

```
legrandite: noise run 1: the unedited reroute failed its check (route check failed: marker: Corner Spacing on M2 at 31.453 36.621 um (pipeline/gen_edge.edges/window/line_index[0] pipeline/gen_edge.edges/window/line_index[1]))
```

The whole-die deck also failed the Vt-only result, on two `V5.M6.AUX.2` markers. The pair lies inside
the SRAM placed at x = 39.16 um, where `deck_die.py` draws the macro's LEF pins, and its place changes
from one GDS to another although the V5 and M6 shapes are the same in all three (a stream of the
Vt-only result compared with the start's GDS differs only on the implant layers and in the count of
M1 pin labels). A second deck run on the start gave exactly the first run's 7,657 markers.

| GDS | `V5.M6.AUX.2` pair inside the SRAM (um) |
|---|---|
| start, both runs | x 40.411 to 40.493, y 46.113 to 46.401 |
| Vt-only result | x 45.811 to 45.893, y 46.113 to 46.401 |
| pass 2's result | x 45.811 to 45.893, y 40.713 to 41.001 |

Of pass 2's five unmatched markers, two are this pair. `deck_die.py` was new and not yet committed
when it ran.

## Fixes to the guide

| where the guide was wrong, unclear or silent | fix |
|---|---|
| the example named `noise_report` before the noise run, and `recover --no-route` stopped with status 2 on the missing file | the example leaves it empty, and step 3 says to name it once it exists |
| `python3 -m legrandite.correlate` failed outside the checkout | the guide sets `$LEGRANDITE`, `PATH` and `PYTHONPATH`, and says to run sign-off from its project's root |
| `scripts/deck_die.py` and `scripts/extract_start.py` are not executable, and the deck script's options had changed | both are run with `python3`, and the deck's `--parts` and `--lef` are named |
| said a cell defined twice in a corner was noted in `summary.txt` | the first file wins without a message |
| the result's sign-off configuration was left to `scripts/result_signoff.py`, which writes only under the checkout's `build/` | the guide gives the file to write, with the reason for each change, and `signoff validate` |
| said the default budgets allow at most four rounds | a round is admitted while one as dear as the dearest still fits, and 25 rounds fitted on the reduced block |
| silent on a round rerouting more nets than `round_nets` (11 of 10) | a retry's named nets are counted |
| `port_buffer` said every buffer at a port is kept | a hold buffer between an input port and its input buffer is a candidate |
| advised sorting left rows by `leakage_saved_nw`, which is 0 unless applied | count them by reason and scenario, and note that an instance can have two rows |
| silent on the summary's notes, `not_reached` with no physical stage, and `options.workers` | all three stated, and `workers` has no effect |
| silent on a routed pass doing worse than the Vt-only pass | step 4 says to keep the Vt-only result for comparison |
| silent on the deck and noise failures above | both are in the known issues |

## Not checked

Replay was not run. The noise run on `check`'s nets was not run, because the guard came from
`--guard`. No figure of this record is at full size.
