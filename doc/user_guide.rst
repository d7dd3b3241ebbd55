legrandite user guide
=====================

legrandite lowers the standard-cell leakage of an ASAP7 block after detailed routing and extraction. It
reads your routed block with the constraints, libraries and parasitics that sign-off uses, moves cells
that have timing room to a master that leaks less, and writes an edited layout whose sign-off figures
are at least as good as those of your start. It makes three kinds of move:

* A Vt swap gives a cell the same cell in a higher-Vt flavour. The outline and pin shapes are the same,
  so no wire changes.
* A downsize gives a cell a smaller master of the same function. The pins move, so its nets are
  rerouted.
* A buffer removal joins the buffer's two nets. The joined net is rerouted.

A pass makes the physical moves (downsizes and removals) first, in routed rounds that each take their
moves from one strip of the die and are extracted and verified before the next round. It then makes
the Vt swaps on the parasitics of the wiring that is finally written. Every move is kept only if every
mode and corner still meets its floor, and anything that fails after re-extraction is backed out with
a record.

On the full-size image pipeline (61,127 placed cells, 975 ps core clock) one pass cut standard-cell
leakage at the typical corner from 105,548.2 to 45,245.3 nW (-57.1%, sign-off's figure) with 7,156 Vt
swaps and 4 buffer removals, and every sign-off bar held (run 2026-12-21-imgpipe-pass-975, pass 5).
The reference for every rule in this guide is the *legrandite specification*, and sections of it are
named where you may need the detail.

What the tool needs
-------------------

The start is the routed result that you would otherwise sign off, because the gains and bars count from
it.

===================  =====================================================================================
input                what it must be
===================  =====================================================================================
database             the final ``.odb`` (or DEF with its LEFs), placed, routed and filled, with the
                     Verilog netlist written from that same database
constraints          one or more SDC files for each mode, exactly as sign-off reads them, with their
                     derates, case analysis and ``set_dont_touch``
Liberty              for each corner, the files of every Vt flavour that your flow allowed and of every
                     macro
parasitics           one SPEF for each corner, extracted from the start database as sign-off extracts it
dont_use list        the cells that your flow was not allowed to use
extraction settings  the rules file, the via resistance of each cut layer and the routing layers that
                     sign-off uses
===================  =====================================================================================

The constraints must carry on-chip variation as sign-off judges it (5% early and late derates, and 10%
on a macro that has a typical view only). A cell or net that must not change is marked
``set_dont_touch`` in the SDC or in the database, and the tool leaves it alone.

Name in each corner's list the Liberty files that the flow read at that corner, for every flavour in
``ASAP7_USE_VT``, and not the SRAM flavour or the kit's single-corner multi-bit flip-flops. A macro that
has only a typical Liberty file (``fakeram7_256x32``, for example) is named in every corner, and the SDC
derates it there. A macro left out of a corner would be timed as a black box, and the tool stops.

The kit's Liberty marks no cell dont_use, so the configuration must carry the list. For ASAP7 it is the
platform's ``DONT_USE_CELLS`` together with any cells that your flow added to it. A cell missing from the
list can become a target that your flow would never have placed.

Extract the SPEF of the start yourself rather than wait for the start's sign-off run. The extraction
must match sign-off's, or the tool's start figures will not agree with it. You can use the tool's own
extraction, which reads the ``[route]`` section of your configuration:

.. code-block:: sh

   python3 $LEGRANDITE/scripts/extract_start.py pass.toml start/6_final.odb start/

The ASAP7 kit has one set of rules for every corner, so the script extracts once and writes the same
SPEF under each corner's name.

The start should pass sign-off before you begin. A check that fails at the start is kept no worse, but
it stays failed in the result. Its worst slow-corner setup slack should leave some room. On a start
with only a few picoseconds (the reduced image pipeline has 5.3 ps) nearly every physical move is
refused as ``near_bar`` at the default reach, and most of the gain comes from the Vt stage.

Writing the configuration
-------------------------

One TOML file describes a run. Relative paths count from the folder of the file itself, and globs and
environment variables (``$FLOW_HOME``) are expanded. An unknown key stops the tool. This example is
written for a two-mode block with an SRAM and every option at its default. The names of the corners
must be those that sign-off gives its corners (``SS``, ``TT`` and ``FF`` for ASAP7), because the judge
compares the power corner of the sign-off runs with your typical corner by name.

.. code-block:: toml

   [design]
   odb = "start/6_final.odb"
   verilog = "start/6_final.v"

   [[mode]]
   name = "func"
   sdc = ["sdc/func.sdc"]

   [[mode]]
   name = "test"
   sdc = ["sdc/test.sdc"]
   vars = { SCAN_MODE = "1" }

   [[corner]]
   name = "SS"
   role = "slow"
   liberty = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2[12]*.lib*",
              "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"]
   spef = "start/SS.spef"

   [[corner]]
   name = "TT"
   role = "typical"
   liberty = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2[12]*.lib*",
              "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"]
   spef = "start/TT.spef"

   [[corner]]
   name = "FF"
   role = "fast"
   liberty = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_2[12]*.lib*",
              "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"]
   spef = "start/FF.spef"

   [library]
   dont_use = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*"]

   [route]
   rcx_rules = "$FLOW_HOME/platforms/asap7/rcx_patterns.rules"
   via_resistance = { V1 = 17.2, V2 = 17.2, V3 = 17.2, V4 = 11.8, V5 = 11.8, V6 = 8.2, V7 = 8.2, V8 = 6.3 }
   min_layer = "M2"
   max_layer = "M7"
   threads = 12

   [options]
   guard_vt_ps = 1.0
   macro_margin_ps = 5.0
   noise_ps = 0.0
   noise_report = ""
   noise_radius_um = 10.0
   batch_nets = 200
   round_nets = 50
   regions = 8
   reroute_minutes = 60.0
   physical_minutes = 12.0
   hold_buffers = ["hold*"]
   batch_cells = 2000
   physical = true
   workers = 0
   noise_parallel = 3

