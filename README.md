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

The package says 1.0. The release chain, `make imgpipe-release`, ran from a fresh clone of commit
dbcea0d with an empty build tree, on a 15-core machine with 47.2 GB of memory and no swap, in 3.44 hours
(run 2026-12-22-imgpipe-release). It rebuilt the start from RTL, and the result meets all four bars. The
start fails one sign-off check, clocks, on port skew, so release 1.0 does not meet every requirement.
Every figure below comes from that run unless another run is named. Since then the image pipeline's
RTL has been mended (resets of one domain, the APPLY handshake, the FIFO's pointer bounds; run
2026-12-22-imgpipe-resets; a bus reset pulse with no `bus_clk` edge inside it, run
2026-12-23-imgpipe-bus-reset), `bus_clk` runs at 700 ps with a setup margin of 50 ps, and the start was
rebuilt from the sources of commit 4f2d4ac (run 2026-12-23-imgpipe-start-margin-50). The release chain has
not been run on that start.

| requirement | state |
|---|---|
| start with clocks near their limit | met on this start: worst slow-corner setup slack 7.21% of the period for `core_clk` in func, 8.62% for the core on `pixel_clk` in pixel, 9.22% for `bus_clk`. Met on the start rebuilt since: 6.56%, 7.97% and 8.99% (run 2026-12-23-imgpipe-start-margin-50) |
| every sign-off check of the start passes | not met on this start: 25 pass, clocks fails on port skew, 58.8 ps against 48.75 ps. Met on the start rebuilt since: 26 pass (run 2026-12-23-imgpipe-start-margin-50) |
| leakage at least 15% lower, by sign-off | met: 105,706.2 -> 47,251.6 nW at TT, -55.3% |
| setup, hold, slew and capacitance no worse | met: WNS and TNS no worse in any of the six scenarios, no hold, slew or capacitance miss before or after |
| placement legal, no new DRC marker, wirelength within noise | met: placement and routing pass, 0 of 59,816 deck markers over the whole die without a match at the start, wirelength -4.9 um against a noise limit of +6.2 um |
| logic proved equal | met: equiv and frozen pass, with exactly the change list's 36 removals and 7,153 resized cells |
| physical stage in routed rounds | made: two rounds of 22 moves, routed in 331 s and 246 s, no back-out after extraction, the guard held on the largest round (no rerun); 7,065 physical candidates `not_reached` when the tool-time budget ended the stage |
| tool time under 30 minutes a pass, reroutes aside | met: 22.8 minutes, with 9.6 minutes of ECO routes and their checks |
| the physical stage against a Vt-only pass | the physical stage adds 241.4 nW at TT by sign-off (47,251.6 against 47,010.2 nW for `ROUTE=0` on the same start, known issue 4) |
| memory | machine peak 33.4 GB with no swap |
| `make test` from a fresh clone near 20 minutes | not met since the RTL mend: 30.5 minutes at commit e9c8e1c and 28.0 minutes at commit 9568140, with nothing heavy beside it (19.8 minutes at commit 121af29 before it; known issue 5) |

## Status

Figures name the run that made them; `runs/` holds the records.

