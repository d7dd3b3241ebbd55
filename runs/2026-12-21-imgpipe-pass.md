# Image pipeline at full size: the first whole pass

One pass of the tool, both stages, on the full-size start at core 890 ps recorded in
`2026-12-21-imgpipe-start.md`, with the tool at commit b08fc72. The configuration was
`tests/cases/imgpipe/pass/imgpipe.toml` (`rerouted_nets = 50`) with a provisional physical guard of
2.0 ps given as `noise_ps`, because the noise run and the pass would not have fit one after the other
in the session. The noise run ran beside the pass on the same 50 nets (`build/imgpipe/check/physical_nets.txt`, written by
`legrandite check`). The result was judged by sign-off in a fresh
process with the checks that the bars read (`--only` with CI's list; bench, coverage, mutants, gatesim,
rtl and ir were not run on the result), and compared with the start's run by `legrandite.judge`.

## Start figures against sign-off

`make imgpipe-correlate` (`legrandite.correlate`, 6 workers, 2.2 min) read every scenario's setup
and hold WNS and TNS within 0.0005 ps of sign-off's start run, and every setup, hold, slew and fanout
count exactly. One count differs: sign-off counts one capacitance miss at TT (`bus_reset_bus/_3_/Y`,
46.48 fF against 46.08 fF) and the tool none. A plain OpenSTA session on the same files gives the
same 46.48 fF and reports no miss either, so the difference lies in sign-off's session; it stays in
the known issues.

## Physical stage

Of 11,872 physical candidates, 59 touch only the 50 nets of the noise run. Selection kept 13 moves
and backed 7 out against the physical floors (4,321 endpoints within reach). The first ECO route,
cropped to 3 windows (18% of the die) with every other net as special wiring, routed the 13 nets with
no router violation in 199 s, but the check found 5 corner-spacing markers beside held nets. The retry
rerouted the 8 named nets with their neighbours FIXED, in 430 s, and the check was clean:

```
[physical] route check clean: no new marker, no open, 64312 held nets unchanged, 905 of them clock or dont_touch (429.6 s)
extraction: physical stage stands: 13 moves, wirelength 243582.9 -> 243560.2 um
```

Each route check takes about 3.5 minutes at this size, because the router's checker runs over the
whole die at three tile sizes.

## Noise

`legrandite noise` rerouted the same 50 nets unedited three times (router seeds 1 to 3):

| run | wirelength change (um) | worst setup loss (ps) | worst hold loss (ps) | routes | time (s) |
|---|---|---|---|---|---|
| 1 | +2.340 | 2.635 | 1.648 | 2 | see noise.txt |
| 2 | +5.916 | 3.184 | 1.310 | 2 | |
| 3 | +4.803 | 3.184 | 1.310 | 2 | 1,663 |

Every run needed its retry: the first route, with all held nets as special wiring, left corner-spacing
markers (9 in run 1), and the retry with FIXED neighbours was clean. The report gives a guard of
3.184 ps and a wirelength limit of +5.916 um; the whole noise command took 5,298 s.

The largest slack loss, 3.184 ps, is larger than the provisional guard of 2.0 ps that the pass used.
By the specification's procedure the pass has to be run again with this report; that did not fit the
session. The verification after extraction holds every endpoint to its Vt floor whatever the guard,
so the guard only decides which moves selection dares, and the bars below are still judged in full.
Over 35,000 endpoint slacks changed by more than 0.001 ps in each run: the whole design is extracted
again after a reroute, and coupling to the rerouted nets reaches far.

## Vt stage and the whole pass

The Vt stage kept 12,281 swaps and backed 3,807 out, in 9 batches of up to 2,000, against the 1 ps guard on the
extracted parasitics of the physical stage's wiring. From `build/imgpipe/result/summary.txt` (the
tool's leakage is Liberty's state average, for information; sign-off's figure is below):

| move | applied | typical leakage saved (nW) |
|---|---|---|
| Vt swap | 12,281 | 137,014.6 |
| buffer removal | 13 | 1,062.0 |
| downsize | 0 | 0 |
| all, at TT | | 209,402.6 -> 71,326.0 (-65.94%) |