The Liberty glob takes the five files of each flavour (``AO``, ``INVBUF``, ``OA``, ``SEQ`` and ``SIMPLE``)
that sign-off reads for ASAP7. It leaves out the SRAM flavour, which has no ``VT`` in its name, the
multi-bit ``FAKE`` libraries, and the newer second copy of the RVT ``SIMPLE`` library at FF. If your flow
allowed fewer flavours, list them one by one instead. Where two files of one corner define the same
cell, the first file in the list is used without a message, so check what each glob matches.

``vars`` sets Tcl and environment variables before the mode's SDC is read, for constraints that branch
on a variable. The via resistances are in ohms per cut. For ASAP7 they are the figures of the kit's
``setRC.tcl`` (given there in kilo-ohms), which sign-off applies because the kit's technology LEF has
none. The layers must be those that your flow routed on. ``threads`` is the router's thread count in
each ECO route and noise reroute. Every key of the file is listed in the specification (legrandite
specification, section Configuration).

Choosing the options
~~~~~~~~~~~~~~~~~~~~

Most options can stay at their defaults on a block of about 50,000 cells. ``physical = false`` runs the
Vt stage alone, as ``--no-route`` does. These are the options that you may have to change.

Guards
   ``guard_vt_ps`` (1 ps) is the room that the Vt stage keeps over every floor. It rests on the tool
   timing the start within 1 ps of sign-off, so keep it unless step 1 under Running a block shows a
   larger difference. ``macro_margin_ps`` (5 ps) is added at macro input pins and clock-gate enables.
   It is 10% of the SRAM's 50 ps setup and hold constraints. For a macro of your own, use 10% of its
   constraint. The physical guard is the slack that an unedited reroute can take from an endpoint.
   Leave ``noise_ps`` at 0 so that it is read from ``noise_report``, or give it for one run with
   ``recover --guard PS``. The floors themselves are under Guards in the specification.

``noise_radius_um``
   A touched net reaches every endpoint whose paths run within this distance of it, and a physical
   move is refused as ``near_bar`` if it reaches an endpoint within the physical guard of its floor.
   The default of 10 um is safe. On a block whose start slack is only a few picoseconds it refuses
   nearly every physical move, and 0.5 um lets some through. The risk of a smaller reach is that an
   endpoint outside it loses slack to a neighbour's reroute and the round is dropped after extraction.
   On the reduced block at 0.5 um, one endpoint 0.03 ps short dropped one round in each of two passes
   (run 2026-12-21-user-guide-trial).

