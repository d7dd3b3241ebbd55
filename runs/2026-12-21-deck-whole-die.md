# Flow deck over the whole die

`scripts/deck_die.py` runs the flow's KLayout deck (`asap7.lydrc`, the platform's `KLAYOUT_DRC_FILE`)
over every window of sign-off's grid, so that the deck bar no longer rests on a sample. The deck is run
as sign-off's drc check runs it: its `deep`, `threads`, `tiles`, `tile_borders` and `verbose` lines are
dropped, so it runs flat on one thread, and it is called with `klayout -b -r` and its own variables
`in_gds` and `report_file`. Before the cut, pin shapes on the metal and via layers (datatype 251) are
counted as metal and each SRAM, an empty cell in the GDS, is drawn as the pins of its LEF. The machine
was shared with flow, sign-off and noise runs (load average 13 to 19 on 15 cores) for every run below.

## Flat over the whole die

The first version ran the deck once, flat, on the whole GDS. On the reduced block that took 8 minutes.
On the full-size start it had not finished after 182 minutes, at 5.2 GB and a peak of 12.3 GB, and it
was stopped. A clipped quarter of the full-size die (76.7 x 68.6 um, twice the reduced die's area)
took 47 minutes. The profiles show the cause. The enclosure checks of V1 by M1 and the latch-up rule,
which sizes every device region by 30 um and merges them, grow much faster than the area, because a
flat run compares edges inside polygons that span the die (merged supply rails with every pin that
touches them, and the sized device regions).

| statement of the deck | reduced die (s) | quarter of the full die (s) |
|---|---|---|
| `V1.M1.EN.1` (2 nm), line 322 | 69 | 452 |
| `V1.M1.EN.1` (5 nm), line 323 | 70 | 405 |
| `ACTIVE.LUP.1` (n side), line 186 | 20 | 381 |
| `ACTIVE.LUP.1` (p side), line 187 | 22 | 365 |
| `V1.M2.AUX.2`, line 328 | 34 | 197 |
| whole deck | 484 | 2,818 |

KLayout's own means of speeding a run up do not serve this deck. The `threads` setting is used only in
tiled and deep mode, and a flat run on the reduced block took 421 s with one thread and 429 s with
eight. In deep mode with eight threads it took 862 s and 2.0 GB. In tiled mode (10 um tiles, 1 um
borders, eight threads) it was stopped after 30 minutes in `GATE.AUX.2`, which sizes every gate by
1 mm, so that each tile reaches across the whole die. Sharing the rules out between four flat
processes halved the reduced block's time with identical markers, but the slowest single statements
above set a floor.

A flat whole-die run also reports a marker on a via cell once, in the cell, with one of its placements
as the reference. The reduced block's flat run gave 3 `V5.M6.AUX.2` markers where the windows below
give 372, and the reference placement can change from one GDS to another, which made a marker seem
to move between two unchanged layouts (run 2026-12-21-user-guide-trial).

## Sign-off's windows over the whole die

The script now cuts the die into sign-off's grid (columns and rows of the die divided into ceil(size /
10 um) equal steps), writes each window flat with every shape within 0.6 um of it whole and the
nearest tap cell, and runs the deck on each. A marker is kept from the window that holds the lower
left corner of its box, so a marker across a window's edge counts once. `--threads N` runs N windows
side by side.

| layout | windows | wall time, 8 side by side | largest KLayout process | all at once | markers |
|---|---|---|---|---|---|
| reduced start | 30 | 65 s | 434 MB | 3.3 GB | 8,026 |
| full-size start | 224 | 11.0 min | 442 MB | 3.4 GB | 59,825 |
| full-size result (routed rounds) | 224 | 10.8 min | 443 MB | 3.4 GB | 59,816 |

The script itself held the layout in 271 MB, and its slowest window took 48 s. Each full-size run
was made twice, with the same counts by rule.

On the reduced start, every one of the flat run's 7,657 markers is among the windows' 8,026, and the
369 more are the per-placement `V5.M6.AUX.2` markers above. On the full-size start, sign-off ran the
same deck on 45 of the 224 windows, and each of its 45 window reports equals the whole-die run's report
for the same window, marker for marker.

```
deck_die: 59825 markers in 17 of 258 rules, 11.0 min, peak 442 MB a window and 3447 MB in all
layout/deck        pass  the whole die: markers 59825 -> 59816, 0 without a match at the start (sign-off windows: drc_violations 0 -> 0, drc_stock_markers 13347 -> 13345); by rule, for information: M4.S.5 406 -> 398, V1.S.4 8029 -> 8028; lvs pass
```

| rule | whole die, start | whole die, result | sign-off's 45 windows, start |
|---|---|---|---|
| GATE.ACTIVE.S.4 | 46 | 46 | 9 |
| LIG.LISD.S.7 | 2,324 | 2,324 | 738 |
| LIG.S.4-5 | 6,955 | 6,955 | 1,670 |
| LIG.SDT.S.8 | 477 | 477 | 132 |
| M1.S.2 | 423 | 423 | 111 |
| M1.S.4-5 | 5 | 5 | 1 |
| M1.S.6 | 170 | 170 | 41 |
| M4.S.2 | 456 | 456 | 0 |
| M4.S.3 | 822 | 822 | 4 |
| M4.S.4 | 8 | 8 | 0 |
| M4.S.5 | 406 | 398 | 115 |
| M5.S.5 | 20 | 20 | 0 |
| V0.S.1 | 1,124 | 1,124 | 334 |
| V1.S.4 | 8,029 | 8,028 | 1,989 |
| V2.M3.AUX.2 | 10,086 | 10,086 | 2,474 |
| V4.M5.AUX.2 | 25,452 | 25,452 | 5,152 |
| V5.M6.AUX.2 | 3,022 | 3,022 | 577 |
| total | 59,825 | 59,816 | 13,347 |

Sign-off leaves out markers that lie among a black box's own pins. All 456 `M4.S.2` markers and 802 of
the 822 `M4.S.3` markers lie inside the SRAMs' outlines, between their LEF pins, and the whole-die run
keeps them. They are the same in the start and the result, so they match. Every other rule is one that
sign-off counts as stock, so sign-off's judgement over the whole start would also be
`drc_violations 0`. With those runs given to the judge, the pass in routed rounds passed all four bars.

## Not checked

Rules that reach further than the 0.6 um margin see only the window, as in sign-off: the latch-up rule
sees the window's devices and the nearest tap, and `M8.S.8`, `M9.S.8` and the notch rule
`ACTIVE.AUX.3` see no shape that lies wholly beyond the margin. The whole-die runs were not compared with a finished flat
run at full size, which never ended. Windows were run eight side by side. The Makefile gives
`--threads` the machine's core count, 15 here, which was not run, and would need about 6.7 GB.
