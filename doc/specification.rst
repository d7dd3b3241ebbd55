legrandite specification
========================

legrandite recovers standard-cell leakage on an ASAP7 block that has been routed and extracted. It reads
the block as sign-off sees it, gives cells that have timing room a master that leaks less, removes
buffers that extracted timing no longer needs, and writes an edited layout whose sign-off figures are at
least as good as those of the start.

The tool makes two kinds of move. A Vt swap replaces a cell's master by another member of its Vt group,
which has the same outline and the same pin shapes and changes no wire. A physical move either downsizes
a cell or removes a buffer, and both need an ECO route. A pass makes the physical moves first, in routed
rounds that each take their moves from one region of the die and are verified on extracted wiring. It
then makes the Vt swaps on the parasitics of the wiring that is finally written.

The tool is the Python package ``legrandite``, which drives OpenROAD. Python makes every decision. One
OpenROAD worker for each mode and corner does the timing, and separate OpenROAD sessions edit,
legalise, route and extract. You run it as ``bin/legrandite COMMAND`` or ``python3 -m legrandite
COMMAND``.

Inputs and outputs
------------------

.. list-table::
   :header-rows: 1

   * - item
     - form
     - notes
   * - routed database
     - .odb, or DEF with LEF
     - placed, routed and filled, with the Verilog netlist written from it
   * - constraints
     - SDC files for each mode
     - derates, case analysis and ``set_dont_touch`` are read from them
   * - Liberty
     - files for each corner, every Vt flavour and every macro
     - each corner has a role: slow, typical or fast
   * - parasitics
     - one SPEF for each corner
     - extracted from the same layout with sign-off's extractor and rules
   * - configuration
     - TOML
     - names all of the above, and the options
   * - result
     - ``result.odb``, ``result.def``, ``result.v``
     - legal, routed and filled
   * - change list
     - ``changes.tcl``
     - one move a line, replayable
   * - report
     - ``report.tsv``, ``summary.txt``
     - a reason for every candidate left alone
   * - stage results
     - ``stage_STAGE.odb``, ``.def``, ``.v`` and ``changes_STAGE.tcl``
     - the last verified state as each stage (``physical``, ``vt``) ends
   * - rerouted nets
     - ``rerouted_nets.txt``
     - one net name a line: every net whose wiring the pass changed or deleted
   * - rounds
     - ``rounds.tsv``, ``rounds/N/``
     - one row for each round of the physical stage, and the files of each verified round
   * - largest round
     - ``largest_round_nets.txt``
     - the rerouted nets of the verified round that rerouted the most nets, for the guard's check

Every output is written under ``--out``. The tool never writes into an input folder, and ``--out``
must not be one.

Configuration
-------------

One TOML file names the inputs of a run. Relative paths count from the file's own folder, and globs and
environment variables (``$FLOW_HOME``) are expanded. An unknown key is an error.

.. code-block:: toml

   [design]
   odb = "start/6_final.odb"           # or def = "...", with lef = [...]
   verilog = "start/6_final.v"         # the routed netlist, written from the same database
   lef = []                            # technology LEF first; needed with def, optional with odb

   [[mode]]
   name = "func"
   sdc = ["sdc/func.sdc"]
   vars = { }                          # Tcl and env variables set before the SDC is read

   [[corner]]
   name = "SS"
   role = "slow"                       # slow, typical or fast
   liberty = ["lib/*SS*.lib*", "fakeram7_256x32.lib"]
   spef = "start/SS.spef"

   [library]
   dont_use = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*"]
   vt_layers = []                      # implant layers that may differ inside a Vt group; empty: any layer
                                       # that carries no pin, obstruction or outline
   [route]
   rcx_rules = "$FLOW_HOME/platforms/asap7/rcx_patterns.rules"
   via_resistance = { }                # ohms per cut, by cut layer, set before extraction
   min_layer = "M2"
   max_layer = "M7"
   threads = 12

   [options]
   guard_vt_ps = 1.0                   # guard of the Vt stage
   macro_margin_ps = 5.0               # extra margin at macro pins and clock-gate enables
   noise_ps = 0.0                      # physical guard; 0 takes it from the noise run
   noise_report = ""                   # a report of 'legrandite noise', read for noise_ps and the wirelength limit
   noise_radius_um = 10.0              # how far a touched net reaches endpoints
   batch_nets = 200                    # touched nets in one physical batch
   round_nets = 50                     # touched nets in one routed round
   regions = 8                         # strips of the die; a round takes its moves from one of them
   reroute_minutes = 60.0              # ECO routes, route checks and retries of the physical stage
   physical_minutes = 12.0             # the tool's own time in the physical stage, routes aside
   hold_buffers = ["hold*", "*/hold*"] # names that the flow's hold repair gives its buffers, at any level
   batch_cells = 2000                  # cells in one Vt batch
   physical = true                     # false: the Vt stage alone
   workers = 0                         # one per mode and corner; no other value is supported
   noise_parallel = 3                  # unedited reroutes of 'legrandite noise' run side by side