``round_nets``, ``batch_nets`` and ``regions``
   A round touches at most ``round_nets`` nets, chosen in batches of at most ``batch_nets``, all from
   one of ``regions`` strips of the die. A retry also reroutes the held nets that a marker names, so a
   round can reroute a few more nets than it touches. The router's time follows the area of the
   windows that it opens. At full size, 4 removals in a window of 6% of the die routed in about 3
   minutes, while 50 nets spread over 42% took about 18 (run 2026-12-21-imgpipe-pass-975). More strips
   give smaller windows. The physical guard is measured on a set of nets of one round's size, so
   measure it again when you change ``round_nets``.

``reroute_minutes`` and ``physical_minutes``
   These budget the ECO routes, route checks and retries of the physical stage (60 minutes) and the
   tool's own time in it (12 minutes). A round is started only while one as dear as the dearest so far
   still fits both budgets. At full size, where a round routes for about 15 minutes, the defaults give
   about four rounds. On the reduced block a round took 9 to 75 s, and 25 rounds ran before one
   selected nothing (run 2026-12-21-user-guide-trial). Candidates that no round reached are reported
   as ``not_reached``.

``hold_buffers``
   Name patterns of the buffers that your flow's hold repair inserted (OpenROAD names them ``hold``
   and a number). They are candidates like any other buffer, and the patterns only count them in
   ``summary.txt``.

``batch_cells``
   Cells in one Vt batch. A smaller batch backs out fewer cells at a time but times the block more often.

``workers``, ``noise_parallel`` and memory
   The tool starts one timing worker for each mode and corner, so two modes at three corners give six
   workers. At full size they took about 8 GB together and the tool 3.2 GB, while one route check
   reached 14.9 GB (run 2026-12-21-imgpipe-pass-975). ``workers`` must stay 0, and any other value is
   refused. ``noise_parallel`` is the number of unedited reroutes that ``legrandite noise`` runs side by
   side, each with its own route check. At 14.9 GB each, three need about 45 GB, so on a 48 GB machine
   that runs anything else set it to 2 or less.

Running a block
---------------

Run each step in a fresh process, in this order. Steps 3, 5 and 6 reroute nets and are the long ones.
The times below are from the full-size image pipeline's release run (run 2026-12-22-imgpipe-release),
on a 15-core machine with 47 GB of memory and no swap.

====  ===============================================  ==================  =======
step  command                                          time at full size   memory
====  ===============================================  ==================  =======
1     ``signoff run`` on the start                     8.1 min             10.1 GB
2     ``legrandite check``                             2.4 min             8 GB
3     ``legrandite noise`` on 50 nets, 2 at a time     25.9 min            14.9 GB
4     ``legrandite recover``, two rounds               32.5 min            14.9 GB
5     ``legrandite noise`` on the largest round        23.5 min            14.9 GB
6     ``legrandite noise`` on the 102 rerouted nets    38.1 min            14.9 GB
7     the result's GDS and ``signoff run``             13.2 min            10.1 GB
8     the deck over the whole die, 15 windows at once  7.3 to 7.7 min      6.4 GB
9     ``python3 -m legrandite.judge``                  0.3 min
====  ===============================================  ==================  =======

Memory is that of the largest process, the six workers together in step 2, a route check in steps 3
to 6 and all windows together in step 8. Of the 32.5 minutes of step 4, 22.8 were the tool's own time
and 9.6 the ECO routes of its two rounds with their checks. Step 6 ran beside step 8, and step 7 beside
other work, which made both slower. On the
reduced block (about 3,700 cells) every step takes minutes: check 19 s, a routed pass of 25 rounds of 10
nets 14.5 minutes, a noise run on 11 nets 2.5 minutes and a sign-off run about 2 minutes (run
2026-12-21-user-guide-trial). Steps 1 and 2 can run side by side, and so can step 8 and step 6. Two
runs that each hold route checks, such as a noise run and a routed pass, need over 50 GB together and
should not meet on a 48 GB machine.

