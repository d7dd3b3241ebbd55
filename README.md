# legrandite-pwr

legrandite recovers standard-cell leakage on an ASAP7 block after detailed routing and extraction. It
swaps cells back to higher-Vt flavours, downsizes drivers and removes buffers that extracted timing no
longer needs, reroutes and re-extracts what it changed, and backs out whatever broke. The result must keep
sign-off timing, legal placement, DRC, wirelength and logic equivalence at least as good as the stock
flow left them, with leakage at least 15% lower.

The tool is the Python package `legrandite`, which drives OpenROAD. `doc/user_guide.rst` tells a block
owner how to take a block through it, `doc/specification.rst` is its reference, and
`doc/design_review.rst` records the review of its design. The test
blocks are written here as RTL and taken through OpenROAD-flow-scripts to give the tool its starts.
`doc/imgpipe.rst` specifies the first of them, an image pipeline.

## Repository

| folder | holds |
|---|---|
| `legrandite/`, `legrandite/tcl/` | the tool, and the Tcl that its OpenROAD sessions run |
| `bin/legrandite` | the command |
| `doc/` | the user guide, the tool's specification, the design review and the image pipeline's specification |
| `tests/unit/` | unit tests, written from the specification |
| `tests/cases/imgpipe/` | the image pipeline: RTL, bench, SDCs, flow settings, pass configurations |
| `tests/cases/unit/` | small inputs of the unit tests |
| `tests/faults/` | planted faults: the drawing script, the table and the runner |
| `signoff/` | sign-off configurations of the test blocks |
| `scripts/` | chain helpers: input sync, start extraction, clock slack shares, GDS stream, result configuration, whole-die deck, the release chain |
| `runs/` | records of the runs that decided something, with report excerpts |

## Testing

The test command, which CI runs through `.ci/run`, is

    make test