You must give at least one slow and one fast corner and exactly one typical corner, because leakage is
judged at the typical corner. A macro with a single typical Liberty file (fakeram7_256x32) is named in
every corner's ``liberty`` list, and the SDC derates it there. For ASAP7, ``dont_use`` repeats the
platform's ``DONT_USE_CELLS``, because the kit's Liberty marks no cell dont_use. The ``[route]`` keys
must match the extraction that sign-off runs, or the start figures will not agree with sign-off's. The
guards and margins are derived under Guards.

A noise report given with ``--noise`` in place of ``noise_report`` is checked exactly as the configured
file would be, but a relative path counts from the working folder. ``check`` and ``noise`` do not read
``noise_report`` and accept one that does not exist yet, so that you can name the noise run's output
before that run.

Data model
----------

.. list-table::
   :header-rows: 1

   * - object
     - holds
   * - Library
     - for each master: the function of each output, pins, area, LEF outline and pin shapes, leakage at
       each corner, dont_use, and flags (buffer, inverter, tie, sequential, clock gate, physical-only,
       macro)
   * - Vt group
     - masters whose LEF macros are identical apart from implant layers, with identical Liberty
       functions and pin names, ordered by typical leakage
   * - Size ladder
     - for one master, the allowed masters outside its Vt group with the same functions and pin names,
       an outline no wider, and less typical leakage
   * - Design
     - instances (master, origin, orientation, placement status, dont_touch) and nets (signal type,
       dont_touch, driver, loads)
   * - Scenario
     - one mode at one corner, named ``MODE/CORNER``, held by one worker
   * - Candidate
     - one instance and one move (Vt swap, downsize or buffer removal), with its target and score
   * - Decision
     - the candidate's end state (applied, backed out or left) with a reason code and the figures that
       decided it
   * - Change
     - one applied move with its preconditions: the old master and the net on each pin

The leakage of a master at a corner is the plain average of its Liberty ``leakage_power`` groups, or
``cell_leakage_power`` where it has none, in nW. A master is allowed as a target only if it is present
in every corner's Liberty and matches no ``dont_use`` pattern. The flavour of a master is its set of
implant layers.

Vt groups are built from LEF geometry and Liberty, never from cell names or from function alone. BUFx2
and HB2xp67 have the same function, pins and outline, and so do INVx1 and INVxp33. The Y pin of
HB2xp67_ASAP7_75t_R starts at x = 0.202 um, however, against 0.145 um for BUFx2_ASAP7_75t_R. A swap
between them with no reroute would leave the router's via on no metal, which is an open. A swap inside
a Vt group changes no placement and no wire and needs no reroute. Any other change of master is a
downsize and is rerouted, even at the same outline. The tool knows no kit or block by name.

Timing
------

Every mode and corner that sign-off times is one scenario with its own worker, the typical corner
included. A worker reads the database, one corner's Liberty, that corner's SPEF and one mode's SDC,
propagates the clocks and times with on-chip variation and with recovery, removal and clock-gating
checks on, as sign-off does. The 5% derates, and the 10% derate on macros that have a typical view
only, come from the SDC. One corner a session matches sign-off and avoids the generated-clock latency
that mixes corners when several are loaded. Where sign-off mends a kit Liberty file before reading it
(the ASAP7 clock-gate arc), the worker reads an equally mended copy under ``--out``.

The coordinator sends a batch of changes to all workers at once. Each worker applies them through
OpenROAD's resizer, so that the database and the timer stay in step, re-times incrementally, and
answers with endpoint slacks, violation counts and the slack, slew and load of the pins that the batch
touched. A change can be undone exactly. A removed buffer's two SPEF trees are stitched at its pins
into one net for timing. After an ECO route the workers stay up and re-read the new SPEF, since their
netlists already hold the changes. Only one set of workers is alive at a time.

Before any edit, validation fails the run with exit status 2 unless all of these hold:

* every instance with signal pins has a known master with a Liberty view in every corner,
* every instance is placed,
* every corner has a SPEF whose nets exist in the netlist,
* every SDC reads without an error,
* every scenario of a mode times the same endpoints.

A macro whose Liberty is named in the typical corner alone would be timed as a black box at the slow
and fast corners, and fails the first and last rules.

The tool then times the start. For each scenario it records the setup WNS and TNS, the hold WNS, the
counts of hold, slew, capacitance and fanout violations, and every endpoint's setup and hold slack.
These start figures must equal those of sign-off's run on the start within 1 ps for every WNS and TNS,
and exactly for every count. This comparison is the tool's first acceptance test, and the guard of the
Vt stage rests on it.

Guards
------

A batch of moves is kept only if every scenario meets every floor after re-timing. The bar of an
endpoint is its scenario's start setup WNS for setup, and 0 for hold. The floors below hold for setup
and hold alike, and use these terms:

* *S*, the endpoint's slack at the start, and *E*, its slack on entry to the Vt stage,
* *g_vt*, which is ``guard_vt_ps``, and *g_n*, the physical guard,
* *m*, which is ``macro_margin_ps`` at macro input pins and clock-gate enables, and 0 elsewhere.