In the examples ``$LEGRANDITE`` is the tool's checkout and ``$WORK`` your working folder. The commands
can be run from any folder once ``$LEGRANDITE/bin`` is on your ``PATH``. The modules run with
``python3 -m`` need the checkout on ``PYTHONPATH``, and the scripts need ``$FLOW_HOME`` set to the
``flow`` folder of OpenROAD-flow-scripts. Run ``signoff`` from the root of your sign-off project,
because the paths in its configurations count from there. The examples write every output into the
working folder.

1. Sign-off on the start
~~~~~~~~~~~~~~~~~~~~~~~~

Run sign-off on the start with your own sign-off configuration, and keep its output folder for the
judge. The checks that the bars read are design, structure, equiv, frozen, placement, routing, power,
drc, lvs, slack and electrical:

.. code-block:: sh

   signoff run signoff/block.toml --only design,structure,equiv,frozen,placement,routing,power,drc,lvs,slack,electrical --out $WORK/signoff-start

Then compare the tool's start figures with it. Every setup and hold WNS and TNS must agree within 1 ps
and every violation count exactly. A difference means that the inputs of the tool are not sign-off's,
most often the SPEF, the via resistances or a Liberty list.

.. code-block:: sh

   PYTHONPATH=$LEGRANDITE python3 -m legrandite.correlate pass.toml signoff-start --out correlate

2. Check
~~~~~~~~

.. code-block:: sh

   legrandite check pass.toml --out check

``check`` validates every input, times the start in every scenario and prints a table of setup WNS and
TNS, hold WNS and TNS, and the setup, hold, slew, capacitance and fanout violation counts. With ``--out``
it also writes ``physical_nets.txt``, the nets that the first round would touch. A loaded driver
without parasitics is printed as a fault, and the exit status is then 1.

3. Noise on one round's nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   legrandite noise pass.toml --nets check/physical_nets.txt --out noise

The command reroutes the listed nets three times from the start with nothing edited, varying the
router, extracts each result, and writes ``noise.txt`` with ``guard_ps`` (the largest loss of any
endpoint's setup or hold slack against the start, and at least ``guard_vt_ps``) and
``wirelength_limit_um``. Name this report as ``noise_report`` only once it exists, because ``recover``
stops with status 2 on a configured report that is missing, even with ``--no-route`` or ``--guard``.
Where the noise run would not finish in time, skip it and give the pass a guard with ``--guard``. Step 5
then checks that guard.

4. Recover
~~~~~~~~~~

.. code-block:: sh

   legrandite recover pass.toml --out result
   legrandite recover pass.toml --out result --guard 5.0
   legrandite recover pass.toml --out vt-only --no-route

The first form takes the guard from ``noise_report``. ``--noise REPORT`` names another report for one
run. ``--no-route`` skips the physical stage and gives a Vt-only result on the start's wiring, which is
quick (50 s on the reduced block, run 2026-12-21-user-guide-trial) and a good first run on a new
block. Keep it for comparison, because on a block with little slack the physical stage can cost more
Vt swaps than it saves (see Limits). The progress is printed one line a step with the elapsed time, and
everything is written under ``--out``, which must not be or hold an input folder.

5. Noise on the largest round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   legrandite noise pass.toml --nets result/largest_round_nets.txt --out noise-round

This checks the guard on the largest set of nets that one round rerouted. If its ``guard_ps`` is larger
than the guard that the pass used, run step 4 once more with this report (``--noise
noise-round/noise.txt``), into a new folder. Do not repeat this a second time, because each new guard
changes the rounds and the nets that would be measured next. If ``largest_round_nets.txt`` is empty, no
round was verified and steps 5 and 6 are not needed.

6. Noise on the union
~~~~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   legrandite noise pass.toml --nets result/rerouted_nets.txt --out noise-union

This run on every net that the pass rerouted sets only the wirelength limit of the layout bar. Its
slack loss is not held against the guard, because the loss grows with the number of nets rerouted
together, and the pass never reroutes them together. When the pass has one round, the report of step 5
serves here too.

7. The result's GDS and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stream the GDS from ``result.def``. The script runs the flow's own merge script in the DEF's folder, so
that the layer file finds its LEFs, and finds the kit's macro LEFs by master name:

.. code-block:: sh

   $LEGRANDITE/scripts/stream_gds.py result/result.def result/result.gds

Sign-off of the result needs a configuration of its own, a copy of the start's with four changes. The
``name`` gets a suffix. ``files.odb`` and ``files.gds`` name the result. ``files.synth`` names the
start's final netlist, so that equiv proves the result equal to the start rather than to the
synthesised netlist. A ``[frozen]`` table names the start database and keeps everything but sizes,
buffers and wiring, so that the frozen check counts the resized and removed cells and the rerouted nets
for the logic bar. The modes must read the same SDC files as the start's run, by path and content, or
the timing bars are not judged. Absolute paths are accepted:

.. code-block:: toml

   include = "signoff/block.limits.toml"
   name = "block-result"
   design = "block.json"

   [files]
   synth = "/work/block/start/6_final.v"
   odb = "/work/block/result/result.odb"
   gds = "/work/block/result/result.gds"

   [[mode]]
   name = "func"
   sdc = ["sdc/func.sdc"]

   [frozen]
   start = "/work/block/start/6_final.odb"
   keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

Check it with ``signoff validate FILE``, then run sign-off on the result with the same checks as in
step 1, from the same folder, and with its own ``--out``. The tool's repository writes this file for
its test blocks with ``scripts/result_signoff.py``, which writes only under the checkout's ``build/``.

8. The deck over the whole die
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's drc check runs the deck on a sample of windows (45 of 224 on the full-size die, run
2026-12-21-imgpipe-pass-975), so the flow's KLayout deck is also run over the whole die of both
layouts:

