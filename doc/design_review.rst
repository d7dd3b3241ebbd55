Design review
=============

The plan of the tool was reviewed before any design work. Reviewers who had no part in the plan were
given only the requirements and the plan. They worked concrete cases through it step by step,
recomputed its budgets and reported only the faults that they could show, each with its failing case.
The plan was then fixed, and no fix eases a requirement. The column "covered by" names the unit test in
``tests/unit/`` or the run recorded in ``runs/`` that must cover each row, and the status says how far
it has run.
Work that later changes the architecture is reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 5

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Vt groups built from function, pins and outline put BUFx2 with HB2xp67 and INVx1 with INVxp33.
       A swap from BUFx2_ASAP7_75t_SL to HB2xp67_ASAP7_75t_R moves the start of pin Y from
       x = 0.145 um to 0.202 um, and with no reroute the via lands on no metal. The kit's Liberty
       marks nothing dont_use, and the platform's ban on xp cells is not seen.
     - serious
     - A Vt group is masters whose LEF macros are identical apart from implant layers. Any other
       change of master is a downsize with a reroute. dont_use comes from the configuration (for ASAP7,
       the platform's ``DONT_USE_CELLS``).
     - ``test_library.py`` on the kit's LEFs: the two pairs never share a group. Image pipeline pass
       with sign-off routing and lvs clean.
     - unit test passes; reduced block's Vt-only result passes drc and lvs (run 2026-12-20-imgpipe_mini);
       the full-size result with 7,156 swaps passes routing, drc and lvs (run 2026-12-21-imgpipe-pass-975)
   * - R2
     - The Vt-only fallback kept swaps chosen on post-physical timing. An endpoint gains 15 ps from a
       removed buffer, swaps spend 22 ps of it, the physical stage is dropped, and the endpoint ends
       7 ps below the start WNS.
     - serious
     - Two stages. The physical stage ends on extracted, verified wiring, and every Vt swap is chosen
       afterwards on the wiring that is written. A dropped stage returns the workers to the start's
       SPEF first.
     - ``test_recover.py`` on the reduced block: a forced physical failure, and the written result
       meets the setup floors.
     - ``test_recover.py`` covers a dropped physical stage by route; a stage dropped by timing ran on the
       reduced block and wrote the Vt-only result (run 2026-12-21-eco-window)
   * - R3
     - Floors of min(start slack, WNS + g) leave no room for noise near the bar. An endpoint at WNS +
       2 ps beside a rerouted net comes back 5 ps worse with no move on its path, so nothing can be
       backed out. Hold at +3 ps with g = 7 ps fails the same way.
     - serious
     - For every endpoint that a touched net reaches, the physical floor is min(start slack, bar) +
       g, and a clock net reaches all its sinks. Moves that reach an endpoint below that floor are
       not made. Failures on unchanged paths are charged to the nearest moves.
     - ``test_select.py`` on the reduced block: an endpoint planted near the bar beside a candidate,
       whose move is refused as ``near_bar``.
     - passes on the reduced block
   * - R4
     - A detailed route that ends with markers or stops (DRT-1231 on untouched nets) went unseen,
       timing passed and a dirty layout was written. Outputs came only at the end, and a stopped pass
       lost everything.
     - serious
     - A route check follows each route: router checker, open check and held-net comparison. One
       retry with the named nets destroyed, then the stage is dropped. The database is written before
       extraction, and a change list and database as each stage ends.
     - ``test_recover.py::test_failed_route_falls_back``: a walled-in pin fails the route, and the
       retry, the fallback and the record are checked.
     - passes on the reduced block in CI (``make test-route``). At full size every first route left a
       corner-spacing marker beside a held net and every retry was clean (runs 2026-12-21-imgpipe-pass
       and 2026-12-21-imgpipe-pass-975)
   * - R5
     - The ECO route rewires dont_touch nets and clock trunks, because the router moves neighbours
       whatever their wire type or dont_touch, and the pass never compared them.
     - serious
     - Changed nets are routed in a scratch session from the DEF with every other net held as special
       wiring, then spliced in. A held net whose wiring differs from the start is a failed route.
     - Image pipeline pass: the held-net comparison and the frozen figure ``nets_rerouted``.
     - held nets unchanged on both sizes; full size: 61,139 held nets, 918 of them clock or dont_touch,
       and sign-off's frozen check passes with 11 nets rerouted (run 2026-12-21-imgpipe-pass-975)
   * - R6
     - A macro whose only Liberty was named in the typical corner passed validation. The slow and
       fast workers timed the SRAMs as black boxes, hold buffers at their inputs were removed on
       typical hold, and sign-off found fast-corner hold violations.
     - serious
     - Validation fails unless every master has a view in every corner and every scenario of a mode
       times the same endpoints.
     - ``test_check.py``: a macro missing from one corner exits 2 with the design untouched.
     - passes
   * - R7
     - Replay applied a line whatever the present master was: an LVT target on a cell that is now RVT
       (ten times the leakage), or a NAND2x2 target on a cell that is now NAND2x1, an upsize that
       overlaps its neighbour.
     - serious
     - A line applies only where the present master is the recorded ``-from`` master. A Vt twin takes
       only the target's flavour at its present size, where that leaks less. Other lines are
       reported with their reason.
     - ``test_replay.py``: a list applied twice (all ``already_applied``), on a netlist with changed
       masters (no upsize, reasons listed), and on its own start (exactly the pass's netlist).
     - passes on the reduced block
   * - R8
     - The chain of the second release (two flows, two passes and their sign-off runs) took 5.5 to 7
       hours in series and would not fit in 6.
     - serious
     - The chain extracts the start's SPEF itself, so the pass does not wait for the start's sign-off
       run. The variant's flow runs beside the first, and the entropy coder's chain in a session of
       its own. The critical paths are about 4 and 5 hours.
     - Release runs, with the time of each stage.
     - release 1 run in 3.44 hours with the start's sign-off beside the tool's check (run
       2026-12-22-imgpipe-release); release 2 not run
   * - R9
     - A back-out moved a load from a removed buffer's input net back to its output net, so the swap
       line recorded against the input net no longer replayed on its own start.
     - moderate
     - A back-out rewrites the preconditions of the later lines that it affects.
     - ``test_replay.py``: replay on its own start, as in R7.
     - passes on the reduced block
   * - R10
     - The pass budget held one verify round, and fresh workers for each verify and for the fallback
       needed twelve beside an ECO route, past 48 GB.
     - moderate
     - Workers stay up and re-read the SPEF, and only one set is alive at a time. The budget holds two
       verify rounds and the Vt stage.
     - Image pipeline pass, with the time of each step and the peak memory.
     - recorded on both sizes; full size in rounds: 22.8 min of the tool's own time against 30, 3.4 GB
       for the tool and 8.0 GB for six workers, a machine peak of 33.4 GB with no swap (run
       2026-12-22-imgpipe-release)
   * - R11
     - The result had no GDS, and sign-off's drc and lvs could not pass.
     - moderate
     - A make stage streams the result's GDS from its DEF with KLayout, in the DEF's folder.
     - Image pipeline sign-off on the result: drc and lvs.
     - drc and lvs pass on the reduced block's Vt-only result and on the full-size result with its
       physical moves (run 2026-12-21-imgpipe-pass-975)
   * - R12
     - Removing hold buffers buys under 1% of leakage (2,500 BUFx2_R at 136 pW is 0.34 uW, against
       over 36 uW of SLVT leakage), and spends reroutes at the macro pins, which have the least room.
     - moderate
     - Buffers are removed for the leakage they save and the setup slack they free for Vt swaps. Hold
       buffers before macro pins go only with hold room at every corner. The report gives the
       leakage saved by each kind of move.
     - Image pipeline pass: the leakage saved by each kind of move.
     - recorded on both sizes; full size: Vt swaps 83,432.3 nW, 8 downsizes 99.1 nW, 36 buffer
       removals (12 of them hold buffers) 33.8 nW (run 2026-12-22-imgpipe-release)
   * - R13
     - At 65% the platform's 10 um halo around 12 SRAMs takes 21,100 um2, more than the whole core,
       and the CI block's 40 um core is shorter than one SRAM.
     - moderate
     - The floorplans are derived in the block specifications, with halos of about 2 um and SRAM
       columns along the core's edges, pins facing the logic. The CI block's utilisation is what its
       SRAMs allow.
     - Start runs of each block: utilisation and a floorplan picture.
     - both starts recorded with their pictures; full size at 63.5% (run 2026-12-21-imgpipe-start-975)
   * - R14
     - Reroute noise measured on one sample of unedited nets does not match the nets that the pass
       reroutes, and a single draw gives no spread.
     - moderate
     - ``legrandite noise`` reroutes the pass's own nets unedited three times, and the wirelength bar
       is judged against it.
     - Image pipeline pass: the noise run beside the pass's wirelength change.
     - full size: three reroutes of the pass's own 12 rerouted nets, guard 4.581 ps and limit +0.408 um,
       against the pass's growth of -20.4 um; three reroutes of the 50 nets of ``legrandite check``,
       guard 6.950 ps, which the fourth pass used (run 2026-12-21-imgpipe-pass-975)
   * - R15
     - A flip-flop with a smaller master in its ladder is downsized. Its CLK pin changes shape, the
       clock net is rerouted, the route check reports a changed clock net and the whole physical stage
       is dropped.
     - serious
     - No physical move is made on a cell with any pin on a clock net, clock sinks included (reason
       ``clock_pin``). Vt swaps of such cells stay allowed, since they change no pin shape.
     - ``test_candidates.py``: the flip-flop is refused a downsize as ``clock_pin`` and stays a Vt
       candidate.
     - passes
   * - R16
     - The Vt stage held each endpoint to min(start slack, bar) + 1 ps. The endpoint that sets the WNS
       lies exactly at the bar, so it fails its floor before any swap, and every batch is backed out.
     - serious
     - In the Vt stage a floor is min(slack on entry, bar + guards), and the verification of the
       physical stage leaves entry slacks that meet the sign-off bars.
     - ``test_timing.py``: an endpoint at the bar does not block a batch that leaves it unchanged, and
       one at bar + 0.5 ps is held to its own slack.
     - passes
   * - R17
     - The DRC comparison counted totals. A pass that clears one start marker and makes a new one
       elsewhere keeps the totals equal and passes with a new violation.
     - serious
     - Start and result markers are matched by rule, layer and place, and any result marker without a
       match fails the layout bar. Totals are kept for information.
     - ``test_judge.py``: two marker lists of equal length, one marker moved, fail the bar.
     - passes
   * - R18
     - The noise run took the spread between its three reroutes. A router that gives the same result
       for the same input makes the three agree, so the guard and the wirelength limit are zero while
       each reroute loses slack and adds wire against the start.
     - serious
     - The router is varied between the reroutes (seed or net order). The guard and the wirelength
       limit are the largest slack loss and the largest wirelength growth against the start.
     - ``test_noise.py`` on three given reroutes. Image pipeline noise run.
     - unit test passes; reduced block noise run recorded (run 2026-12-20-eco-route)

Review of the change to routed rounds
-------------------------------------

The change of the physical stage to routed rounds, the deck over the whole die and the closed start were
reviewed in the same way. The reviewer was given the requirements, the revised plan, this
specification and the record of the full-size pass, and worked cases through the change.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 5

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R19
     - Rounds cannot be paid for as planned. The fixed parts of the full-size pass take about 12 of the
       30 minutes, a round costs about 3.4 minutes of selection, extraction and re-timing, and a route
       of 50 nets spread over 42% of the die took about 18 minutes with its retry. The 7,891 physical
       candidates make about 450 rounds, so the stage never runs out of candidates, and a round that
       selects nothing (only ``near_bar`` moves left) repeats without end.
     - serious
     - The round size (``round_nets``) and the budgets (``reroute_minutes``, ``physical_minutes``) set
       the number of rounds. A round takes its moves from one strip of the die. The stage ends on a
       round that selects nothing or on a spent budget, and untried candidates are ``not_reached``.
     - ``test_rounds.py``: a round that selects nothing ends the stage with one ``empty`` row, a spent
       budget ends it before selection, and a pool of 450 rounds' worth stops on the budget. Full-size
       pass on the rebuilt start: two verified rounds of 22 moves each, ended on the tool-time budget
       with 7,065 candidates ``not_reached``. Release run: rounds, route time per round, tool time by
       step.
     - tests pass; release run 2026-12-22-imgpipe-release: two verified rounds of 22 moves, routed in
       331 s and 246 s, ended on the tool-time budget with 7,065 candidates ``not_reached``, 22.8 min of
       the tool's own time against 30
   * - R20
     - The guard is measured on one round's worth of nets (6.950 ps on 50) but was to be checked by
       rerouting the union of all rounds from the start (150 nets for three rounds). The loss grows with
       the set, so the check fails and the pass is run again and again.
     - serious
     - The check reroutes the nets of the pass's largest round, and a pass is run again at most once.
       The noise run on the union sets the wirelength limit only.
     - Full-size release run: the guard, its check on the largest round and the wirelength limit from
       the union.
     - release run 2026-12-22-imgpipe-release: the largest round's 51 nets lost at most 3.02 ps of hold
       at SS against a guard of 3.69 ps and 0.80 ps of setup, so no rerun; the union of 102 nets set
       the wirelength limit
   * - R21
     - Round 3 removes two buffers, writes its database and fails after its back-out. Only the workers
       return to round 2, so round 4 routes from a DEF without those buffers. ``result.v`` then holds
       two removals with no ``remove_buffer`` line, the logic bar's ``cells_removed`` fails, and a replay
       on the start no longer gives the pass's netlist. A pass stopped in round 3 keeps nothing of
       rounds 1 and 2.
     - serious
     - Every verified round writes its database, DEF, Verilog, SPEFs, change list and rerouted nets
       under ``rounds/N/``. A dropped round restores the workers from the last verified round's SPEFs,
       and the next round routes from that round's database.
     - ``test_rounds_block.py``: on the reduced block, round 2 of a pass of three or more rounds is
       dropped after extraction (``LEGRANDITE_DROP_ROUND``), the next round's change list and netlist
       hold only live lines, and a replay of the list on its own start gives the pass's netlist cell
       for cell.
     - tests pass
   * - R22
     - A list written over three rounds (150 nets) is replayed after a netlist drop as one route of every
       line that still applies, three times the size that the guard was measured on, and one failed
       retry drops every replayed move.
     - moderate
     - Every physical line carries ``-round N``. Replay routes and verifies the recorded rounds one by
       one.
     - ``test_rounds.py``: replay groups physical lines by recorded round. ``test_rounds_block.py``: the
       reduced block's pass runs three or more rounds, and its list replays as one verified round for
       each recorded round with live lines, in the recorded order.
     - tests pass
   * - R23
     - The core is timed against ``core_clk`` at 975 ps in mode ``func`` and against ``pixel_clk`` at
       1015 ps in mode ``pixel``. With 912.1 ps of data path after repair, ``pixel_clk`` keeps 102.9 ps,
       10.1% of its period, outside the window, while the bus clock sits at 11.5%.
     - moderate
     - The block's specification derives the three periods together from the repair margin (core 975,
       pixel 990, bus 700 ps, margin 50 ps), and the periods are written once. The clocks check is closed by a flow
       setting of the tree builder and a step after the tree that takes one delay buffer off the ungated
       register tree. The start is rebuilt, refrozen and recorded before further work.
     - Start run record: each clock's slack share in its mode, every sign-off check passing.
     - Start of the mended RTL with a margin of 50 ps: every sign-off check passes, and the slack
       shares are core 6.6%, core on ``pixel_clk`` 8.0% and bus 9.0% (run
       2026-12-23-imgpipe-start-margin-50), closed