.. list-table::
   :header-rows: 1

   * - step
     - endpoint
     - floor
   * - physical selection
     - reached by a touched net, *S* at or above the bar
     - bar + *g_n* + *m*
   * - physical selection
     - reached by a touched net, *S* below the bar
     - *S*
   * - physical selection
     - not reached
     - min(*S*, bar + *g_vt* + *m*)
   * - physical verification, after extraction
     - every endpoint
     - min(*S*, bar + *g_vt* + *m*)
   * - Vt stage
     - every endpoint
     - min(*E*, bar + *g_vt* + *m*)

Two more floors hold in every step. The setup TNS of each scenario (the sum of its negative setup
slacks) is no worse than at the start. For slew, capacitance and fanout there is no new violating pin,
and no violating pin is worse than at the start.

An endpoint that starts below its bar keeps its start slack as its floor, and an existing violation
cannot get worse. The verification after extraction holds every endpoint to the Vt stage's form, and
the slacks on entry to the Vt stage therefore already meet the sign-off bars. An endpoint that sits
exactly at the bar then limits only the swaps that would make it worse, and does not block every
batch.

An endpoint is reached by a touched net when one of its timed paths, in any scenario, runs through that
net or through a net with wiring within ``noise_radius_um`` of it. A clock net with wiring within that
distance reaches all of its sinks. A physical move that reaches an endpoint already below its physical
floor is not made (reason ``near_bar``). A failure after extraction on a path that holds no move is
charged to the physical moves whose nets lie nearest to it.

The defaults are derived as follows.

``guard_vt_ps`` = 1 ps
   The Vt stage times on the extracted parasitics of the wiring that is written, and a swap inside a
   Vt group changes no wire. The only error left is the difference between the tool's timing and
   sign-off's, which validation holds to 1 ps.

physical guard
   A reroute changes the parasitics that the selection estimated. The physical guard *g_n* of a
   scenario's setup or hold floors is therefore the largest loss of that scenario's setup or hold
   slack against the start that ``legrandite noise`` measured in three unedited reroutes, with the
   router varied between them by seed or net order. Each scenario and check keeps its own figure,
   because they see a reroute differently. On the image pipeline's start the reroute of 50 nets took
   at most 3.7 ps of hold slack but 14.5 ps of setup slack, the latter at TT on endpoints with over
   600 ps of room, and one guard for all would have refused every move near a hold repair's 10 ps
   margin. The guards are read from ``noise_report`` (its ``guard`` lines) when ``noise_ps`` is 0,
   and ``noise_ps`` or ``--guard`` gives one figure for every scenario and check. Each is at least
   ``guard_vt_ps``, because a rerouted layout is re-timed with at least the error of the Vt stage. The
   spread between the three reroutes is not used, because a router that gives three equal results
   shows no spread while each of them loses slack against the start.

``macro_margin_ps`` = 5 ps
   The SRAM has one typical Liberty view, used at every corner with a 10% derate in the SDC. Its setup
   and hold constraints are 50 ps at any slew and load, and 10% of that is 5 ps. The tool keeps this
   much more room at macro input pins, on top of the derate, because the SRAM's real slow and fast
   figures are not known. Clock-gate enables get the same margin, because a late enable clips the
   gated clock of every register behind the gate, and the stock flow leaves these paths little room.

``noise_radius_um`` = 10 um
   The reach is wide on purpose. A rerouted net may leave its old tracks anywhere inside its
   global-route guides, and a reach that is too wide only refuses a few more candidates, while one
   that is too narrow lets a reroute disturb an endpoint that has no room.

Exclusions
----------

Every instance is classified before any move is tried, and every instance that is not a candidate gets
one reason code from the table under Report. Some exclusions concern the cell itself and block every
move: ``dont_touch``, ``clock_tree``, ``tie``, ``macro`` and ``physical_only``. A clock-tree cell is one
that drives a net of a propagated clock network, and clock gates are among them. The exclusions that
concern wiring or placement block physical moves only, and leave the cell a Vt candidate:
``dont_touch_net``, ``clock_pin`` and ``fixed``, and ``port_buffer`` for buffer removal. Sign-off
requires a buffer at each port that switches, which is why a port buffer is kept. A buffer on an input
port's net whose output drives one other buffer alone is not a port buffer, because that buffer takes
its place at the port. The flow's hold repair puts its buffers there. The exclusions that concern
wiring are judged again on the netlist that each round starts from.

No physical move is made on a cell that has any pin on a clock net, clock sinks included (the CLK
pin of a flip-flop, the clk pin of an SRAM and the CLK pin of a clock gate). Its reason is
``clock_pin``. A downsize changes the pin shapes and a removal changes the nets. Either would reroute a
clock net, which the route check counts as a failed route. These cells stay Vt candidates, because a
Vt swap changes no pin shape.

A cell whose every path is unconstrained in every scenario is left alone as ``untimed``, because no
floor would guard its move.

The pass
--------

