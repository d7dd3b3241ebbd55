# Reduced block: detailed routing without the clock tree's spacing rule

Detailed routing took 23 of the reduced block's 34 flow minutes on 4 cores, although global routing
found the block nearly empty (5.9% of the derated tracks used, 12.8% on M2, no overflow). Every one of
the 534 markers after the first pass lay in the logic between the SRAMs, none at the SRAM pins, the
die edge or the ports, and two thirds of them were on M2:

```
[INFO DRT-0199]   Number of violations = 534.
Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
Recheck              0    106      0     55      0     16      0      3
eolKeepOut           0    159      0     20      0      3      0      0
[INFO DRT-0267] cpu time = 00:24:37, elapsed time = 00:06:35, memory = 2388.05 (MB), peak = 2760.96 (MB)
```

A profile of the same pass on a copy spent about a third of its samples in the router's spacing-cost
updates (`frLayer::getMinSpacingValue` alone took 21%). The tree builder gives the upper half
of each clock tree's levels a rule of double spacing on every layer. The block's three clocks and 44
clock gates give it 32 small trees, so 122 of its 3,800 nets carried the rule (CTS_NDR_0 to
CTS_NDR_31). The full-size block has 168 such nets among 64,000.

## Experiments on the routed database

The first pass of detailed routing was rerun alone on a copy of `5_1_grt.odb`, one change at a time.

| change | threads | CPU of pass 0 | markers after pass 0 |
|---|---|---|---|
| none | 2 | 24:11 | 534 |
| top routing layer M6 (M7 carries no guide) | 2 | 24:09 | 534 |
| global route again, stock adjustment 0.25 | 2 | 23:09 | 474 |
| global route again, M2 0.6 and M3 0.45 | 2 | 22:34 | 495 |
| rule taken off the 122 clock nets | 4 | 7:35 | 463 |

Only the clock rule mattered. The block's tree is now built with `-apply_ndr none` (`CTS_ARGS` in
`imgpipe_mini.mk`), and the full-size block keeps its settings.

## Flow run

`make imgpipe_mini-start NUM_CORES=4` from synthesis results, with a full-size flow on 11 threads
beside it (load average about 20), so the stages other than routing ran about 20% slower than before.

| stage | before (s) | after (s) |
|---|---|---|
| synthesis | 54 | 56 |
| floorplan | 98 | 109 |
| placement | 125 | 151 |
| clock tree | 56 | 78 |
| global route | 211 | 262 |
| detailed route | 1,395 | 237 |
| fill and report | 95 | 110 |
| total | 2,033 | 1,002 |

| detailed route pass | before: CPU, elapsed, markers | after: CPU, elapsed, markers |
|---|---|---|
| 0 | 24:37, 6:35, 534 | 3:21, 0:54, 476 |
| 1 | 32:34, 8:27, 29 | 3:39, 0:58, 37 |
| 2 | 8:32, 4:40, 16 | 0:51, 0:22, 23 |
| 3 | 2:29, 1:52, 0 | 0:06, 0:04, 0 |

The tree kept its 217 buffers and 253 clock nets. Wirelength went from 10,027 to 9,973 um and vias
from 28,576 to 28,257.

## Sign-off

`signoff run signoff/imgpipe_mini.toml` passed all 27 checks that apply (lock, frozen, antenna,
rebuilt, levels, goals and faults do not apply), drc, lvs and clocks among them. Clock skew was
22.9 ps and clock slew 16.3 ps.

| figure | before | after |
|---|---|---|
| setup slack, worst (func/SS, pixel/SS) | 2.4 ps | 0.3 ps |
| hold slack, worst (func/FF) | 8.8 ps | 7.8 ps |
| router markers | 0 | 0 |

The worst setup path ends at a clock gate's enable in the register block.

## Again with repair after power recovery

The flow was run once more on the sources that repair slew and timing again after power recovery,
from synthesis, beside the same full-size flow. The start built from those sources with the rule on
is the comparison.

| figure | rule on | rule off |
|---|---|---|
| flow, synthesis to report | 2,760 s | 1,137 s |
| detailed route | 1,965 s | 255 s |
| detailed route, CPU | 1:22:32 | 8:03 |
| setup slack, worst | 3.8 ps (func/SS) | 5.3 ps (func/SS) |
| hold slack, worst | 10.1 ps (func/FF) | 9.1 ps (func/FF) |
| clock skew, clock slew | 23.0 ps, 16.4 ps | 22.9 ps, 16.6 ps |

Sign-off passed all 27 checks that apply on this start too.

## Not met or not run

Every start above misses the 22 to 44 ps of setup slack that a start must have, and this change does
not address that. The Vt-only pass, the bars, the planted faults and the ECO route test were not run
on the start of this record's own build folder; `make test` runs them on the start it builds. Building the tree with the
rule on the roots alone (`-apply_ndr root_only`) was not tried.