.. code-block:: sh

   python3 $LEGRANDITE/scripts/deck_die.py --gds start/6_final.gds --out deck-start
   python3 $LEGRANDITE/scripts/deck_die.py --gds result/result.gds --out deck-result

Each folder is emptied first and receives ``markers.tsv`` and a run record ``deck.json``. The script
cuts the die into sign-off's 10 um windows and runs ``--threads`` of them side by side, at about 450 MB
each, because the deck run flat over a whole full-size die at once had not finished after three
hours. ``--lef`` names the LEF of a macro that the GDS holds as an empty cell, and ``--timeout`` (120
minutes) stops a run that does not finish. At full size, eight windows side by side took about 11
minutes for each layout (run 2026-12-21-deck-whole-die).

9. Judge
~~~~~~~~

.. code-block:: sh

   PYTHONPATH=$LEGRANDITE python3 -m legrandite.judge signoff-start signoff-result --config pass.toml \
       --changes result/changes.tcl --noise noise-union/noise.txt --deck-start deck-start --deck-result deck-result

It prints one line for each bar and a verdict, and exits with 0 only if every bar passes. A file,
check or figure that it cannot read fails its bar.

=====================  ==============================================================================
line                   passes when
=====================  ==============================================================================
``leakage``            sign-off's standard-cell leakage at the typical corner (macros excluded) is at
                       least 15% below the start's. The slow and fast corners are printed from Liberty
                       for information
``timing/setup``       setup WNS and TNS are no worse in any scenario
``timing/hold``        no scenario has more hold misses
``timing/slew_cap``    no scenario has more pins over their slew or capacitance limit
``layout/placement``   the result's placement check passes
``layout/routing``     every router marker of the result matches a start marker of the same rule and
                       layer at the same place, and opens and shorts pass
``layout/deck``        every deck marker matches in the same way, and lvs passes
``layout/wirelength``  the growth in wirelength is at most the limit of the noise report (0 if that is
                       negative)
``logic``              equiv and frozen pass, no cell is added or moved, the removed and resized cells
                       are exactly those of the change list, and no more nets are rerouted than
                       ``rerouted_nets.txt`` lists
=====================  ==============================================================================

Without ``--deck-start`` and ``--deck-result`` the deck bar is judged on sign-off's sampled windows
only, and the line says so. A pass that rerouted nothing needs no ``--noise``. The rules of each bar
are under Judging in the specification.

Reading the results
-------------------

