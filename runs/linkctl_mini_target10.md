# Smallest link controller, plan at a 10% target

A flow run on `linkctl_mini` with the engine's target set to 10% of its start (`AUGMENT_TARGET=10`, far beyond the default 67%) failed in its first plan step. The engine ran all 12 of its rounds and packed 4,696 additions, and then the closing `check_changes` of `tcl/plan.tcl` refused one of them:

    check_changes: 4696 additions, 1 violations
    plan: violation: pdnaug_1707 enclosure Metal4 {cut at (234.595 158.665 234.785 158.855) needs 0.005 and 0.050 um of Metal4}

The engine must never plan an addition that its own rule check then refuses, so this run decided a fix to the rule checks.

## How it was run

Only the plan step was run again, from the files that the failed run kept: its exported block DEF, net and path budgets, the power of both modes at both corners, and the judge's slow-corner VDD and VSS voltages of the start. `tcl/plan.tcl` got the arguments that `flows/augment.tcl` gives it, with `-target_pct 10`, and the same step was also run at the default 67%. The engine was a Release build. The machine was shared with other runs (a one-minute load near 14 on 15 cores), so the times below depend on the load.

| | Engine of 9140557 | Engine of 39a96ec |
|---|---|---|
| additions at 10% | 4,696 in 12 rounds, stop `rounds exhausted` | the same list, byte for byte |
| engine cut at 10%, func / loopback | 33.3% / 34.3% | the same |
| `check_changes` at 10% | 1 violation | 0 violations |
| `tcl/plan.tcl` at 10% | fails, `check_changes found 1 violations` | `plan: done` |
| wall time of the step at 10% | 130 s | 61 s |
| additions at 67% | 1,860 in 10 rounds, stop `no legal candidate left`, 0 violations | the same list, byte for byte |

Commit 2ee9b80 alone (the first fix below) also gave the same list at both targets with 0 violations. At other targets the two engines wrote the same list as well, and only the old one failed, always on the same Via4 cut at (234.595 158.665 234.785 158.855):

| Target | Additions | `check_changes`, engine of 9140557 | `check_changes`, engine of 39a96ec |
|---|---|---|---|
| 5% | 4,730 | 1 violation (pdnaug_1708, enclosure Metal4) | 0 |
| 10% | 4,696 | 1 violation (pdnaug_1707, enclosure Metal4) | 0 |
| 20% | 4,523 | 1 violation (pdnaug_1868, enclosure Metal4) | 0 |
| 30% | 4,202 | 1 violation (pdnaug_1989, enclosure Metal4) | 0 |
| 50% | 2,969 | 0 | 0 |
| 67% | 1,860 | 0 | 0 |

## Cause

pdnaug_1707 is a via stack of round 2: a Metal5 piece from x 226.6 to 235.65 um at y 158.76 um, with 1 by 5 arrays of Via1 to Via4 at its end. pdnaug_2983 is a vertical Metal4 strap of round 3, 0.77 um wide, from x 234.815 to 235.585 um and y 152.36 to 166.54 um. It overlaps the stack's Metal4 pads, and its left edge lies 0.03 um right of their first cut. The layout is legal, since the pad alone encloses that cut by 0.005 and 0.05 um.

The enclosure check grows the cut by the enclosure in both orientations, takes the net's metal near the two grown boxes, clips it to each box and compares the area of the union with the box's own. The strap reaches into the wider box but stops 0.025 um short of the other. `Rect::intersection` of two boxes that do not meet returned the gap between them, because the box constructor orders its corners. So the 0.025 by 0.29 um gap counted as metal, the union came to 0.06525 um2 against 0.058 um2, and the cut was reported as not enclosed. When the stack was planned the strap was not there, and the strap's own check looks at its own cuts only. Both passed as candidates, and only `check_changes`, which checks every addition against all the others, saw the pair.

The same false gap entered the merged-width and density checks and the shielding test of same-net spacing, where it could only make a check stricter than meant. The lists above show that none of these decided a candidate on this block.

Reading the other rules for the same kind of order dependence found one more. A via's cuts on wide metal (`MINIMUMCUT 2 WIDTH 1.4`) were counted from its own array, while a wide wire counted the cuts under it grouped by distance and left out its own. In a small case a 1.46 um Metal5 wire over two single-cut Via4 arrays 0.41 um apart was legal as a candidate, and `check_changes` then refused the arrays. No plan has been seen to do this.

## Fix

`Rect::intersection` returns an empty box when the boxes do not meet (2ee9b80). The via check and the metal check count the cuts under wide metal in one way, grouped by distance with the candidate's own cuts included (39a96ec). The specification's Free space and rules section states that every rule must give the same answer whichever shape came first.

| Test | Without the fix | With it |
|---|---|---|
| `engine_stack_enclosure`: the stack and the strap on the grid block, checked in both orders and together | fails 2 of 6 checks (`check_changes` finds the enclosure, and the Via4 array is refused beside the strap) | passes, and pads cut 0.02 um short of the cut are still refused |
| `engine_minimum_cut_group`: two single cuts under a 1.46 um Metal5 wire | fails 1 of 6 checks (`check_changes` finds the minimum cut) | passes, and one cut alone is still refused by both checks |
| `unit_rules`, box intersections | fails 1 check (boxes 0.025 um apart give the gap between them) | passes |

## Not done

- Apply, guard, verify and signoff were not run on the 10% list, so its judged drop and timing are unknown.
- The full-size blocks were not planned again with the fixed engine.
- The engine does not check the earlier additions again when it accepts a candidate. It relies on every rule being independent of order. The widened-spacing check, which compares merged widths before and after a candidate, was read but not shown to be independent of order.
