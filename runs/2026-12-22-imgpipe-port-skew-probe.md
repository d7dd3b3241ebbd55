# Image pipeline: two more fixes for the port skew, tried at the tree stage

The frozen start fails sign-off's port skew item of the clocks check, 58.8 ps against 48.75 ps at SS
(run 2026-12-21-imgpipe-clock-leaf). Three settings of the tree builder did not close it. This record
tries two fixes of another kind, each on the start's `3_place.odb` with the tree stage alone
(`do-4_1_cts`, 4 threads) and timed with estimated wires (`estimate_parasitics -placement`) in a fresh
OpenROAD session a corner, with the SDC's derates and propagated clocks. An arrival here is the middle
of the early and late arrival at the register's clock pin, and the skew in the table is the largest
distance of one of the 34 port registers of the core clock from their own mean. That is not sign-off's
measure, as the routed trial below showed.

The baseline run rebuilt the start's `4_1_cts.odb` bit for bit. Its SS figures are not the ones of the
earlier record, which gave 424.7 ps for `out_sof` and 357.8 ps for `out_data` on `4_cts.odb`, after the
tree stage's repair. On `4_1_cts.odb`, `out_sof` is at 424.7 ps only at TT on the late edge, where
`out_data` is at 397.8 ps. The difference was not traced. On these estimates the gap is 43.8 ps at SS
before routing, against 55 ps on the routed start.

## Fixes tried

A. Useful skew by a flow command. After the tree and before repair, one BUFx4_ASAP7_75t_R is put in
front of each of the four leaf nets of the 32 `out_data` registers (`insert_buffer -load_pins`), about
38.5 ps at SS. Every unbarred buffer size was tried in the three flavours. BUFx2_R gives the same delay
with a 49.5 ps slew, and the others 16 to 32 ps.

B. The SRAMs off the macro tree, as the closing notes of the sign-off tool suggest. A `PRE_CTS_TCL`
disconnects the 12 SRAM clock pins, and `POST_CTS_TCL` hangs them on the register tree again: on the
nearest leaf (B1), behind a buffer of their own on that leaf (B2), or on the ungated net whose arrival
best matches their registers', with repeaters every 40 um (B3).

| run | `out_data` (ps) | `out_sof`, `out_valid` (ps) | distance from the port registers' mean, SS / FF / TT (ps) | delay buffers on `out_sof`'s path | hold buffers after repair |
|---|---|---|---|---|---|
| baseline | 492.4 to 492.9 | 536.4, 536.3 | 41.1 / 19.8 / 27.6 | 8 | 4,179 |
| A | 530.1 to 531.9 | 536.4, 536.3 | 4.9 / 1.2 / 2.5 | 8 | 4,181 |
| B, SRAMs left off | 508.0 to 508.5 | 507.7, 507.7 | 0.5 / 3.4 / 2.0 | 7 | not run |
| B1 | 508.0 to 508.5 | 616.1, 613.6 | 101.5 / 88.0 / 92.3 | 7 | repair stopped (RSZ-0064) |
| B2 | 508.0 to 508.5 | 508.6, 508.5 | 0.3 / 4.0 / 2.7 | 7 | repair stopped |
| B3 | 527.8 to 528.3 | 537.8, 537.8 | 9.1 / 9.0 / 9.0 | 7 | 3,754 |

With the SRAMs off the macro tree, the tree builder balances `out_sof` against `out_data` by itself, so
the SRAMs' insertion delay causes the gap. Hanging them back is the hard part. B1 and B2 give SRAM clock
pins slews of 500 ps and hold misses of up to -234 ps at FF that repair could not mend. B3 passes on
these estimates but needs a timing-driven script of about 100 lines, and hangs some SRAMs 130 to 179 um
from their nets.

A costs hold on the `out_data` inputs: 49.4 -> 12.7 ps at SS and 38.8 -> 20.2 ps at FF, the block's
worst hold endpoint at SS then. Setup to the ports falls from 532.1 to 484.0 ps of slack at SS, and
repair leaves the four buffers as they are. A is the simpler of the two, so the start was rebuilt with
it through routing.

## Fix A at full size

The flow ran from the tree stage to the routed start with A in `POST_CTS_TCL`, in a scratch copy of the
build tree (`make imgpipe-start`, global route 24 minutes, detailed route 27 minutes, 20.7 GB). Sign-off
then failed four checks:

