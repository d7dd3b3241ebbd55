# legrandite-pwr

legrandite recovers standard-cell leakage on an ASAP7 block after detailed routing and extraction. It
swaps cells back to higher-Vt flavours, downsizes drivers and removes buffers that extracted timing no
longer needs, reroutes and re-extracts what it changed, and backs out whatever broke. The result must keep
sign-off timing, legal placement, DRC, wirelength and logic equivalence at least as good as the stock
flow left them, with leakage at least 15% lower.

The tool is the Python package `legrandite`, which drives OpenROAD. `doc/specification.rst` is its
specification and user guide, and `doc/design_review.rst` records the review of its design. The test
blocks are written here as RTL and taken through OpenROAD-flow-scripts to give the tool its starts.
`doc/imgpipe.rst` specifies the first of them, an image pipeline.

## Repository

| folder | holds |
|---|---|
| `legrandite/`, `legrandite/tcl/` | the tool, and the Tcl that its OpenROAD sessions run |
| `bin/legrandite` | the command |
| `doc/` | the tool's specification, the design review and the image pipeline's specification |
| `tests/unit/` | unit tests, written from the specification |
| `tests/cases/imgpipe/` | the image pipeline: RTL, bench, SDCs, flow settings, pass configurations |
| `tests/cases/unit/` | small inputs of the unit tests |
| `tests/faults/` | planted faults: the drawing script, the table and the runner |
| `signoff/` | sign-off configurations of the test blocks |
| `scripts/` | chain helpers: input sync, start extraction, GDS stream, result configuration |
| `runs/` | records of the runs that decided something, with report excerpts |

## Testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the unit tests, the image pipeline's bench on the full and the reduced RTL, the reduced block
from RTL through the flow, the block tests on its start, sign-off on the start and on the tool's
Vt-only result, the four bars, and the planted faults. The one test that runs an ECO route
(`make test-route`, about 20 minutes) is kept out of CI by its time. It needs the tools of this machine (OpenROAD, Yosys,
Verilator, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME`, the sign-off tool) and installs pytest
with pip.

## Full-size runs

Each stage is one make target and keeps its database under `build/`. A stage is redone only when the
content of its inputs changes: `scripts/sync_tree.py` copies the case into the build tree file by
file and removes the flow's results from the first stage that a changed file feeds.

| target | does |
|---|---|
| `make imgpipe-final` | synthesis through routing of the full-size image pipeline |
| `make imgpipe-start` | copies the routed start and extracts its SPEF for every corner |
| `make imgpipe-signoff-start` | judges the start with sign-off in a fresh process |
| `make imgpipe-correlate` | the tool's start figures against the start's sign-off run, within 1 ps |
| `make imgpipe-check` | the tool's own reading of the start, and the nets that its best physical candidates touch |
| `make imgpipe-noise` | three unedited reroutes of those nets: the physical guard and the wirelength limit |
| `make imgpipe-recover` | one pass of the tool on those nets (`ROUTE=0`: the Vt stage alone) |
| `make imgpipe-signoff-result` | streams the result's GDS and judges it with sign-off |
| `make imgpipe-judge` | the four bars, from both sign-off runs |

`build/` can be a link to a folder outside the checkout, so that runs survive a fresh clone.

## Status

Figures name the run that made them; `runs/` holds the records.

| item | state |
|---|---|
| specification, review table | written |
| image pipeline RTL and bench | written; every bench run passes on both sizes |
| reduced image pipeline start | routed and judged; sign-off's timing, crossing and structure checks pass |
| full-size image pipeline start | see known issues |
| tool: check, Vt stage, change list, replay, report | run end to end on the reduced block |
| tool: physical stage | a pass with 80 physical moves routed clean on the reduced block, and a forced route failure fell back to the start's wiring (runs/2026-12-20-imgpipe_mini-physical.md); not judged by sign-off yet |
| reduced block, Vt-only pass judged by sign-off | all four bars pass: typical leakage 12,317.1 -> 5,712.9 nW, -53.6% (runs/2026-12-20-imgpipe_mini.md) |
| planted faults | 8 live rows caught, 2 marked gone (tests/faults/faults.tsv) |

## Known issues

1. The full-size image pipeline synthesises to 55,896 cells (`synth_stat.txt` of the run recorded in
   `runs/2026-12-20-imgpipe-periods.md`), above the planned 48,000. About 12,000 of them are inverters
   that the kit's QN-only flip-flops need.
2. The full-size start has not been routed and judged yet, so the block is not frozen and has no hash
   manifest. Three runs at core 760, 900 and 820 ps ended repair below zero: first from the clock
   skew of the settings registers' own clock gate (fixed in the RTL), then from the 707 ps multiply
   with 93 ps of skew inside the filters' gated tree. From the 820 ps run's global-route report the
   next run is at core 890, pixel 935 and bus 690 ps (`runs/2026-12-20-imgpipe-periods.md`); it was
   started and has to be run again from its last finished stage.
3. The ECO route takes 15 to 28 minutes an attempt on the reduced block, about as long as the stock
   flow's whole detailed route, because the router still makes every pass over the whole die. At full
   size this would exceed the pass's time budget, and it keeps the physical stage out of CI, which
   runs the Vt stage alone.
4. The physical stage has carried one batch through to a written result on the reduced block, but
   only with `noise_radius_um` cut to 0.5 um: at the default 10 um every candidate reaches an
   endpoint within the guard of its scenario's bar and is refused as `near_bar`. Its result has not
   been judged by sign-off, a stage dropped by timing (R2) has not run, and the physical stage
   added only 0.26 points of leakage over the Vt stage alone.
5. CI takes longer than its 20-minute aim: a run of `.ci/run` in a fresh clone took 71 minutes on a
   loaded machine, most of it in the reduced block's detailed routing.
6. A batch of 2,000 Vt swaps takes 17 to 20 s per scenario to apply and re-time, because each swap
   remakes the instance to keep incremental timing exact (swapMaster left endpoints up to 0.42 ps
   off a fresh session).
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
12. Sign-off's `record` check fails: `runs/signoff.csv` has no row yet.
13. A second draw of sign-off's mutants on the full RTL (`--seed 2`) caught 13 of 20 in control logic,
    under the 14 needed; the default draw passes (28 of 30, 16 of 20).
14. The result netlist of a pass with physical moves is written from the flattened ECO database, with
    plain names and new `ECOFILL_` fillers; sign-off's frozen and equiv checks have not judged one yet.
15. `config.py` insists that a configured noise report exists; `cli.py` works around it for `--noise`
    by replacing the reader's file check for that one key.
