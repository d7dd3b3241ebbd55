Image pipeline
==============

The image pipeline is the larger of the two blocks that legrandite is tested on. It takes a stream of
8-bit pixels, four to a word, through four window filters in series and streams the result out. Pixels
arrive on ``pixel_clk`` and cross into the processing clock ``core_clk`` through an asynchronous FIFO.
A register bus on ``bus_clk`` holds the coefficients, the thresholds, the line width and the stage
bypasses, and hands them to the core as held data.

The RTL is in ``tests/cases/imgpipe/rtl``. The top module ``imgpipe`` is parameterised. The full-size
block uses the defaults. The reduced block ``imgpipe_mini``, used in CI, is a wrapper with one lane and
the edge filter alone.

Function
--------

Stream and frames
~~~~~~~~~~~~~~~~~

A frame is a run of words that begins with a word whose ``pix_sof`` is 1. A word holds ``LANES`` pixels
(4 in the full-size block, 1 in the reduced one). Every line has ``LINE_LEN + 1`` words, and so
:math:`L = \mathrm{LANES}(\mathrm{LINE\_LEN}+1)` pixels. Pixel :math:`n` of a frame is lane
``n mod LANES`` of word ``n / LANES``, and lane 0 is bits 7:0. The number of lines is not programmed: a
frame ends where the next one begins. Words that arrive after a reset and before the next
``pix_sof`` belong to no frame. They still give one output word each, but their pixels are undefined.

Every stage turns its input stream :math:`s` into an output stream of exactly the same length, in the
same order, with ``sof`` on the same word. Each output word is therefore the input word of the same
index after all four stages, and the latency does not matter to the function.

Windows
~~~~~~~

A stage with a window of :math:`K \times K` pixels (:math:`K` = 3 or 5) computes output pixel :math:`n`
from the taps

.. math::

   t(r, c) = s[n - rL - c], \qquad 0 \le r, c < K

with :math:`s[k] = 0` for :math:`k < 0`, that is, before the first pixel of the frame. Row 0 is the
current line and column 0 the current pixel, so the window trails the pixel that has just arrived and
wraps from the start of a line into the end of the line above it. Line buffers give the rows, and
their stale contents from an earlier frame are never used.

Filters
~~~~~~~

The stages run in this order. A bypassed stage passes its input to its output unchanged.

.. list-table::
   :header-rows: 1

   * - stage
     - window
     - output pixel
   * - smoothing
     - 5 x 5
     - symmetric kernel, unsigned coefficients ``SMOOTH_COEF0..5``, shift ``SMOOTH_SHIFT``
   * - edge
     - 3 x 3
     - :math:`m = |G_x| + |G_y|`; :math:`\min(m, 255)` where :math:`m \ge` ``EDGE_THRESH``, else 0
   * - median
     - 3 x 3
     - median of the nine taps
   * - sharpening
     - 5 x 5
     - symmetric kernel, signed coefficients ``SHARP_COEF0..5``, shift ``SHARP_SHIFT``

For a symmetric kernel, tap :math:`(r, c)` lies in class :math:`k` by its distance from the centre
:math:`(2, 2)`, with :math:`a = |r-2|` and :math:`b = |c-2|`:

.. list-table::
   :header-rows: 1

   * - :math:`(\min(a,b), \max(a,b))`
     - (0,0)
     - (0,1)
     - (0,2)
     - (1,1)
     - (1,2)
     - (2,2)
   * - class :math:`k`
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - taps
     - 1
     - 4
     - 4
     - 4
     - 8
     - 4

With :math:`S_k` the sum of the taps of class :math:`k` and :math:`C_k` the coefficient, the stage
forms :math:`A = \sum_k C_k S_k`, rounds it to :math:`R = (A + h) \gg \mathrm{shift}` (an arithmetic
shift, with :math:`h = 2^{\mathrm{shift}-1}`, or 0 where the shift is 0) and clamps :math:`R` to 0..255.
Smoothing coefficients are unsigned 8-bit, sharpening coefficients are two's complement 8-bit.

The edge filter uses the 3 x 3 taps :math:`t(r, c)`:

.. math::

   G_x = [t(0,0) + 2t(1,0) + t(2,0)] - [t(0,2) + 2t(1,2) + t(2,2)]

   G_y = [t(0,0) + 2t(0,1) + t(0,2)] - [t(2,0) + 2t(2,1) + t(2,2)]

