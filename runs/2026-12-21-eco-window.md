# ECO route: cropped scratch session, and special wiring on the first route

These runs decided how the physical stage's scratch route was made faster. The reduced block's start
(`build/imgpipe_mini/start`, database identical to the one in the earlier records) was routed with
2 router threads while the full-size flow ran beside it (load average about 19 on 15 cores), so the
times are inflated, but each pair ran under the same load. The moves came from a pass with
`batch_nets = 10`, `noise_radius_um = 0.5` and `noise_ps = 1.5`: 80 moves touching 132 nets, and the
first 10 of them (15 nets) for the small case.

## Where the time went

A router tile with no net in it costs almost nothing (about 50 us in a verbose log on gcd). The cost
was in pin access over the whole die, and in the held nets near the routed ones, which were held as
FIXED wiring so that the router would see their corners.

## Cropping to windows

The scratch session now keeps only windows around the changed nets' guides, widened by 3 um and
snapped to the global-route grid. Cells, held wiring and rows outside them are dropped.

| moves / nets | scratch session | route (s) | pin access (s) | passes 0 and 1 (s) | result |
|---|---|---|---|---|---|
| 80 / 132 | whole die | 1,024 | 130 | 440 / 419 | clean, 10,027.134 -> 10,003.545 um |
| 80 / 132 | 2 windows, 40% of the die | 917 | 105 | 380 / 392 | clean, 10,027.134 -> 10,002.705 um |
| 10 / 15 | whole die | 717 | 103 | 274 / 334 | clean |
| 10 / 15 | 3 windows, 16% of the die | 317 | 46 | 139 / 128 | clean |

Every route above kept all 3,630 (or 3,779) held nets unchanged and left no marker and no open.
The crop pays in proportion to the die that it leaves out, so it matters most at full size, where the
die is about eight times larger. The 132 nets and their neighbours covered 40% of the reduced block.

## Special wiring on the first route

With every held net as special wiring, 10 moves routed in 88 s, and 80 moves in 192 s, but the 80
left 6 corner-spacing markers beside held nets, as the earlier record found. The first route now
holds every other net as special wiring, and only the retry holds the named nets' neighbours FIXED:

```
[physical] scratch route cropped to 2 windows of 1042 um2, 40% of the die
[physical] routed 132 nets, 0 router violations (158.1 s)
[physical] route check failed on attempt 1: 6 faults, first: marker: Corner Spacing on M2 at 31.098 34.695 um
[physical] ECO route attempt 2: 8 named nets rerouted, 4 blockages
[physical] scratch route cropped to 1 window of 478 um2, 19% of the die
[physical] routed 8 nets, 0 router violations (347.3 s)
[physical] route check clean: no new marker, no open, 3626 held nets unchanged, 253 of them clock or dont_touch
```

The two routes took 505 s against 917 s for one route with FIXED neighbours. The retry of 8 nets
still costs twice the first route of 132, because of its FIXED wiring. Holding only the nets that a
marker names FIXED would be cheaper, but a retry could then meet another special net's corner and
drop the stage, so it was not done.

## A stage dropped by timing

The pass that made the second table went on to extraction. One endpoint came back 0.02 ps below its
verification floor, the move nearest to it was backed out, and the second round left the same
endpoint at the same slack, so the stage was dropped and the Vt stage ran on the start's wiring:

```
extraction: 1 floors broken after routing, first setup func/SS pipeline/gen_edge.edges/gen_lane[0].gx_pos_q[8]$_DFFE_PN_/D 2.56 < 2.58
extraction: physical stage dropped: timing after the second route: setup func/SS ... 2.56 < 2.58
done: leakage at TT: 17156.282 -> 7789.288 nW (54.60% saved); meets every floor
```

The endpoint starts 0.18 ps above the scenario's worst slack, so its floor is its own start slack, and
it lies outside the 0.5 um reach that this configuration gave the selection. Its loss came from the
reroute of a neighbour, not from a move on its path. This is the fallback of the specification's
step 6, and the written result is the Vt-only pass's exactly (870 swaps, 54.60%).

## Not run

The full-size block has not been routed this way yet, and no result of these routes was judged by
sign-off. Routes in a cropped session differ from uncropped ones (39 against 73 violations after the
first pass, both clean at the end), so a noise report made before the change must be measured again.