It checks the full-size image pipeline's frozen sources and flow settings against their hash manifest
(`tests/cases/imgpipe/frozen.sha256`, written by `scripts/freeze.py`), and runs the unit tests, the
image pipeline's bench on the full and the reduced RTL, the reduced block from RTL through the flow,
the block tests on its start, sign-off on the start and on the tool's Vt-only result, the four bars,
and the planted faults. Two lanes route. `make test-route` runs a pass whose every round meets a
planted blocked pin and falls back to the start's wiring, and `make test-rounds` runs a pass of three
or more routed rounds with round 2 dropped after extraction, then replays its list round by round on
the start and compares the netlists (about 11 minutes). The bench runs beside the reduced block's
flow, and the block tests, both route lanes, the CI pass and the faults run side by side once the
start is built (`scripts/side_by_side.py`). It needs the tools of this machine (OpenROAD, Yosys,
Verilator, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME`, the sign-off tool) and installs pytest with
pip.

## Full-size runs

Each stage is one make target and keeps its database under `build/`. A stage is redone only when the
content of its inputs changes: `scripts/sync_tree.py` copies the case into the build tree file by
file and removes the flow's results from the first stage that a changed file feeds.

| target | does |
|---|---|
| `make imgpipe-final` | synthesis through routing of the full-size image pipeline |
| `make imgpipe-start` | copies the routed start and extracts its SPEF for every corner |
| `make imgpipe-signoff-start` | judges the start with sign-off in a fresh process (`RECORD=1` writes its figures to `runs/signoff.csv`) |
| `make imgpipe-correlate` | the tool's start figures against the start's sign-off run, within 1 ps |
| `make imgpipe-check` | the tool's own reading of the start, and the nets of the first round |
| `make imgpipe-noise` | three unedited reroutes of those nets: the physical guards of each scenario and check |
| `make imgpipe-recover` | one pass of the tool (`ROUTE=0`: the Vt stage alone; `GUARD_PS=5` gives one physical guard in place of the noise run's; `RESULT=NAME` names the output folder) |
| `make imgpipe-noise-round` | three unedited reroutes of the nets of the pass's largest round, the check of its guards |
| `make imgpipe-noise-pass` | three unedited reroutes of every net that the pass rerouted, the wirelength limit |
| `make imgpipe-signoff-result` | streams the result's GDS and judges it with sign-off |
| `make imgpipe-deck` | the flow's KLayout deck over the whole die of the start and of the result |
| `make imgpipe-judge` | the four bars, from both sign-off runs (`NOISE_REPORT` names the noise run that sets the wirelength limit, `DECK=1` judges the deck on the whole-die runs) |
| `make imgpipe-release` | the release chain from an empty build tree: every target above in order, with a Vt-only pass beside the routed one, the guard's check and at most one rerun, and a record in `build/imgpipe/release/release.json` (`scripts/release.py`) |

`NOFLOW=1` takes the start as it stands, and `ALONE=1` runs a target without the targets before it.
`build/` can be a link to a folder outside the checkout, so that runs survive a fresh clone.

## Release 1.0

The package says 1.0. `make imgpipe-release` is the release chain, and it has not yet been run from a
clean checkout, so release 1.0 is not made. Every figure below comes from the runs named with it, made
step by step on this machine (with a swap file of 16 GB added by hand, which the release run must do
without).

| requirement | state |
|---|---|
| start with clocks near their limit | met: each clock's worst slow-corner setup slack is 5% to 10% of its period in the mode in which it clocks the most logic (run 2026-12-21-imgpipe-start-rebuilt) |
| every sign-off check of the start passes | not met: clocks fails on port skew (known issues) |
| leakage at least 15% lower, by sign-off | PASS2_LEAKAGE |
| setup, hold, slew and capacitance no worse | PASS2_TIMING |
| placement legal, no new DRC marker, wirelength within noise | PASS2_LAYOUT |
| logic proved equal | PASS2_LOGIC |
| tool time under 30 minutes a pass, reroutes aside | met: 20.5 minutes (run 2026-12-21-imgpipe-pass-rounds) |
| release chain from a clean checkout | not run |

## Status

Figures name the run that made them; `runs/` holds the records.

| item | state |
|---|---|
| specification, user guide, review table | written; the guide was tried on the reduced block from a fresh folder (run 2026-12-21-user-guide-trial) |
| image pipeline RTL and bench | written; every bench run passes on both sizes |
| reduced image pipeline start | routed and judged: all 26 sign-off checks that apply pass (`signoff run signoff/imgpipe_mini.toml --record` of 2026-12-21, figures in `runs/signoff.csv`) |
| full-size image pipeline start | rebuilt at core 975, pixel 990 and bus 725 ps and frozen: core 7.2%, core on `pixel_clk` 8.6% and bus 9.2% of their periods, 25 sign-off checks pass and clocks fails on port skew, 58.8 ps against 48.75 (run 2026-12-21-imgpipe-start-rebuilt). The 975 ps start of run 2026-12-21-imgpipe-start-975 is superseded |
| tool: check, Vt stage, change list, replay, report | run end to end on both sizes; start figures equal sign-off's within 0.0005 ps on the 975 ps start (run 2026-12-21-imgpipe-pass-975) |
| tool: physical stage in routed rounds | full size: two rounds of 22 moves each from two strips, each routed in 222 to 290 s and verified after extraction, then the tool-time budget ended the stage (run 2026-12-21-imgpipe-pass-rounds); reduced block: 25 rounds, and a dropped round and a replay round by round in `make test-rounds` |
| tool: guards by scenario and check | the noise run on the first round's 50 nets measured 14.5 ps of setup loss at TT but 2.8 ps of hold loss at FF; one guard for all refused all 7,973 physical candidates (run 2026-12-21-imgpipe-pass-rounds) |
| tool: bad input | a database that OpenROAD cannot load stops every command with status 2 and the file's name before any edit (`tests/unit/test_bad_input.py`) |
| DRC over the whole die | DECK_STATE |
| reduced block, Vt-only pass judged by sign-off | all four bars pass, -51.7% typical leakage by sign-off (run 2026-12-21-user-guide-trial; the same figure in CI from a fresh clone at commit 6379fcf) |
| full-size pass judged by sign-off | PASS2_STATUS |
| planted faults | 8 live rows caught, 2 marked gone (tests/faults/faults.tsv) |

## Known issues

1. The full-size image pipeline synthesises to 55,182 cells and places 61,127 after the tree and
   repair (run 2026-12-21-imgpipe-start-975), above the planned 48,000. 6,662 are inverters, many of
   them for the kit's QN-only flip-flops, and 8,116 are buffers, of which 4,545 are hold buffers
   (4,160 after the tree, 385 at global route), counted in the start's netlist.
2. The full-size start fails sign-off's clocks check: `out_sof`, `out_valid` and three settings
   registers near the output ports hang on a long leaf wire of the core clock's tree, with 84.7 ps of
   clock slew at TT (at most 60) and 73 ps of port skew at SS (at most 48.75). A buffer near them, fed
   from the tree's root net, has not been tried, because it changes the clock tree stage of a frozen
   block. The bus clock's worst setup slack is 86.0 ps, 11.5% of its 750 ps period, above the 10% that
   the core clock's 62.9 ps (6.5%) keeps to (run 2026-12-21-imgpipe-start-975). Four earlier runs
   missed the window (760, 820, 890 and 900 ps, run 2026-12-21-imgpipe-start).
3. At full size an ECO route with its check and retry takes 7 to 25 minutes: 4 removed buffers took
   170 s of routing and 211 s of route checks in one window of 6% of the die (run
   2026-12-21-imgpipe-pass-975), 13 took 629 s and 430 s (run 2026-12-21-imgpipe-pass), each check
   running the router's checker over the whole die, and 200 nets took 15 minutes for the first route
   alone, because the changed nets' windows still cover 40% to 63% of the die. The
   full-size pass is therefore held to 50 rerouted nets (`rerouted_nets` in its configuration). CI
   runs the Vt stage alone on the reduced block; the physical stage runs there only in
   `make test-route`.
4. At the default `noise_radius_um` of 10 um nearly every physical candidate of the reduced block
   reaches an endpoint within the guard of its bar and is refused as `near_bar`. With 0.5 um, the
   physical stage of the reduced block was dropped after extraction because an endpoint outside the
   reach lost 0.02 ps to a neighbour's reroute (run 2026-12-21-eco-window). On the reduced block the
   physical stage has added at most 0.26 points of leakage over the Vt stage alone.
5. CI's time depends on what else the machine runs. A fresh clone's `.ci/run` with an empty HOME at
   commit 628c709 took 15.4 minutes (926 s) on a 15-core machine, with the full-size flow's placement and
   clock tree running beside it: the reduced block's flow took 9.2 minutes with the bench (2.0) beside
   it, and then the block tests, the ECO route test, the CI pass with its sign-off runs and the faults
   took 6.1 minutes side by side. At commit 6379fcf it took 15.2 minutes (912 s) beside a full-size
   pass, at commit c3872c6 17.5 minutes (1,049 s) beside another, and at commit f827896 14.2 minutes
   (854 s) with nothing beside it. An earlier fresh clone took 29 minutes beside the full-size detailed
   routing, over the 20-minute aim. `make -j` is not used: under it the flow's own Makefile stops with
   "No rule to make target 2_1_floorplan.sdc".
6. The Vt stage's time depends on how often it backs out and on the load beside it. On the 975 ps
   start it took 455 s (7.6 minutes, budget 10) and the pass 13.5 minutes of the tool's own time,
   reroutes aside (budget 30), in pass 3, and 8.8 and 15.7 minutes in pass 5 with a CI run beside it,
   where the first pass, which backed out far more, took 10.3 and 17.1 minutes (run
   2026-12-21-imgpipe-pass-975). On the 890 ps start, whose worst slack was negative, the Vt stage
   took 41 minutes (run 2026-12-21-imgpipe-pass). Each back-out round re-times every scenario, and a true-up
   remakes every cell swapped in place, because swapMaster left endpoints up to 0.42 ps off a fresh
   session.
7. Some Vt groups hold two drive strengths, because the kit's LEF for them is identical apart from the
   name (CKINVDCx5p33 and x8, the ICGx*DC cells, INVxp33 and INVxp67). A swap inside such a group is
   legal, but replay's rule of "the target's flavour at the present size" cannot tell sizes apart
   there. The xp and ICG cells are dont_use and the CKINVDC cells are clock-tree cells, so no pass
   touches them today.
8. `bus_wdata[15:11]` are never read and `bus_rdata[15:11]` are constant 0, because the widest register
   has 11 bits. Both are listed under `[[allow]]` in the limits. `STATUS` reads 1 only while
   `bus_ready` is low, so software sees an APPLY only as a held-off access.
9. The stock flow's power recovery calls `report_power` without a scene, which stops a run with two
   corners. The flow wraps `report_power` to report the slow corner (`flow/pre_grt.tcl`).
10. `pixel.sdc` names the clock-select gate as synthesis names it (`*core_clock/_4_/Y`), which another
    Yosys version could change.
11. Sign-off's power check gives leakage at the typical corner only. The judge prints slow- and
    fast-corner leakage from Liberty's state average, for information.
12. A second draw of sign-off's mutants on the full RTL (`--seed 2`) caught 13 of 20 in control logic,
    under the 14 needed; the default draw passes (28 of 30, 16 of 20).
13. The result netlist of a pass with physical moves is written from the flattened ECO database, with
    plain names and new `ECOFILL_` fillers. Sign-off's equiv and frozen checks passed on the full-size
    result with 13 buffer removals (run 2026-12-21-imgpipe-pass).
14. `config.py` insists that every configured file exists; `cli.py` works around it for `--noise` and
    `--nets` by replacing the reader's file check for those keys.
15. On the superseded 890 ps start the tool counted no capacitance miss at TT where sign-off counted
    one (`bus_reset_bus/_3_/Y`, 46.48 fF against 46.08). A plain OpenSTA session on the same files
    reported no miss either, so the difference lies in how sign-off's session judges the limit, which
    was not found. The 975 ps start has no capacitance miss, and every count agrees there.
16. Sign-off's drc check runs the deck on 45 of the full-size die's 224 windows.
17. A command on a database that the timer cannot load (an empty one, say) stops with status 1 and the
    timer's message (`ORD-0054`), not with status 2 and the file's name.
18. The flow merges the GDS again on every call, with a new date inside, so the start's make target
    copies the GDS only with a changed database.
19. The first three passes on the 975 ps start took their physical guard, 5.0 ps, from the command
    line (`--guard`). The noise run on `legrandite check`'s 50 nets, run afterwards, measured 6.950 ps,
    and the fourth pass, with that guard, gave exactly the third's netlist. The noise run on the
    passes' own 12 rerouted nets measured 4.581 ps (run 2026-12-21-imgpipe-pass-975). The pass on the 890 ps
    start used 2.0 ps against a measured 3.184 ps and was not run again.
20. The 890 ps result failed sign-off's grid check, because the 26 fillers that the ECO put in freed
    sites had their supply pins open. The tool now ties them, and grid passes on the 975 ps result
    (run 2026-12-21-imgpipe-pass-975).
21. When the start's worst setup slack is negative, the floor of every endpoint at or above it is
    below zero, and a pass may add setup misses while WNS and TNS improve: the full-size pass took
    func/SS from 4 to 12 misses with WNS -6.28 -> -3.13 ps and TNS -10.93 -> -9.04 ps. The bars do
    not count setup misses.
22. The reduced start's worst slow-corner setup slack is 5.3 ps at func/SS (run
    2026-12-21-imgpipe_mini-route), below the 5% to 10% of the 440 ps core period (22 to 44 ps) that
    a start must have. Earlier starts had 2.4 and 3.8 ps. Sign-off's slack check, which asks for no
    negative slack, passes.
23. An edited session keeps the I/O reference registers that sign-off's SDC helper chose when the
    start's SDC was read, and a fresh load of the edited layout can choose others, which moves every
    port path of that clock a little (0.0906 ps on ten output ports of the reduced block after 300
    swaps). `test_true_up.py::test_true_up_gives_the_timing_of_a_fresh_session` fails on it and
    stays in as an expected failure. It is not strict: on the reduced start rebuilt on a 15-core
    machine its 300 swaps left 0.0001 ps, and the test passed. The pass therefore takes its
    verdict and end figures from fresh workers on `result.odb`, and notes the largest difference,
    but its guards during the stages still use the start's choice.
24. A route check takes up to 15 GB at full size (run 2026-12-21-imgpipe-pass-975). Three noise
    reroutes side by side on the 50 nets of `legrandite check` ran six router sessions of 7 to 8.7 GB
    and filled the machine's 47 GB and 17 GB of swap, and that run was lost to a machine stop, so the
    image pipeline's configuration sets `noise_parallel = 2`. Swap files of 16 and 24 GB were added
    by hand on that machine. The timing workers start only after the reroutes.
25. A pass with its reroute on the reduced block made no physical move (`make imgpipe_mini-judge
    ROUTE=1` with `rerouted_nets = 20`, run on 2026-12-21 with no record of its own in `runs/`): 649 of its 732 physical candidates touch a net
    outside the noise run's 20 nets, and all 24 inside reach an endpoint within the guard of its bar
    (`near_bar`), because the start's worst setup slack is a few picoseconds and the repair leaves many
    endpoints near it. CI therefore covers the physical stage with the block test that plants a failed
    route (a physical guard of 1.5 ps and a reach of 0.5 um), and its own pass runs the Vt stage
    alone.
26. The Vt stage can still back out swaps that it cannot charge to a cause. When no swap of a batch lies
    on a failing endpoint's path, on its launch or capture clock path, on a net of a cell of it or on
    a net of the driver of one of its side inputs, a round backs out the slower half of the batch.
    The first pass on the 975 ps start did so for 6,018 of its 8,791 back-outs, because the blame read
    neither the capture clock path (six flip-flops swapped on the worst endpoint's capture leaf net
    took 1.58 ps from it) nor side inputs. With both read, the third pass kept 6,246 swaps and one
    halving of 937 remained. It was traced to a buffer two cells off the path, whose slower output
    slew reached the path through a side input (0.31 ps). With the drivers of side inputs read as
    well, the fifth pass halved no batch and kept 7,156 swaps (run 2026-12-21-imgpipe-pass-975). A
    cause further from the path, such as a slew that travels three cells, would still end in a
    halving.
27. Downsizing made no move at full size. Of the downsizes that touch only the net set's 50 nets, 18
    reach an endpoint within the guard of its bar (`near_bar`) and 12 share a net with another move
    (`shared_net`), and 107 downsizes of cells with a clock pin are refused as `clock_pin` (run
    2026-12-21-imgpipe-pass-975, pass 5). The physical stage saved 326.8 nW with 4 buffer removals.