Ports
-----

``W`` is ``8 * LANES`` (32 in the full-size block, 8 in the reduced one).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``pixel_clk``
     - in
     - 1
     -
     - pixel input clock
   * - ``pixel_rst_n``
     - in
     - 1
     - async
     - pixel domain reset, active low
   * - ``pix_valid``
     - in
     - 1
     - ``pixel_clk``
     - a word is offered
   * - ``pix_ready``
     - out
     - 1
     - ``pixel_clk``
     - the word is taken in a cycle where both are 1
   * - ``pix_sof``
     - in
     - 1
     - ``pixel_clk``
     - first word of a frame
   * - ``pix_data``
     - in
     - W
     - ``pixel_clk``
     - pixels, lane 0 in bits 7:0
   * - ``core_clk``
     - in
     - 1
     -
     - processing clock in mode ``func``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``clk_sel``
     - in
     - 1
     - static
     - 0: the core runs on ``core_clk`` (mode ``func``); 1: on ``pixel_clk`` (mode ``pixel``)
   * - ``out_valid``
     - out
     - 1
     - core
     - an output word
   * - ``out_sof``
     - out
     - 1
     - core
     - first word of a frame
   * - ``out_data``
     - out
     - W
     - core
     - filtered pixels
   * - ``bus_clk``
     - in
     - 1
     -
     - register bus clock
   * - ``bus_rst_n``
     - in
     - 1
     - async
     - bus domain reset, active low
   * - ``bus_req``
     - in
     - 1
     - ``bus_clk``
     - an access is offered
   * - ``bus_ready``
     - out
     - 1
     - ``bus_clk``
     - the access is taken in a cycle where both are 1
   * - ``bus_we``
     - in
     - 1
     - ``bus_clk``
     - 1 for a write
   * - ``bus_addr``
     - in
     - 5
     - ``bus_clk``
     - register address
   * - ``bus_wdata``
     - in
     - 16
     - ``bus_clk``
     - write data
   * - ``bus_rvalid``
     - out
     - 1
     - ``bus_clk``
     - read data, one cycle after the read is taken
   * - ``bus_rdata``
     - out
     - 16
     - ``bus_clk``
     - read data, valid while ``bus_rvalid`` is 1

Every output is driven by a flip-flop. A word or an access may be withdrawn, or its data changed, in
any cycle in which it is not taken. ``out_sof`` and ``out_data`` carry meaning only while ``out_valid``
is 1.

The core reads one word from the FIFO in every core cycle. So ``pix_ready`` stays 1 under a word in
every ``pixel_clk`` cycle in mode ``pixel``, and in mode ``func`` while ``core_clk`` is faster than
``pixel_clk``.

There is no back-pressure on the output: a word leaves the core a fixed number of core cycles after it
is read from the FIFO, and the receiver must take it.
The number depends on which stages are present and not bypassed. Each adds its own latency, and the
output register adds one cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - core cycles
   * - smoothing
     - 11
   * - edge
     - 8
   * - median
     - 13
   * - sharpening
     - 11
   * - bypassed or left out
     - 0

Counted from the cycle in which a word sits in the FIFO's output register, it reaches ``out_valid``
44 core cycles later in the full-size block with no stage bypassed, and 9 cycles later in the reduced
block. A word taken at a ``pixel_clk`` edge, with no earlier word waiting, sits in the FIFO's output
register after the fourth core clock edge that follows. In mode ``func`` this can be the fifth, where
the first edge comes too soon to catch the pointer. In mode ``pixel``, ``out_valid`` therefore rises on
the 48th edge after the edge that takes the word (the 13th in the reduced block).

Registers
---------