=================================================  ==========================================================
file under ``--out``                               contains
=================================================  ==========================================================
``result.odb``, ``result.def``, ``result.v``       the edited layout and netlist
``changes.tcl``                                    one move a line, backed-out moves as ``#backed_out`` comments
``summary.txt``                                    start and end figures, leakage, counts and times
``report.tsv``                                     one row per candidate move and per excluded instance
``rounds.tsv``, ``rounds/N/``                      one row per routed round, and each verified round's files
``largest_round_nets.txt``, ``rerouted_nets.txt``  the nets for steps 5 and 6
``stage_STAGE.*``, ``changes_STAGE.tcl``           the last verified state as each stage ended
``logs/``                                          the logs of the workers and sessions
=================================================  ==========================================================

A stopped pass leaves the files of its last verified round and stage. A backed-out move stays in
``changes.tcl`` as a comment with the check, scenario, endpoint and slack that failed (``route - - -``
after a failed route), and the format is under Change list in the specification.

summary.txt
~~~~~~~~~~~

The summary begins with the verdict against the final floors and its notes. These give the result of
each round's route checks and the time of each route, any dropped round with its reason, how the
physical stage ended, the change in routed wirelength, and the largest difference between the pass's
timing and a fresh timing of ``result.odb``. Then follow each scenario's timing and violation counts
at the start and the end, the leakage at every corner, the leakage saved by each kind of move, the
count of each reason code, the hold buffers by state and reason, the physical candidates left alone by
reason with the typical leakage that they hold, the time of each step and of each kind of worker
request, and the peak memory.

The end figures come from fresh workers on ``result.odb``. The tool's leakage is the plain average over
Liberty's states, whereas sign-off weights the states by its workload, so the two differ a little (the
reduced block's Vt-only pass saved 52.72% by the tool and 51.7% by sign-off, run
2026-12-21-user-guide-trial). Only sign-off's figure judges the bar.

The line of physical candidates left alone is where you see whether the options suit your block. Many
``near_bar`` rows mean that the guard and the reach leave no room, many ``not_reached`` rows that the
budgets ran out, and many ``shared_net`` rows that the rounds were too small.

report.tsv
~~~~~~~~~~

The file is tab separated with a header line. Its columns are ``instance``, ``master`` (at the start),
``move`` (``vt``, ``downsize``, ``remove_buffer`` or ``none``), ``target``, ``state`` (``applied``,
``backed_out`` or ``left``), ``reason``, ``leakage_saved_nw``, ``worst_scenario`` and ``slack_ps`` (the
scenario and slack that decided, or ``-``). Every instance that the tool did not change has a reason:

========================  ========================================================================================
reason                    meaning
========================  ========================================================================================
``applied``               the move stands in the result
``dont_touch``            the cell is dont_touch in the database or an SDC
``dont_touch_net``        a physical move would touch a dont_touch net
``clock_tree``            the cell drives a net of a propagated clock network (clock buffers and clock gates)
``clock_pin``             a physical move on a cell with a pin on a clock net, flip-flops included. The cell
                          stays a Vt candidate
``tie``                   a tie cell, never edited
``macro``                 a macro, never edited
``physical_only``         a tap, fill, decap or endcap cell
``fixed``                 a physical move on a FIXED or FIRM instance
``port_buffer``           a buffer next to a top-level port, which sign-off requires. A buffer between an input
                          port and the port's own input buffer is a candidate, because the input buffer takes over
``no_lower_leakage``      no allowed master leaks less
``dont_use_only``         every master that leaks less is dont_use or missing from a corner
``untimed``               every path through the cell is unconstrained in every scenario
``guard_CHECK``           the move would break that floor (``setup``, ``hold``, ``tns``, ``slew``, ``cap`` or
                          ``fanout``) and was not made
``near_bar``              a physical move would reach an endpoint within the physical guard of its floor
``backed_out_CHECK``      applied, then backed out after re-timing on that check (``setup``, ``hold``, ``tns``,
                          ``slew`` or ``cap``)
``backed_out_route``      applied, then backed out after a failed route or extraction check
``round_dropped``         applied in a routed round that failed and was dropped as a whole
``shared_net``            a physical move on a net that another move of its round already touched, and no
                          later round took it
``not_reached``           no round tried the physical candidate before the physical stage ended, or no
                          physical stage ran
========================  ========================================================================================