| item | state |
|---|---|
| specification, user guide, review table | written; the guide was tried on the reduced block from a fresh folder (run 2026-12-21-user-guide-trial) |
| image pipeline RTL and bench | written, and mended for resets of one domain, the APPLY handshake and the FIFO's pointer bounds (run 2026-12-22-imgpipe-resets) and for bus reset pulses with no `bus_clk` edge inside them (run 2026-12-23-imgpipe-bus-reset); every bench run passes on both sizes, and the runs written for each mend fail on the RTL before it |
| reduced image pipeline start | rebuilt from the mended RTL, routed and judged: all 26 sign-off checks that apply pass, setup WNS 8.1 ps, hold WNS 8.4 ps (`make imgpipe_mini-signoff-start NOFLOW=1 RECORD=1`, run 2026-12-23-imgpipe-bus-reset, figures in `runs/signoff.csv`) |
| full-size image pipeline start | rebuilt from the mended RTL at core 975, pixel 990 and bus 700 ps with a setup margin of 50 ps, and frozen (sources of commit 4f2d4ac): all 26 sign-off checks that apply pass, port skew 30.5 ps against 48.75, FF hold WNS 9.7 ps; core 6.56%, core on `pixel_clk` 7.97% and bus 8.99% of their periods (run 2026-12-23-imgpipe-start-margin-50, figures in `runs/signoff.csv`). The starts built before it are superseded, and the tool has run only its start reading on this one, equal to sign-off's within 0.0005 ps |
| tool: check, Vt stage, change list, replay, report | run end to end on both sizes; start figures equal sign-off's within 0.0009 ps on the rebuilt start, every endpoint of every scenario compared (run 2026-12-22-imgpipe-release) |
| tool: physical stage in routed rounds | full size: two rounds of 22 moves each from two strips, each routed in 246 to 331 s and verified after extraction, then the tool-time budget ended the stage (run 2026-12-22-imgpipe-release); reduced block: 25 rounds, and a dropped round and a replay round by round in `make test-rounds` |
| tool: guards by scenario and check | the noise run on the first round's 50 nets measured 14.5 ps of setup loss at TT but 2.8 ps of hold loss at FF; one guard for all refused all 7,973 physical candidates (run 2026-12-21-imgpipe-pass-rounds) |
| tool: bad input | a database that OpenROAD cannot load stops every command with status 2 and the file's name before any edit (`tests/unit/test_bad_input.py`) |
| DRC over the whole die | `scripts/deck_die.py` (`make imgpipe-deck`) runs the flow's KLayout deck on every one of sign-off's 224 windows of the full-size die, 11 minutes a layout with 8 windows side by side and 7.3 to 7.7 with 15 (run 2026-12-22-imgpipe-release), and its 45 windows that sign-off also ran match sign-off's marker for marker; the full-size pass's result has 0 markers without a match at the start over the whole die (run 2026-12-21-deck-whole-die). The deck run flat over the whole die at once had not finished after three hours |
| reduced block, Vt-only pass judged by sign-off | all four bars pass, -51.7% typical leakage by sign-off (run 2026-12-21-user-guide-trial; the same figure in CI from a fresh clone at commit 6379fcf) |
| full-size pass judged by sign-off | all four bars pass on the rebuilt start in the release chain: typical leakage -55.3% by sign-off with 7,145 Vt swaps, 36 buffer removals and 8 downsizes in two routed rounds, wirelength -4.9 um against a noise limit of +6.2 um, no deck marker without a match over the whole die, the guard held on the largest round (run 2026-12-22-imgpipe-release, commit dbcea0d). The result fails the start's clocks check by the same port skew, 0.006 ps more. The step-by-step runs of run 2026-12-21-imgpipe-pass-rounds gave the same figures |
| planted faults | 8 live rows caught, 2 marked gone (tests/faults/faults.tsv) |

## Known issues

1. The full-size image pipeline synthesises to 55,445 cells and has 64,320 after the tree and repair
   (run 2026-12-23-imgpipe-start-margin-50), above the planned 48,000. Many of the inverters serve the
   kit's QN-only flip-flops, and 8,072 instances are hold buffers from the repairs with a hold margin
   of 22 ps.
2. The start of release 1.0 fails sign-off's clocks check on port skew: `out_sof` and `out_valid`
   reach their clock 58.8 ps after the mean arrival over every register of the core clock at SS,
   against 48.75 ps (5% of the period), because the tree builder delays the ungated register tree with
   a chain of delay buffers to meet the SRAMs' insertion delay. Three settings of the tree builder and
   a buffer on the `out_data` clock leaves did not close it (runs 2026-12-21-imgpipe-clock-leaf and
   2026-12-22-imgpipe-port-skew-probe). The flow now takes the last delay buffer ahead of `out_sof`'s
   register off the tree (`flow/port_skew.tcl`), and the start rebuilt since passes the clocks check
   with 30.5 ps, led by `out_data[0]` (run 2026-12-23-imgpipe-start-margin-50). The release chain has
   not been run on that start.