1. Load and validate every input, and start the workers in parallel.

2. Time the start, classify every instance and build the candidates. A candidate's score is the
   typical leakage that it saves per ps of slack that it is estimated to consume. The delay change is
   estimated from the Liberty tables at the pin's present slew and load, and set against the worst
   slack through the cell over all scenarios.

3. Select a round. The physical stage runs in routed rounds over every physical candidate of the
   block. The die is cut across its longer side into ``regions`` strips of equal size, and a candidate
   belongs to the strip that holds the centre of its instance. Each round takes its moves from the
   strip whose untried candidates would save the most typical leakage, because the router's time
   follows the area of the windows that it opens. On the image pipeline, 4 removals in a window of 6%
   of the die routed in about 3 minutes, and 50 nets spread over 42% of it took about 18.

   Inside the strip, downsizes and buffer removals are chosen greedily, highest score first, in
   batches of at most ``batch_nets`` touched nets, against the physical floors, until the round touches
   ``round_nets`` nets. A buffer is removed for the leakage that it saves and for the setup slack that
   it frees for later Vt swaps. Hold buffers that the flow's repair inserted on estimated wires
   (instances whose names match ``hold_buffers``) are candidates like any other buffer, and one in front
   of a macro pin is removed only where hold has room at every corner. Each batch is applied in the
   workers and re-timed. The largest contributors on every failing path are backed out, and the batch
   is re-timed until it passes. A failing path is the worst path to the failing endpoint with its launch
   clock path, together with its capture clock path, because a swapped register on a clock leaf net
   changes the clock arrival of every register on that net. Where no move of the batch lies on the
   failing path, the moves whose cells share a net with a cell on it are backed out (the timer takes the
   worst slew of all inputs at a cell's output, so the driver of a side input counts), then the moves
   whose cells share a net with a driver of such a side input, because a slower input slew at that
   driver reaches the path in the same way. After these, the moves whose nets lie nearest to it are
   backed out, and where there are none either, the slower half of the batch. Every round is chosen on
   the parasitics of the last verified round, or of the start before the first.

4. Route the round. The round is routed from the database of the last verified round, or from the
   start. Unchanged cells keep their places. A downsized cell keeps its origin, and a removed buffer
   leaves its sites free of filler until the round is verified, so that a back-out can put the buffer
   back. The changed nets are routed in a scratch session from the DEF, in which every other net is
   held as special wiring, and the new wiring is spliced into the database. The scratch session is
   cropped to windows around the changed nets' global-route guides, widened by 3 um and snapped to
   the global-route grid (0.57 um on the test blocks), so that pin access and the router's passes
   cover only the changed nets. A new route stays inside its guides, and 3 um covers the pins of the
   cells at a window's edge and every spacing rule of the kit several times over. A wire that strays
   further is still caught by the route check, which runs on the whole spliced database.

5. Check the route. The router's checker and an open check run, and the wiring of every net that the
   round does not route is compared with the last verified round, or with the start before the first,
   so dont_touch and clock nets keep the start's wiring. The start's checker markers are the reference
   of every round. A marker, an open, a router error or a changed held net is a
   failed route. After a failed route the named nets are destroyed and routed once more, and a second
   failure drops the round. The router does not check corner spacing against special wiring, so a
   first route can leave a corner-spacing marker beside a held net. On the second route, every held
   net with a wire corner within 1 um of a named net's guides is therefore held as FIXED wiring, which
   the router checks in full. FIXED wiring makes each of the router's passes several times slower,
   which is why the first route does without it.

6. Verify the round. The database and the DEF are written first, because extraction drops the router's
   patches. Every corner is extracted and the workers re-time against the verification floors, which
   hold every endpoint of every scenario, hold at the fast corner included. Each physical move on a
   failing path is backed out, which takes one more route and route check. A back-out that leaves no
   move drops the round without another route. If the round still fails, it is dropped. Its moves are backed out with the reason ``round_dropped``, the workers undo them and
   re-read the SPEFs of the last verified round, and the next round routes from that round's database.

   A verified round writes ``rounds/N/`` under ``--out``: ``round.odb``, ``round.def``, ``round.v``, one
   SPEF for each corner, ``changes.tcl`` (the whole list up to this round) and ``rerouted_nets.txt``
   (the nets that this round changed or deleted). A dropped round restores both the database and the
   workers from these files, and a stopped pass leaves them behind.

   The stage ends when a round selects nothing, or when the next round would not fit in what is left
   of either budget. ``reroute_minutes`` holds the ECO routes, route checks and retries of the stage,
   and ``physical_minutes`` the tool's own time in it (selection, extraction and re-timing). The next
   round is expected to cost as much as the dearest round so far, and the first as much as a quarter of
   each budget. Rounds that each take a quarter of a budget therefore stop after four, and cheaper
   rounds leave room for more. The selection time of a round that selects nothing is not charged.
   Candidates that no round tried are reported
   as ``not_reached``. Each round gives one row of ``rounds.tsv``.

7. Swap Vt. On the parasitics of the wiring that now stands, cells are swapped inside their Vt groups
   in batches of at most ``batch_cells``, highest score first, against the Vt floors. A cell whose
   worst slack is below its estimated delay increase plus the guard is skipped. Failing batches are
   backed out as in step 3. No reroute follows.

   During the back-out rounds the workers swap masters in place, which the timer updates
   incrementally. The timer keeps the old cell's timing graph after an in-place swap, so once a batch
   passes, every cell swapped in place is deleted and made again with its present master, its nets'
   parasitics are read again, and the batch is timed once more. It is kept only if it passes that
   timing too. Other edits make the cell again at once. Reading parasitics makes the timer update the
   whole block (about 20 s at 64,000 cells), which is why the rounds do without it. A cell that the SDC
   names is always swapped in place and never made again, so that the constraints on it keep their
   object.

8. Write the change list, ``result.odb``, ``result.def``, ``result.v``, the report, ``rounds.tsv``,
   ``rerouted_nets.txt`` and ``largest_round_nets.txt``. The change list and a database are also
   written as each round and each stage ends, so a stopped pass leaves its last verified state. The workers are then closed, and a fresh set times
   ``result.odb`` with the parasitics that stand. The end figures in ``summary.txt`` and the verdict
   against the final floors come from that fresh timing, because the sign-off SDC helper chooses the
   reference registers of the port budgets when a session reads the SDC. An edited session keeps the
   start's choice, and a fresh load of the result can choose another register and move every port
   path of that clock a little (0.09 ps was seen on the reduced block). Where the two timings differ
   by more than 0.001 ps, the summary notes the largest difference.

Because every Vt swap is chosen on the wiring that is finally written, a dropped round leaves behind
no swap that was timed against moves that were taken out. With ``physical = false`` or
``--no-route``, steps 3 to 6 are skipped and the Vt stage runs on the start's wiring.

Change list
-----------

A change list is Tcl syntax, one command to a line. A line that begins with ``#`` is a comment. The
first lines record the start database and its SHA-256. Moves are written in the order they were applied.

.. code-block:: tcl

   # legrandite change list
   # start build/imgpipe/start/6_final.odb sha256 3f2a...
   swap_master u_core/u_smooth/_1234_ -from NAND2x1_ASAP7_75t_SL -to NAND2x1_ASAP7_75t_R -nets {A n1 B n2 Y n3} -stage vt
   swap_master u_core/_2001_ -from BUFx4_ASAP7_75t_L -to BUFx2_ASAP7_75t_L -nets {A n7 Y n8} -stage physical -round 1
   remove_buffer hold123 -master BUFx2_ASAP7_75t_R -in net45 -out net46 -stage physical -round 1
   #backed_out swap_master u_core/_2002_ -from ... -to ... -nets {...} -stage physical -round 2 ;# hold func/FF u_core/r_reg/D -2.1

``-nets`` lists every signal pin of the instance with the net on it, as pairs. Every physical line
carries the round that routed it, as ``-round N``, and the rounds of a list are numbered from 1 in the
order they were routed. For ``remove_buffer``
the loads of the ``-out`` net move to the ``-in`` net, and the ``-out`` net is deleted. A backed-out
move stays in the file as a comment that begins ``#backed_out``, followed by the check, the scenario,
the endpoint and the slack in ps that failed. A move backed out after a failed route or extraction
check gives ``route`` as the check and ``-`` for the scenario, the endpoint and the slack.

When a move is backed out, the preconditions of later lines that it affects are rewritten. For
example, a swap line that recorded a pin on the joined net of a removed buffer is rewritten with the
``-out`` net once that buffer is put back. Replaying a pass's list on its own start must then give
exactly the pass's netlist.

Replay
~~~~~~

``legrandite replay`` applies a change list to a database, for example after a netlist drop. Each line
is judged on its own, following the edits of the lines before it. ``replay.tsv`` in ``--out`` gives one
row per line, with the columns ``line`` (its number in the list), ``instance``, ``command``,
``outcome``, ``target`` (the master that is applied, or ``-``) and ``detail``.

.. list-table::
   :header-rows: 1

   * - outcome
     - when
   * - ``applies``
     - the instance exists, its present master is the recorded ``-from`` master (``-master`` for
       ``remove_buffer``), and its pins are on the recorded nets. A ``swap_master`` line whose instance
       now has a Vt twin of the ``-from`` master also applies, with the twin in the target's flavour
       as its target, where that twin is allowed and leaks less than the present master
   * - ``already_applied``
     - the present master is the target, or the buffer is gone and its nets are joined
   * - ``master_changed``
     - the present master has the same functions and pins but is neither the ``-from`` master nor a
       twin that the flavour rule can apply to
   * - ``instance_missing``
     - no instance has that name
   * - ``function_changed``
     - the present master has other functions or pins
   * - ``nets_changed``
     - the pins are not on the recorded nets
   * - an exclusion code
     - the line would apply, but the instance is excluded on this netlist (``dont_touch``, for
       example)

A line that ignored the present master could put an LVT target on a cell that is now RVT, at ten times
the leakage, or a NAND2x2 target on a cell that is now NAND2x1, an upsize that overlaps its neighbour.
Replay therefore does not raise a cell's leakage and does not upsize. Applied lines are re-timed and
guarded like new moves.

Physical lines are replayed round by round, in the order of their ``-round`` numbers. The lines of one
recorded round that apply are applied, routed, checked and verified together as one round of the
physical stage (steps 4 to 6 under The pass), and the next recorded round starts from the database
that this one leaves. A round that fails is dropped as in a pass, and its lines are reported as
``round_dropped``. The Vt lines are replayed after the last physical round, on its parasitics. Each
replayed round is thereby no larger than the round that the guard was measured for, and a failed
retry drops one round instead of every replayed move. A pass then recovers what the new netlist offers, unless you give
``--no-pass``.

Report
------

``report.tsv`` has a header line and one row per candidate and per excluded instance, tab separated:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``instance``
     - instance name
   * - ``master``
     - master at the start
   * - ``move``
     - ``vt``, ``downsize``, ``remove_buffer`` or ``none``
   * - ``target``
     - proposed master, or ``-``
   * - ``state``
     - ``applied``, ``backed_out`` or ``left``
   * - ``reason``
     - reason code, below
   * - ``leakage_saved_nw``
     - typical-corner leakage saved, in nW (0 unless applied)
   * - ``worst_scenario``
     - the scenario that decided, or ``-``
   * - ``slack_ps``
     - the slack that decided, or ``-``

Reason codes:

.. list-table::
   :header-rows: 1

   * - code
     - meaning
   * - ``applied``
     - the move stands in the result
   * - ``dont_touch``
     - the instance is dont_touch in the database or an SDC
   * - ``dont_touch_net``
     - a physical move would touch a dont_touch net
   * - ``clock_tree``
     - the cell drives a net of a propagated clock network
   * - ``clock_pin``
     - a physical move on a cell with a pin on a clock net (clock sinks included)
   * - ``tie``, ``macro``, ``physical_only``
     - cell kinds that are never edited
   * - ``fixed``
     - a physical move on a FIXED or FIRM instance
   * - ``port_buffer``
     - a buffer next to a top-level port
   * - ``no_lower_leakage``
     - no allowed master leaks less
   * - ``dont_use_only``
     - every lower-leakage master is dont_use or missing from a corner
   * - ``untimed``
     - every path through the cell is unconstrained in every scenario
   * - ``guard_setup``, ``guard_hold``, ``guard_tns``, ``guard_slew``, ``guard_cap``, ``guard_fanout``
     - the move would break that floor and was not made
   * - ``near_bar``
     - a physical move would reach an endpoint that lies within the noise guard of its floor
   * - ``backed_out_setup``, ``backed_out_hold``, ``backed_out_tns``, ``backed_out_slew``, ``backed_out_cap``
     - applied, then backed out after re-timing on that check
   * - ``backed_out_route``
     - applied, then backed out after a failed route or extraction check
   * - ``round_dropped``
     - applied in a round of the physical stage that was dropped as a whole
   * - ``shared_net``
     - a physical move on a net that another move of the same round already touches, or on an
       instance that a kept move of an earlier round changed, and no later round took it. One move a
       net keeps every back-out independent of the others
   * - ``not_reached``
     - no round tried the candidate before the physical stage ended (a round selected nothing, or the
       budgets were spent), or the pass ended before it was tried

``rounds.tsv`` has a header line and one row per round of the physical stage:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``round``
     - round number, from 1. Replayed rounds are numbered from 1 too, and a pass after the replay goes
       on from there
   * - ``region``
     - the strip the moves came from, as its index, axis and span in um (``2 x 24.000-36.000``), or
       ``replay K`` for a replayed round, with K its recorded round
   * - ``selected``
     - moves applied in selection
   * - ``kept``
     - moves that stand after verification (0 for a dropped round)
   * - ``backed_out``
     - moves backed out after extraction or a failed route
   * - ``nets``
     - nets rerouted by the round's last route
   * - ``route_s``
     - seconds of ECO route, route check and retry
   * - ``tool_s``
     - seconds of the tool's own work on the round (selection, extraction and re-timing)
   * - ``outcome``
     - ``verified``, ``dropped`` with the failure, or ``empty`` for the round that selected nothing

``summary.txt`` gives the start and end figures of each scenario, the leakage at every corner before
and after, the leakage saved by each kind of move, the count of each reason code, the start's hold
buffers (instances matching ``hold_buffers``) counted by their state and reason, each once by the move
that stands or else by the reason of its removal, the physical candidates left alone counted by reason
with the typical leakage that their moves would have saved, the time of each
step, the time spent waiting on each kind of worker request (timing, pin and path queries, edits and
the remaking of cells swapped in place) and the peak memory of the tool and its workers. The tool's leakage is the plain average over
Liberty's states, whereas sign-off weights the states by its workload, and the two can differ a little.
Only sign-off's figure judges the leakage bar.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - does
   * - ``legrandite check CONFIG [--out DIR]``
     - validates the inputs and prints the start figures of each scenario. With ``--out`` it also
       writes ``summary.txt`` and ``physical_nets.txt``, the nets that the first round would touch:
       the best-scored physical candidates of the first round's strip, up to ``round_nets`` nets
   * - ``legrandite recover CONFIG --out DIR [--no-route] [--noise REPORT] [--guard PS]``
     - runs one pass. ``--no-route`` gives the Vt-only result on the start's wiring. ``--noise`` names
       the noise report whose guard the physical stage takes, in place of ``options.noise_report``.
       ``--guard`` gives the physical guard in ps, in place of ``options.noise_ps`` and of the report's
       figure
   * - ``legrandite replay CONFIG --changes FILE --out DIR [--no-pass]``
     - replays a change list, then runs a pass unless ``--no-pass`` is given
   * - ``legrandite noise CONFIG --nets FILE --out DIR``
     - reroutes the listed nets unedited three times from the start, up to ``noise_parallel`` of them
       side by side, varying the router (its route checks take about 12.6 GB each at 64,000 cells, so
       the timing workers start only after the routes), and reports the largest loss of endpoint
       slack (ps) of each scenario and check, the largest of them all, and the largest growth of
       signal wirelength (um) against the start

Every command prints its progress on stdout as it runs, one line a step with the elapsed time.

Exit status
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - the command ran, and for ``recover`` the result meets every floor
   * - 1
     - the command ran and found a fault in the result (``check``: the start does not time as read),
       or a tool crashed or a report could not be read
   * - 2
     - bad or unsupported input, and nothing was edited or written outside ``--out``

Bad or unsupported input stops a command before any edit. It prints one line on stderr, in the form
``legrandite: FILE: FAULT``, and exits with status 2. A crashed tool or an unreadable report stops the
command with status 1, and the message ends with the tail of the tool's log. Neither is taken as a pass
or as a zero.

A database that OpenROAD cannot load, or that holds no block, is bad input. Every command first reads
the database (or the LEFs and then the DEF) alone in an OpenROAD session of its own, and a read that
fails or crashes names the file that was being read. A tool that crashes once that read has passed
gives status 1.

Running a block
---------------

The gains and the bars count from the routed stock result, with the Vt mix that the flow leaves. You
take a block through these steps, each in a fresh process:

1. Run sign-off on the start, and compare the start figures of ``legrandite check`` with it.
2. Run ``legrandite check CONFIG --out DIR`` for ``physical_nets.txt``, one round's worth of nets.
3. Run ``legrandite noise`` on those nets, and name its report as ``noise_report`` (or give it with
   ``--noise``). Its slack losses are the guards, measured on a set of nets of one round's size.
4. Run ``legrandite recover``. Where step 3 would not finish in time, you can give the pass a guard
   with ``--guard`` and skip step 3. Step 5 then decides whether that guard was large enough.
5. Run ``legrandite noise`` on the pass's ``largest_round_nets.txt``. This checks the guard on the
   largest set of nets that one round rerouted. If a scenario's setup or hold loss is larger than the
   guard that the pass used for it, run step 4 once more with this report as the guard, and no more
   than once.
6. Run ``legrandite noise`` on the pass's ``rerouted_nets.txt``, the union of its rounds. This run
   sets only the wirelength limit of the layout bar. Its slack loss is not held against the guard,
   because the loss grows with the number of nets rerouted together, and the pass never reroutes them
   together.
7. Stream the result's GDS with KLayout from its DEF, in the DEF's folder so that the layer file finds
   its LEFs, and run sign-off on the result with the same SDCs and corners. Its configuration names the
   start's final netlist as ``files.synth`` and the start database as ``[frozen]`` ``start``, keeping
   ``ports``, ``logic``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline``.
8. Run the flow's DRC deck over the whole die of the start and of the result with
   ``scripts/deck_die.py`` (``make BLOCK-deck``). It cuts the die into sign-off's windows and runs
   ``--threads`` of them side by side, at about 450 MB each. At full size, eight side by side took
   about 11 minutes for each layout.
9. Compare the two sign-off runs and the two deck runs.

Judging
-------

The comparison reads each run's ``report.json`` and the files named below, and prints one line for each
bar. A figure or file that is missing, or a line that cannot be parsed, fails its bar. The items of the
slack and electrical checks are named ``KIND/MODE/CORNER``, and every timing bar is judged for each
scenario. An item without the phrase that the table quotes counts as 0, and an item that one run has
and the other lacks fails its bar.

The setup, hold, slew and capacitance bars are judged only when both runs read the same SDC files, by
path and by the hash that each ``report.json`` lists under ``inputs``. Where the runs read different
constraints, those bars cannot be judged and fail, because a result timed against other constraints
proves nothing about the start.

.. list-table::
   :header-rows: 1

   * - bar
     - sign-off check and figure
     - passes when
   * - leakage
     - ``power``: ``leakage_w`` of every row of ``power/instances.tsv`` whose master is not a macro, at
       the typical corner
     - the result's sum is at least 15% below the start's
   * - setup
     - ``slack``: figure ``setup_slack_MODE_CORNER_ns``, and TNS as the total that the items
       ``setup``, ``output_setup``, ``recovery`` and ``gating_setup`` of each scenario give as "by X
       ns in all"
     - WNS and TNS are no worse than the start's in any scenario
   * - hold
     - ``slack``: the "N of M endpoints miss" of the items ``hold``, ``output_hold``, ``removal`` and
       ``gating_hold``
     - no scenario has more than at the start
   * - slew and capacitance
     - ``electrical``: the "N pins over" of the items ``slew`` and ``capacitance``
     - no scenario has more than at the start
   * - placement
     - ``placement``
     - the check passes
   * - routing
     - ``routing``: the markers in ``routing/violations.txt`` by rule, layer and place, and the items
       ``opens`` and ``shorts``
     - every result marker matches a start marker, and ``opens`` and ``shorts`` pass
   * - deck
     - the markers in ``markers.tsv`` of the whole-die deck runs of the start and the result, by rule,
       layer and box, their ``deck.json``, and ``lvs``
     - every result marker matches a start marker, both runs finished with the same deck, mode and die
       outline, and ``lvs`` passes
   * - wirelength
     - ``routing``: figure ``wire_length_um``
     - the growth over the start is no larger than the largest growth that the noise run on the
       pass's own nets measured, taken as zero if that is negative
   * - logic
     - ``equiv``, with ``files.synth`` the start's final netlist, and ``frozen``
     - both pass, ``cells_added`` and ``cells_moved`` are 0, ``cells_removed`` and ``cells_resized``
       equal the instances named by the applied ``remove_buffer`` and ``swap_master`` lines, and
       ``nets_rerouted`` is at most the number of nets in ``rerouted_nets.txt``

A result marker matches a start marker of the same rule and layer at the same place, to 0.001 um, and
each start marker matches at most one. The rule names of the ASAP7 deck carry their layer. Totals
(``router_violations``, ``drc_violations``, ``drc_stock_markers``) are printed for information only,
because a pass that clears one marker and makes another would keep the totals equal.

Sign-off's drc check runs the ASAP7 deck on a sample of its 10 um windows drawn from the wire density
(45 of the full-size die's 224), so a new marker outside the sample would pass unseen. The deck bar is
therefore judged on ``scripts/deck_die.py``, which runs the same deck in the same way on every window of
the same grid. The deck runs flat, without its tile and thread settings. Pin shapes on metal and via
layers count as metal, each SRAM is drawn as its LEF pins, and the nearest tap cell is added to each
window. A marker is kept from the window that holds the lower left corner of its box, and is written as
that box rounded to 0.001 um. Its layer is the first word of its rule name, or the second where the
name begins with ``SRAM``, and the rule that the deck leaves unnamed takes ``M1.S.2`` from its
description. The bar fails on any of these: a deck run that did not finish, a missing or unreadable
``markers.tsv`` or ``deck.json``, a marker count that differs from the run record, or two runs with
different decks, modes or die outlines. Without ``--deck-start`` and ``--deck-result`` the bar is
judged on sign-off's sampled windows alone, and its line says so. The deck run flat over the whole
full-size die at once had not finished after three hours, which is why it runs window by window.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - figure
     - basis
   * - tool time per pass at 48,000 cells, reroutes aside
     - 30 minutes
     - the requirements' aim, split below
   * - loading
     - 3 minutes
     - six workers read the database, one corner's Liberty and a SPEF in parallel, while the
       coordinator builds the library
   * - physical rounds (``physical_minutes``)
     - 12 minutes
     - about 3 minutes a round for selection, extraction of three corners and re-timing in six
       workers, so four rounds
   * - Vt stage
     - 10 minutes
     - 48,000 cells in batches of 2,000 is at least 24 batches, at about 25 s each with back-outs
   * - writing
     - 3 minutes
     - the result, the change list and the report, and a database as each round and each stage ends
   * - reroutes of a pass (``reroute_minutes``)
     - 60 minutes
     - each round's ECO route, route check and retry in about 15 minutes, which holds only for a round
       kept to one strip of the die. The route check alone runs the router's checker over the whole
       die, 3 to 6 minutes at full size
   * - memory
     - 48 GB
     - six workers at about 3 GB each (18 GB) and one ECO route session of at most 19 GB, the peak
       that the sign-off tool's closing notes (asap7, at 20,000 cells and more) give for a whole flow
       of a flat 59,000-cell block, 37 GB in all
   * - CI
     - 20 minutes
     - unit tests 2, the reduced block (about 3,000 cells) through the stock flow 8, a pass with its
       reroute 4, judging in fresh processes 4, planted faults 2

The six workers are the image pipeline's two modes at three corners. Two sets of workers beside a
route session would pass 48 GB, which is why only one set is alive at a time. The time split is an
allocation, and the first full-size run records the time of each step and the peak memory against it.