Unused bits read 0 and ignore writes. Reserved addresses read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - function
   * - 0x00
     - ``CTRL``
     - 3:0
     - 0
     - bypass: bit 0 smoothing, 1 edge, 2 median, 3 sharpening
   * - 0x01
     - ``LINE_LEN``
     - 7:0
     - 63
     - words per line, minus one (1 to 255)
   * - 0x02
     - ``SMOOTH_SHIFT``
     - 3:0
     - 8
     - right shift of the smoothing sum
   * - 0x03
     - ``SHARP_SHIFT``
     - 3:0
     - 4
     - right shift of the sharpening sum
   * - 0x04
     - ``EDGE_THRESH``
     - 10:0
     - 64
     - edge magnitude threshold
   * - 0x08 to 0x0D
     - ``SMOOTH_COEF0..5``
     - 7:0
     - 36, 24, 6, 16, 4, 1
     - smoothing coefficients, unsigned
   * - 0x10 to 0x15
     - ``SHARP_COEF0..5``
     - 7:0
     - 40, -4, 0, -2, 0, 0
     - sharpening coefficients, two's complement
   * - 0x1E
     - ``STATUS``
     - 0
     - 0
     - read only: 1 while an APPLY is in progress
   * - 0x1F
     - ``APPLY``
     - 
     - 
     - write only: hands every register above to the core

Outside a reset and an APPLY, ``bus_ready`` is 1, so an access is taken in its first cycle.

The core works from its own copy of the settings. Writing ``APPLY`` copies the registers into a held
set and starts a four-phase request and acknowledge handshake into the core clock domain, which loads
the held set into the core at once. ``STATUS`` reads 1 until the handshake has returned to idle. While
it is 1, ``bus_ready`` stays low for every access, so a read of ``STATUS`` is only taken once it has
returned to 0, and you see the handshake as ``bus_ready`` held low. ``bus_ready`` can stay low for one
cycle more than ``STATUS``. An APPLY holds ``bus_ready`` low for at most six ``bus_clk`` cycles plus six
core clock cycles, because each of the handshake's four steps takes at most three cycles of the clock
that receives it. The held set changes only with an APPLY, and an APPLY is only taken while the
handshake is idle, so the held set never changes while the core can capture it.

Change settings only between frames, once the last output word of the previous frame has left,
because a change applies to the words in flight. An APPLY that changes no value may be written at any
time, also inside a frame, and leaves the stream undisturbed. The rule holds for the bypass
bits too: a bypassed stage keeps its state, and the next frame after a change must begin with
``pix_sof``. ``LINE_LEN`` must be at least 1, and the output is undefined for 0. A bypass bit of a
stage that the parameters leave out has no effect, and the registers of such a stage can still be
written and read.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk_sel``
     - core logic
     - clocks
   * - ``func``
     - 0
     - ``core_clk``
     - ``pixel_clk``, ``core_clk``, ``bus_clk``, all unrelated
   * - ``pixel``
     - 1
     - ``pixel_clk``
     - ``pixel_clk``, ``bus_clk``

In mode ``pixel``, ``core_clk`` is not used and may be stopped. ``clk_sel`` is static. It may change
only while all three resets are asserted. The FIFO crossing keeps its synchronisers in mode ``pixel``
too, where both sides run on the same clock.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - FIFO write pointer (Gray)
     - core
     - two-stage synchroniser
   * - FIFO read pointer (Gray)
     - pixel
     - two-stage synchroniser
   * - FIFO words
     - core
     - held data, qualified by the synchronised write pointer
   * - APPLY request
     - core
     - two-stage synchroniser
   * - APPLY acknowledge
     - bus
     - two-stage synchroniser
   * - held settings
     - core
     - held data, qualified by the synchronised request, and changed only while the handshake is idle
   * - ``core_rst_n``
     - core
     - reset synchroniser, asserted at once and released on the core clock
   * - ``pixel_rst_n``, ``core_rst_n``
     - the FIFO's write side
     - synchroniser, asserted and released on ``pixel_clk``
   * - ``bus_rst_n``
     - bus
     - synchroniser, asserted and released on ``bus_clk``
   * - both of ``pixel_rst_n`` and ``core_rst_n``
     - both sides of the FIFO
     - reset synchroniser on each side, asserted at once and released on the local clock
   * - both of ``bus_rst_n`` and ``core_rst_n``
     - both sides of the handshake, and the core's settings
     - reset synchroniser on each side, asserted at once and released on the local clock

Resets
------