3. The physical stage's selection is slow at full size. Each round's greedy selection re-times every
   scenario after every batch, and it took 295 s and 395 s of the two rounds of the release run, so the
   12-minute tool-time budget admitted two rounds, 44 moves in all, and left 7,065 of 7,973 physical
   candidates `not_reached`, holding 16,258.0 nW at TT (run 2026-12-22-imgpipe-release). The ECO routes
   with their checks took 246 and 331 s, 9.6 minutes of the hour that reroutes may take.
4. The physical stage has not paid for itself. On the rebuilt start its 44 moves saved 133 nW of
   Liberty leakage at TT, and the slack that they took cost 21 Vt swaps. By sign-off the routed pass
   ends at 47,251.6 nW and a Vt-only pass (`ROUTE=0`) on the same start at 47,010.2 nW, so the
   physical stage adds 241.4 nW (run 2026-12-22-imgpipe-release). On the reduced block, routed passes saved 51.2% and 50.7% against
   51.7% for the Vt-only pass, by sign-off (run 2026-12-21-user-guide-trial). CI's own pass therefore
   runs the Vt stage alone.
5. CI's time depends on what else the machine runs. A fresh clone's `.ci/run` with an empty HOME at
   commit 0ee30ce took 22.9 minutes (1,371 s), over the 20-minute aim, with two full-size noise runs and
   a whole-die deck run beside it: the reduced block's flow took 13.6 minutes with the bench beside it,
   and then the routed rounds' lane, the longest, 9.0 minutes. At commit 3161743 it took 20.3 minutes
   (1,218 s) with whole-die deck runs beside it: the flow 9.0 minutes and the rounds' lane 11.1. At
   commit 121af29 it took 19.8 minutes (1,188 s): the flow 7.9 minutes and the rounds' lane 11.1. At
   commit 82379af it took 22.2 minutes (1,331 s) with a full-size detailed route and a sign-off run
   beside it. At commit f827896, before the rounds' lane, it took 14.2 minutes with nothing beside it. At commit 9568140, on the mended RTL, it took 28.0 minutes (1,678 s) with nothing heavy beside
   it: the reduced block's flow 13.3 minutes with the bench beside it, and then the rounds' lane 13.4
   minutes with its third round, so `make test` is now 8 minutes over the aim. At commit fc58b83 it took 37.3 minutes (2,235 s)
   with the full-size flow's global route beside it: the reduced flow 18.2 minutes and the rounds'
   lane 17.2. At commit e9c8e1c, with nothing heavy beside it, it took 30.5 minutes (1,832 s): the
   reduced flow 13.6 minutes and the rounds' lane 15.5. `make -j` is not used: under it the flow's
   own Makefile stops with "No rule to make target 2_1_floorplan.sdc".
6. The Vt stage can still back out swaps that it cannot charge to a cause. When no swap of a batch lies
   on a failing endpoint's path, on its launch or capture clock path, on a net of a cell of it or on
   a net of the driver of one of its side inputs, a round backs out the slower half of the batch. On
   the 975 ps start the fifth pass halved no batch (run 2026-12-21-imgpipe-pass-975). A cause further
   from the path, such as a slew that travels three cells, would still end in a halving.
7. Some Vt groups hold two drive strengths, because the kit's LEF for them is identical apart from the
   name (CKINVDCx5p33 and x8, the ICGx*DC cells, INVxp33 and INVxp67). A swap inside such a group is
   legal, but replay's rule of "the target's flavour at the present size" cannot tell sizes apart
   there. The xp and ICG cells are dont_use and the CKINVDC cells are clock-tree cells, so no pass
   touches them today.