An instance can have two rows, one for its Vt swap and one for its physical move. To find what
limited the pass, count the rows that are ``left`` or ``backed_out`` by reason and ``worst_scenario``.

rounds.tsv
~~~~~~~~~~

One row per routed round, with the columns ``round``, ``region`` (the strip's index, axis and span in
um), ``selected``, ``kept``, ``backed_out``, ``nets`` (rerouted by the round's last route), ``route_s``
(ECO route, check and retry), ``tool_s`` (selection, extraction and re-timing) and ``outcome``. The
outcome is ``verified``, ``dropped`` with the failure, or ``empty`` for the round that selected nothing
and ended the stage. A dropped round returns the database and the workers to the last verified round,
so the rounds after it start from there.

Replay after a netlist drop
---------------------------

When your netlist changes after a pass (a fixed filter stage, say), you do not start over. Take the new
netlist through your flow to a routed start, extract it, point a configuration at it and replay the old
change list:

.. code-block:: sh

   legrandite replay pass-new.toml --changes result/changes.tcl --out replay
   legrandite replay pass-new.toml --changes result/changes.tcl --out replay-only --no-pass

Each line applies only where the instance exists with the recorded ``-from`` master on the recorded
nets. A swap whose cell now has another flavour of the same master takes the target's flavour and keeps
the present size, and replay never raises a cell's leakage or upsizes it. Physical lines are replayed
round by round, each round routed and verified on its own, and the Vt lines follow on the last round's
parasitics. Unless ``--no-pass`` is given, a pass then recovers what the new netlist offers. Your
synthesis should keep the names of unchanged modules (hierarchical synthesis does this), or few lines
will apply.

``replay.tsv`` gives one row per line, with ``line``, ``instance``, ``command``, ``outcome``, ``target``
and ``detail``:

======================  ===========================================================================
outcome                 when
======================  ===========================================================================
``applies``             the line was applied, then re-timed and guarded like a new move
``already_applied``     the present master is the target, or the buffer is gone with its nets joined
``master_changed``      the cell has the same function and pins but a master that the flavour rule
                        cannot use
``instance_missing``    no instance has that name
``function_changed``    the present master has other functions or pins
``nets_changed``        the pins are not on the recorded nets
``round_dropped``       the line's recorded round failed its route or verification
an exclusion reason     the cell is excluded on the new netlist (``dont_touch``, for example)
======================  ===========================================================================

Judge the replayed result exactly as a pass, from step 5 under Running a block.

Exit status and bad input
-------------------------

======  ============================================================================================
status  meaning
======  ============================================================================================
0       the command ran, and for ``recover`` and ``replay`` the result meets every floor
1       the command ran and found a fault (``check``: the start does not time as read), or a tool
        crashed or a report could not be read. The message ends with the tail of the tool's log
2       bad or unsupported input. Nothing was edited or written outside ``--out``
======  ============================================================================================

Bad input stops a command before any edit with one line on stderr, ``legrandite: FILE: FAULT``. Every
command first reads the database alone in a session of its own, so a file that OpenROAD cannot load is
named there. The faults that you will meet first are a configured file that does not exist or a glob
that matches nothing, a corner without a role or two typical corners, a cell without a Liberty view in
some corner (often a macro left out of a corner's list), a SPEF whose nets are not in the netlist, an
SDC that does not read, and an ``--out`` folder that holds an input. No exit status other than 0 is
ever a pass.

Limits
------

The tool does not do these things:

* It works on ASAP7 blocks through OpenROAD, and knows no other kit.
* It never upsizes, adds a buffer, moves a placed cell or repairs timing. A violation at the start is
  kept no worse, not fixed.
* It does not touch clock-tree cells, clock gates, tie cells, macros, dont_touch cells or nets, fixed
  cells or the buffers at top-level ports. No physical move is made on a cell with a pin on a clock
  net.
* It does not run sign-off, stream the GDS or run the deck, and its own leakage figure is the Liberty
  state average, not sign-off's.

Every open miss and weakness that has been found is kept in one list, the known issues of the README,
with the run that showed it. Read it before you take a block through the tool, because several of them
(the time of an ECO route at full size, markers beside new fillers, a noise run that stops on a dirty
reroute) change how you plan a run.