Each reset input is asserted asynchronously, and a pulse of any width acts in full. The core's reset
acts at once and is released through a two-stage reset synchroniser on the core clock, and asserted
again during its release it starts the release over. The pixel and bus resets act on their
domains at clock edges, through a synchroniser that asserts and releases on the local clock, because
the FIFO and the APPLY handshake run on through them and must see no register change between edges.
A pixel or bus reset asserted again before the second edge of its release starts the release over.
Asserted again later, it acts as a new reset, so its port can be ready for one cycle in between.
The FIFO and the handshake are reset only while both domains that share them are in reset, so a reset
of one domain never leaves one side of them out of step with the other. No port accepts a transfer
while the logic behind it is in reset: ``pix_ready`` is 0 while the FIFO's write side is, ``bus_ready``
while the bus domain is, and ``out_valid`` while the core is.

Assert all three resets together after power-up. A reset acts through edges of its clock, so
``pixel_clk`` and ``bus_clk`` must run while their resets are asserted, and the core clock while
``core_rst_n`` is.

A reset of one domain alone has these effects.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``pixel_rst_n``
     - ``pix_ready`` falls on the third ``pixel_clk`` edge after the assertion (the fourth where the
       assertion falls too close to an edge), and every word taken until then is kept. The FIFO and
       the filters keep running, so every word taken before the reset comes out with correct pixels
       and the frame in progress is cut short. Output is correct again from the next ``out_sof``.
       The core's settings and the registers are kept.
   * - ``core_rst_n``
     - The filters and the output register are reset at once, and the frame in progress is lost.
       ``pix_ready`` falls as for a pixel reset. The FIFO's read side keeps running, so the words that
       the FIFO holds are read into the filters and lost while the core is in reset. Words that it
       still holds when the core leaves reset come out as words of no frame. The core's settings and
       the registers are kept, and an APPLY in progress completes while the core is in reset.
   * - ``bus_rst_n``
     - ``bus_ready`` falls on the third ``bus_clk`` edge after the assertion (the fourth where the
       assertion falls too close to an edge), and every access taken until then completes, read
       responses included. The registers return to their reset values on the next edge. An APPLY in
       progress completes, and the core loads the set that it carries. The core's settings are
       otherwise kept.

``pix_ready`` returns on the fourth ``pixel_clk`` edge after the later of ``pixel_rst_n`` and
``core_rst_n`` is released (the fifth where the release falls too close to an edge), unless the FIFO is
full. ``bus_ready`` returns on the fourth ``bus_clk`` edge after ``bus_rst_n`` is released (the fifth
where the release falls too close to an edge), or later, once an APPLY in progress has completed.
``bus_rvalid`` is 0 while the bus domain is in reset, because no read is taken then.

Resets that overlap also reset what their domains share. While ``pixel_rst_n`` and ``core_rst_n`` are
both asserted, both sides of the FIFO are emptied. While ``bus_rst_n`` and ``core_rst_n`` are both
asserted, the handshake returns to idle, an APPLY in progress is lost, and the core's settings return
to their reset values until the next APPLY.

Floorplan
---------

The twelve line buffers are fakeram7_256x32 macros of 8.36 x 42 um (351 um2 each, 4,213 um2 in all).
They stand in two columns of six along the left and right edges of the core, the left column mirrored,
so that the pins on each macro's left edge face the logic in the middle. The columns are filled from
the top in pipeline order, so each filter's buffers lie next to one another.

The logic was planned at about 48,000 cells of about 0.11 um2, or 5,300 um2. Synthesis gives more
(55,194 cells), and the tree, hold repair and timing repair bring the placed standard-cell area to
about 8,400 um2. The core is sized for 65% utilisation with the macros counted:

.. math::

   A_{core} = \frac{8{,}400 + 4{,}213}{0.65} \approx 19{,}400\ \mu m^2

A core of 72.36 x 270 um (19,537 um2) gives that. Its width leaves a channel of 55.6 um between the
columns, and its height takes six macros of 42 um with gaps of 2.16 um (262.8 um). The die adds 2.16 um
on every side.

Each macro has a blockage halo of 2 um. The platform's halo of 10 um would take about 21,100 um2
around twelve macros, more than the whole core.

The reduced block has two macros on a core of 45.36 x 47.52 um, which is as small as their height of
42 um allows. Its utilisation is what results, and is not set.

Clock periods
-------------