8. `bus_wdata[15:11]` are never read, and bits 15:11 of every read response are 0, because the widest
   register has 11 bits. Both are listed under `[[allow]]` in the limits. `STATUS` reads 1 only while
   `bus_ready` is low, so software sees an APPLY only as a held-off access.
9. The stock flow's power recovery calls `report_power` without a scene, which stops a run with two
   corners. The flow wraps `report_power` to report the slow corner (`flow/pre_grt.tcl`).
10. The periods are written once in `sdc/periods.tcl` for the flow, the pass and sign-off's SDCs, but
    the design description (`imgpipe.json`) repeats them for sign-off's clock table and bench runs,
    because JSON cannot read another file. `tests/unit/test_periods.py` fails if the two differ.
    Sign-off's input hashes do not cover `periods.tcl`, so the judge's same-SDC test would not see a
    changed period between the start's and the result's runs.
11. Sign-off's power check gives leakage at the typical corner only. The judge prints slow- and
    fast-corner leakage from Liberty's state average, for information.
12. A second draw of sign-off's mutants on the full RTL (`--seed 2`) caught 13 of 20 in control logic,
    under the 14 needed; the default draw passes.
13. The result netlist of a pass with physical moves is written from the flattened ECO database, with
    plain names and new `ECOFILL_` fillers.
14. On the superseded 890 ps start the tool counted no capacitance miss at TT where sign-off counted
    one (`bus_reset_bus/_3_/Y`, 46.48 fF against 46.08). A plain OpenSTA session on the same files
    reported no miss either, and the cause was not found.
15. The whole-die deck bar counts every marker, also those of rules that sign-off leaves unjudged
    because stock blocks break them too, and those between SRAM pins that sign-off drops (1,258 at
    full size, equal at start and result). Rules that reach further than a window's 0.6 um margin
    (latch-up, `M8.S.8`, `M9.S.8`, `ACTIVE.AUX.3`) see one window only, as in sign-off
    (run 2026-12-21-deck-whole-die).
16. The flow merges the GDS again on every call, with a new date inside, so the start's make target
    copies the GDS only with a changed database.
17. The noise run's guard counts the loss of every endpoint, whatever its room. On the rebuilt start
    the largest setup loss, 14.5 ps at TT, fell on endpoints with over 600 ps of slack, while
    endpoints with under 90 ps of setup slack at SS lost at most 3.1 ps (run
    2026-12-21-imgpipe-pass-rounds). The
    guards by scenario and check keep this from refusing every hold-bound move, but the setup guards
    (8.0 ps at SS, 13.6 at FF and 14.5 at TT) still refuse 701 moves as `near_bar`.
18. When the start's worst setup slack is negative, the floor of every endpoint at or above it is below
    zero, and a pass may add setup misses while WNS and TNS improve. The bars do not count setup
    misses.
19. The reduced start's worst slow-corner setup slack is 8.1 ps at func/SS (run
    2026-12-23-imgpipe-bus-reset), below the 5% to 10% of the
    440 ps core period that a start must have. Sign-off's slack check, which asks for no negative
    slack, passes.
20. An edited session keeps the I/O reference registers that sign-off's SDC helper chose when the
    start's SDC was read, and a fresh load of the edited layout can choose others, which moves every
    port path of that clock a little (0.92 ps on `out_data[0]` at func/FF in the full-size pass of run
    2026-12-21-imgpipe-pass-rounds). `test_true_up.py::test_true_up_gives_the_timing_of_a_fresh_session`
    expects this failure at its last comparison only, and only when the reference registers moved, so
    any other fault of the true-up fails it. A remake skipped inside the workers is not caught by it,
    because in-place and remade cells time within 0.0001 ps of each other on the reduced start. The pass takes its verdict and end
    figures from fresh workers on `result.odb` and notes the largest difference, but its guards during
    the stages use the start's choice.