```
FAIL  clocks       20 of 22 items passed
        fail port_skew/func/SS/core_clk: 0.05841 ns (at most 0.04875), out_sof$_DFF_PN0_/CLK at 0.4793, mean 0.4209; 2 of 34 port registers over
FAIL  slack        46 of 48 items passed
        fail hold/func/FF: -0.001186 ns (at least 0), gen_edge.edges/window/row_q[181]$_DFFE_PP_/QN to gen_edge.edges/window/win[181]$_SDFFCE_PN0P_/D; 1 of 7830 endpoints miss, by 0.001186 ns in all
FAIL  parasitics   0 of 3 items passed
        fail SS: 3 of 61220 loaded nets have no or partial parasitics (unrouted or open?): port_skew6679, port_skew6680, port_skew6681
FAIL  lvs, drc     gds/cells: 129710 cells differ between the GDS and the database
```

Three of the four are faults of the trial, not of the layout:

* `insert_buffer` numbers its buffers and its nets from one counter, so with one name for both
  (`-buffer_name port_skew -net_name port_skew`) three nets took the names of other buffers. The SPEF
  then names both with one string, and OpenSTA reads the nets' inner nodes as pins of the buffers
  (STA-1652, `pin port_skew6680:83 not found`). With the three nets renamed in the database, the
  parasitics check passed and the other figures stayed as above.
* The GDS was merged with the flow's `klayout.lyt` of the original build tree, whose LEF paths count
  from that tree's depth, so the merge made dummy cells of every master. The routed database is not
  affected.

The port skew is a real miss. Sign-off measures each port register against the mean arrival over every
register of the clock, not over the port registers (`signoff help timing`, clocks: "registers on port
paths within ... of the mean"). The mean is 420.9 ps, and the `out_data` registers were already within
a few ps of it before A. Delaying them by 29 ps moved them away from it without moving `out_sof`, which
stays 58.4 ps late. The probe above measured against the mean of the 34 port registers and so chose the
wrong registers to move. A fix must bring `out_sof` and `out_valid` earlier, for example by one delay
buffer fewer on the ungated register tree.

The probe's timing also printed the mean over all 6,608 registers of the core clock at SS, so its
runs can be read against sign-off's measure after the fact:

| run | `out_sof` (ps) | mean of every register (ps) | `out_sof` from that mean (ps) |
|---|---|---|---|
| baseline | 536.4 | 501.3 | 35.1 |
| A | 536.4 | 501.5 | 34.9 |
| B, SRAMs left off | 507.7 | 488.1 | 19.6 |
| B3 | 537.8 | 521.9 | 15.9 |

The routed baseline reads 58.8 ps at sign-off against 35.1 ps here, so these estimates run about 24 ps
short. On that reckoning B3 would end near 40 ps, inside the limit, and A near 59 ps, as measured.

The hold miss of 1.2 ps at FF lies on a path that A does not touch. The frozen start has a fast-corner
hold WNS of 0.5 ps, so a reroute of the same netlist can end below zero there.

## Not run

Mode `pixel`'s port skew was not estimated at the tree stage. Fix B was not routed.

## Fifth fix: one delay buffer fewer on the ungated register tree

At the tree stage, `remove_buffers delaybuf_49_core_clk` ahead of repair (in `POST_CTS_TCL`) took the
last of the eight chained delay buffers off the ungated register tree. With estimated wires at SS,
`out_sof` then lay 4.6 ps from the mean of every register (505.8 against 501.2 ps), against 35.1 ps
for the start, and the block's worst setup and hold slack stayed 38.7 and 16.5 ps. The start was then
routed with it in a fresh scratch tree (`make imgpipe-start`, flow sources of commit 82379af with the
hook added), and sign-off ran its parasitics, slack and clocks checks on it:

```
PASS  parasitics   3 of 3 items passed, 90 s
PASS  slack        48 of 48 items passed, 90 s
PASS  clocks       22 of 22 items passed, 263 s
port_skew/func/SS/core_clk 0.028687 ns (at most 0.04875), out_sof$_DFF_PN0_/CLK at 0.4477, mean 0.419; 0 of 34 port registers over
port_skew/pixel/SS/core_gclk 0.028688 ns (at most 0.0495), out_sof$_DFF_PN0_/CLK at 0.8747, mean 0.846; 0 of 34 port registers over
setup/func/SS 0.066721 ns (at least 0), bus_we to registers/_1147_/ENA
hold/func/FF 0.000788 ns (at least 0), gen_edge.edges/window/row_q[188]$_DFFE_PP_/QN to ...
```

The port skew falls from 58.8 to 28.7 ps, inside the limit in both modes. The fast-corner hold WNS
is 0.8 ps. The other checks of sign-off were not run on this start, it is not frozen, and the tool has
not run on it. The hook that was used:

```
set chain_end delaybuf_49_core_clk
if {[get_cells -quiet $chain_end] eq ""} {
  error "port_skew: no $chain_end in the tree"
}
remove_buffers $chain_end
source [file join [file dirname [info script]] post_cts.tcl]
```

It names a buffer that the tree builder made, so it holds only for this placement and these settings.