The periods are set so that each clock's worst slow-corner setup slack at sign-off, in the mode in which
it clocks the most logic, lies between 5% and 10% of its period. The core clocks most logic in mode
``func`` on ``core_clk`` and in mode ``pixel`` on ``pixel_clk``, and the bus logic runs on ``bus_clk``
in both modes. The three periods are derived together from the flow's setup repair margin, and they
are written once, in ``sdc/periods.tcl``, which both modes' constraints read, so the flow, the pass and
sign-off all time the same periods.

The flow repairs setup in mode ``func`` to ``SETUP_SLACK_MARGIN``, 50 ps for the full-size block, on
global-route wires, and repairs it again after power recovery. Detailed routing makes the repaired
paths 10 to 14 ps faster than their global-route estimate (run 2026-12-23-imgpipe-start-bus-700), so a
clock whose logic the repair works on ends at about 60 to 64 ps of slack.

* ``core_clk`` at 975 ps keeps about 60 to 64 ps, 6.2% to 6.6% of its period. The start keeps
  63.9 ps (6.56%), so the core's worst path takes 911.1 ps.
* In mode ``pixel`` the same core logic runs on ``pixel_clk`` behind the clock select gate. Launch and
  capture both sit behind the gate, so the gate's delay cancels, and the window for ``pixel_clk`` is
  911.1 / 0.95 = 959 ps to 911.1 / 0.90 = 1012 ps. At 990 ps the start keeps 78.9 ps
  (7.97%), and the pixel input still runs slower than the core in mode ``func``, so the FIFO drains
  faster than it fills. Mode ``pixel`` is not repaired by the flow, and the 15 ps by which ``pixel_clk``
  is slower than ``core_clk`` covers the difference.
* The bus logic's worst paths start at the bus inputs, whose input delay is 30% of the period, and end
  at the register file's data inputs and clock-gate enables. Where the repair leaves them, their logic
  takes about 428 ps beyond the input delay after routing (run 2026-12-22-imgpipe-start-mended), so
  they keep 0.7 P - 428 ps, which is over 10% of the period from 714 ps on. At 700 ps that is 62 ps,
  and where the repair works on them they end at 60 to 64 ps, so ``bus_clk`` keeps 8.6% to 9.1% either
  way. The start keeps 62.9 ps (8.99%).

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period (ps)
     - expected slack (ps)
     - window (ps)
     - start's slack (ps)
   * - ``core_clk``
     - ``func``
     - 975
     - 60 to 64 (the margin of 50, and 10 to 14 in routing)
     - 48.75 to 97.5
     - 63.9
   * - ``pixel_clk``
     - ``pixel``
     - 990
     - 990 - 911.1 = 78.9
     - 49.5 to 99
     - 78.9
   * - ``bus_clk``
     - ``func`` and ``pixel``
     - 700
     - 60 to 64
     - 35 to 70
     - 62.9

The reduced block runs at core 440 ps, pixel 480 ps and bus 520 ps, with a margin of 25 ps.

Clock tree
----------

The core clock's ungated registers (the output valid and start-of-frame flags, the APPLY synchroniser
and the reset synchronisers) form a small tree of their own. Most of them lie near the FIFO, and five
lie near the output ports, far from the rest. The tree builder splits a tree's sinks into halves by
count by default, which hangs the five far registers on a leaf buffer placed beside the others, at the
end of a long leaf wire whose clock slew is over sign-off's 60 ps limit. The flow therefore lets the
split follow the sinks' places (``-clustering_unbalance_ratio 0.9``), so that the five get a leaf buffer
of their own.

Sign-off measures port skew as the distance of each port register's clock arrival from the mean over
every register of the clock, against 5% of the period. The 32 ``out_data`` registers sit behind a clock
gate in the macro tree, near the mean. The tree builder delays the ungated tree with a chain of delay
buffers to meet the insertion delay that it reckons for the macro tree's SRAM sinks, and that chain
puts ``out_sof`` and ``out_valid`` beyond the limit. The full-size flow therefore takes the last delay
buffer ahead of ``out_sof``'s register off the tree once the tree is built, before repair
(``flow/port_skew.tcl``). It finds the buffer by walking up the register's clock net, and stops the flow
if there is none.

On the start, the worst clock slew at TT is 49.8 ps, and the core clock's port skew at SS is 30.5 ps
against 48.75 ps, led by ``out_data[0]``.