21. A route check takes up to 15 GB at full size, and two noise reroutes run side by side
    (`noise_parallel = 2`). The release chain ran with no swap and peaked at 33.4 GB of the machine's
    47.2 GB (run 2026-12-22-imgpipe-release), because `scripts/release.py` lets the heavy steps meet only
    in pairs. The runs of 2026-12-21 had a 16 GB swap file, added by hand and since removed.
22. A downsized cell beside a new `ECOFILL_` filler can add markers of rules that the kit's own cells
    break everywhere (`M1.S.2`, `V1.S.4`). Sign-off does not judge those rules, but the whole-die deck
    bar counts every marker, and a routed pass on the reduced block failed it on three such markers
    (run 2026-12-21-user-guide-trial).
23. `legrandite noise` stops with status 1 and writes no report when an unedited reroute fails its
    route check twice, and the wirelength bar then cannot be judged. This happened on the union of 217
    nets of a routed pass on the reduced block, on a corner-spacing marker between two of the rerouted
    nets (run 2026-12-21-user-guide-trial).
24. Routing takes hold slack that the flow's repair met on global-route wires: with a margin of 10 ps
    three starts ended at 0.5, 0.8 and -1.2 ps at FF, and with 15 ps one ended at -0.6 ps on an SRAM's
    data pin (run 2026-12-22-imgpipe-start-mended-725). The full-size flow now repairs hold to 22 ps.
    Its starts ended at 12.4 ps (run 2026-12-22-imgpipe-start-mended) and 9.7 ps (run
    2026-12-23-imgpipe-start-margin-50). In the first of them the margin cost 2,257 more hold buffers
    than 15 ps did.
25. The FIFO and the APPLY handshake are reset only while both of their domains' resets are asserted,
    which each side takes from an OR of the two raw resets. A release of one reset within a gate delay
    of the assertion of the other can make a glitch that resets one side and not the other. The
    specification asks for all three resets together after power-up, and the bench does not cover the
    case.
26. The bench's check that the FIFO's read side changes only at core clock edges
    (`bench/imgpipe_fifo_check.sv`) reaches inside the RTL, so `bench/run.sh` binds it into its RTL builds
    only. Sign-off's own bench, gate-level and mutant runs do not include it.
27. Two route tests of `make test` depend on how fast the reduced start routes and selects. The routed
    rounds' lane (`test_rounds_block.py`) needs three rounds within its reroute budget. On the reduced
    start of the mended RTL its first two routes took 66.5 and 166.8 s, so the budget of 6 minutes
    ended the stage after two rounds and two of the lane's three tests failed, alone on the machine as
    well as beside full-size runs (`.ci/run` at commits 9fcf20b and 8d4813f). The budget is now
    8 minutes. `test_recover.py::test_failed_route_falls_back` plants its blocked pin on the first
    downsized cell of the first round, and in a `.ci/run` at commit 513e99b beside full-size runs the
    first round selected no downsize, so no pin was planted and the test failed. Alone on the machine
    it passed on the same start (262 s).
28. `bus_clk`'s setup slack share is met on the start of run 2026-12-23-imgpipe-start-margin-50
    (8.99% of 700 ps). Three periods with a setup margin of 65 ps missed it: 725 ps gave 10.41%, 715 ps
    10.17% and 700 ps 11.26% (runs 2026-12-22-imgpipe-start-mended-725, 2026-12-22-imgpipe-start-mended
    and 2026-12-23-imgpipe-start-bus-700), because detailed routing ends a repaired path 10 to 14 ps
    above the margin, over 10% of any bus period short enough to bring the bus paths under the repair.
    The margin is now 50 ps, and the derivation is in the image pipeline's specification, Clock periods.
29. `runs/imgpipe-placement.png` is the placement of the start of run 2026-12-22-imgpipe-start-mended,
    which has the same floorplan as the start that stands. On this machine's OpenROAD,
    `scripts/placement_picture.tcl` draws the power straps and the macros but no standard cells, so the
    picture was not redrawn (run 2026-12-23-imgpipe-start-margin-50).
