# Vt stage: in-place swaps during back-out rounds

The Vt stage of the first full-size pass took 2,447 s against a budget of 10 minutes. These runs found
where the time went and what the fix gained. Both ran `legrandite recover --no-route` on the 890 ps
start (`build/imgpipe/start` as it stood before the 975 ps flow replaced it, configuration
`tests/cases/imgpipe/pass/imgpipe.toml` with that start's periods) while the 975 ps flow ran beside
them, so every time here is inflated by the load (load average 14 to 17 on 15 cores).

## Where the time went

A new breakdown of the time spent waiting on each kind of worker request showed that timing
(`lg::summary`, `lg::endpoints -changed`, `lg::electrical`) took 287 of the first batch's 351 s. In a
session of its own on the same start (func/SS), each part of a timing request was measured:

```
TIME read_patch 379 ms           (lg::read_spef of 160 nets, -increment)
TIME wns_after_patch 19110 ms    (first slack query after it)
TIME walk 1900 ms                (every endpoint's setup and hold slack)
TIME limits 1185 ms              (slew, capacitance and fanout checks)
```

Reading parasitics, however few nets, makes the timer update the whole block. Every swap and every
back-out made its cells again and read their nets' parasitics, so each back-out round cost a full
update in every worker.

## Fix

The Vt stage now swaps masters in place (`dbInst swapMaster`) in its back-out rounds, which the timer
updates incrementally, and makes the swapped cells again, with their parasitics, once per batch when
the batch passes (`lg::true_up`). The batch is then timed again and kept only if it still passes.

| figure | cells remade at once | in place, remade per batch |
|---|---|---|
| first batch (s) | 351 | 220 |
| second batch (s) | 422 | 190 |
| a back-out round, first batch (s) | 25 to 42 | 6 to 15 |
| back-out sequence of the first batch | 227, 130, 149, 41, 23, 22, 25, 11, 2 | the same |
| whole Vt stage (s) | 2,447 (first full-size pass, after 13 buffer removals) | 1,566 |
| swaps kept | 12,281 | 11,389 |
| typical leakage, tool's figure (nW) | 209,402.6 -> 71,326.0 | 209,402.6 -> 71,623.1 |

The old run was stopped after its second batch, so the whole-stage figure of the old method comes from
the first full-size pass, which ran on the same start after its physical stage. The two whole-stage
figures are therefore not from identical inputs.

In the new run timing still took 1,130 s of 1,566, in 65 rounds over 9 batches. Most rounds were
spent on the setup TNS of func/SS, which was -10.9 ps at this start: the stage may not make TNS worse,
and 2,397 of the first pass's 3,807 back-outs were charged to it. A start with no negative slack has
no such rounds.

## Checked and not checked

A block test (`test_true_up.py`) swaps 300 cells of the reduced block in place, swaps every third one
back, remakes them and compares every endpoint with fresh workers loaded from the written database.
In-place swaps left no error of their own there. The test fails, and is kept as a listed miss,
because a fresh load of the edited layout lets the sign-off SDC helper choose other I/O reference
registers, which moved ten port paths of func/TT by 0.0906 ps. The pass therefore now times its
result in fresh workers for its verdict. That change was not in the runs above.