| scenario | setup WNS (ps) | setup TNS (ps) | setup misses | hold WNS (ps) | slew misses | capacitance misses |
|---|---|---|---|---|---|---|
| func/SS | -6.28 -> -3.13 | -10.93 -> -9.04 | 4 -> 12 | 22.98 -> 26.72 | 629 -> 595 | 0 -> 0 |
| func/TT | 141.66 -> 142.80 | 0 -> 0 | 0 -> 0 | 15.44 -> 17.12 | 147 -> 142 | 0 -> 0 |
| func/FF | 222.95 -> 224.05 | 0 -> 0 | 0 -> 0 | 0.89 -> 0.89 | 84 -> 51 | 3 -> 2 |
| pixel/SS | -0.42 -> 1.11 | -0.42 -> 0 | 1 -> 0 | 22.98 -> 26.72 | 629 -> 595 | 0 -> 0 |

The start's worst setup slack is negative, so the floors of endpoints at or above the bar are the
bar plus the guard, below zero. The pass kept WNS and TNS better than at the start, as the bars ask,
but 8 more endpoints of func/SS end below zero. The bars do not count setup misses; a start inside the
slack window would not allow this.

| step | time (s) |
|---|---|
| load (6 workers) | 161 |
| start timing | 3 |
| classification | 47 |
| physical selection | 230 |
| ECO route: patch 21, route 629, splice 50, check 430 | 1,131 |
| extraction and re-timing | 120 |
| Vt stage | 2,447 |
| write | 15 |
| total | 4,154 |

The tool's own time, reroutes aside, was 3,023 s (50 min), above the 30 minutes of the budget, most
of it in the Vt stage's back-out rounds, each of which re-times every scenario (about 25 s). Peak
memory was 3.4 GB for the tool and 8.1 GB for its six workers together. The report left out the rows
of the 11,813 physical candidates outside the net set; that is fixed since.

## Sign-off of the result

`signoff run build/imgpipe/result/imgpipe-result.toml --only ...` (12 min; the configuration is
written by `scripts/result_signoff.py`, with the start's netlist as `files.synth` and the start's
database under `[frozen]`) passed design, placement, macros, structure, equiv, crossings, parasitics,
corners, frozen, lvs, power, constrained, exceptions, sdc, drc and routing. It failed slack,
electrical and clocks, as the start did, and grid: the 26 fillers that the ECO placed in the freed
sites of removed buffers had their supply pins open (52 pins). The tool ties them now; that fix was
checked on this result's database, not with a new pass. The drc check ran its deck on 45 of the
die's 224 windows, as on the start.

`python3 -m legrandite.judge build/signoff/imgpipe-start build/signoff/imgpipe-result --config
tests/cases/imgpipe/pass/imgpipe.toml --changes build/imgpipe/result/changes.tcl --noise
build/imgpipe/noise/noise.txt`:

```
leakage            pass  at TT: 152565.2 -> 53868.5 nW, -64.7% (needs -15% or less, macros by the configuration's library); by Liberty's state average, for information: SS 1372051.3 -> 536813.5 nW,...
timing/setup       pass  WNS/TNS ps: func/FF 223.0/0.0 -> 224.1/0.0, func/SS -6.3/-10.9 -> -3.1/-9.0, func/TT 141.7/0.0 -> 142.8/0.0, pixel/FF 223.0/0.0 -> 224.1/0.0, pixel/SS -0.4/-0.4 -> 1.1/0.0,...
timing/hold        pass  endpoints that miss: func/FF 0 -> 0, func/SS 0 -> 0, func/TT 0 -> 0, pixel/FF 0 -> 0, pixel/SS 0 -> 0, pixel/TT 0 -> 0
timing/slew_cap    pass  pins over: slew func/FF 84 -> 51, capacitance func/FF 3 -> 2, slew func/SS 629 -> 595, capacitance func/SS 0 -> 0, slew func/TT 147 -> 142, capacitance func/TT 1 -> 1, slew...
layout/placement   pass  result's placement check pass
layout/routing     pass  markers 0 -> 0, 0 without a match at the start (router_violations 0 -> 0)
layout/deck        pass  markers 13323 -> 13322, 0 without a match at the start (drc_violations 0 -> 0, drc_stock_markers 13323 -> 13322); lvs pass
layout/wirelength  pass  243582.9 -> 243560.2 um, growth -22.6 um (at most 5.9, noise +5.9)
logic              pass  equiv and frozen pass; cells_added 0 (= 0), cells_moved 0 (= 0), cells_removed 13 (= 13), cells_resized 12281 (= 12281), nets_rerouted 30 (<= 30)
verdict PASS: leakage pass, timing pass, layout pass, logic pass
```

All four bars pass on this result: standard-cell leakage at TT falls from 152,565.2 to 53,868.5 nW
(-64.7%, sign-off's figure). The pass has to be run again with the measured guard of 3.184 ps, on a
start that meets the slack window, before the result can stand for a release.
