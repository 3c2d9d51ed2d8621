# Filter bank: the tool's first run

`make augment BLOCK=firbank AUGMENT_CORES=8` ran once on the frozen filter bank (its fifth flow run, mission clock 10.5 ns, the block's own grid), with the tool's defaults and the engine of commit 70b4073, from settings written from the user guide alone (the setup record). Nothing of the engine or the flow was changed for the block before or during the run. This is the block's never-tuned figure, and it stays on record as it is.

The run was made in three parts. The first stopped in the start's power runs before the tool planned, because the filter workload was named without its seed (the setup record, finding 14). The second planned, guarded, verified and withdrew, and was stopped while signoff judged round 1 for the record, when the disk of the machine filled and every run of the session ended. The third resumed from the kept stages (the two signoff folders left without a report were removed by hand first, since the flow stops on an empty `report.json` instead of running again) and judged.

## Outcome

No change list kept timing, so the flow judged round 1 for the record only. Bar 1 and bar 3 are missed; bars 2 and 4, routing, DRC and LVS are met.

    augment: bar: drop	filter	slow	augmented	MISSED	worst_drop: FAIL: worst sum 2.369 mV against 2.912 mV at the start, a cut of 18.65% (bar 25%)
    augment: bar: drop	test	slow	augmented	MISSED	worst_drop: FAIL: worst sum 1.654 mV against 2.037 mV at the start, a cut of 18.80% (bar 25%)

    augment: round 1: mode filter start_mv 2.912 target_mv 1.951 end_mv 2.282 cut_pct 21.6
    augment: round 1: mode test start_mv 2.037 target_mv 1.365 end_mv 1.601 cut_pct 21.4
    augment: round 1: additions 2098 added 2098 withdrawn 0 zero_charge_in_reach 729 rounds 12 elements_over_limit 0 stop {rounds exhausted} seconds 209.5
    augment: round1, guard pass 4: 16 of 2761 guarded nets changed at 36 nodes, -102.8780 fF in all
    augment: round1: guarded nets still change after 4 passes; timing decides
    augment: timing in round1 is worse than the unedited rerun
    augment: round 2 gives the list of round1 again, so no later round can differ
    augment: no change list kept timing; judging round1 for the record only

| Figure | Start | Round 1 (judged for the record) |
|---|---|---|
| engine's cut, filter and test | | 21.6%, 21.4% (target 33%, stopped at its 12 rounds) |
| judged drop, filter and test (bar 1) | 2.912, 2.037 mV | 2.369, 1.654 mV, a cut of 18.65% and 18.80%: missed |
| worst element against its limit (bar 2) | 0.157 | 0.158 (filter, fast): met |
| signoff's worst setup and hold slack | -2.062489, 0.024271 ns | -2.062489, 0.024306 ns |
| routing, DRC, LVS, frozen, supply shapes | pass | pass |
| guard | 2,761 guarded nets | 16 still changed after 4 passes and 395 withdrawals, among them `clk` and three clock tree nets |
| verify (bar 3) | | every slack, TNS, slew and capacitance figure equal; the reference pins of 208 port delays changed in both modes at slow |
| final list | | round 1 after the guard's withdrawals, 1,703 additions |

## What the reports say

The plan ran out of rounds, not of candidates: the engine's default of 12 rounds ended with the drop still above target, which no other block's plan has reached. Near the worst instances the refusals were 10,698 blocked stack layers, 4,640 critical neighbours, 4,353 occupied tracks, 1,872 spacing and 1,044 places with no candidate. The plan's families were 806 second top cuts, 743 crossing upgrades, 247 side stacks, 142 further side stacks, 94 signal straps, 37 rail bypasses, 11 vertical straps, 8 macro straps, 7 top strap pieces, 2 top straps and 1 signal strap piece. Each kind's share of the judged cut was not measured.

The guard found guarded nets changed by the augmented block's extraction at long nodes (up to 13 fF on one 420 um node of `net5785`, and -102.9 fF over 36 nodes), all of them decreases. Withdrawing every addition within 8.4, 16.8 and then 33.6 um of those nodes left the same 16 nets changed by the same amounts, so the additions near them do not cause the change; it was not traced further. Among them are the mission clock and three of its tree nets, whose changed delay moves the mean clock arrival, and the constraints then take 208 port delays from other reference registers, which verify fails. Round 2 protected 20 nets and planned the same list, since none of its additions lay near them.

The plan's calibration against the start's judged voltages agreed within 0.06% on the worst 1% of cells and 0.16% on the SRAMs in both modes, so the engine models this grid as signoff does. The plan took 210 s of engine time on 27,910 cells.

## Not done

The cause of the guarded nets' change was not found, and the engine and flow were not changed for it, so the block was not run again, and the link controller and the encryption engine were not rerun for a fix. Each candidate kind's share of the judged cut was not measured.

The picture `runs/firbank_additions.png` (`tools/additions_picture.tcl` on round 1's block after the guard's last withdrawal, `build/augment_firbank/round1/guard4/apply/augmented.odb`, halved with `convert -resize 50% -colors 64`) draws the 1,703 additions over the placement, each at least 10 um wide: via stacks as Metal2 squares (red), crossing arrays as TopMetal1 squares (cyan), straps on their own layers. The two stacked SRAM pairs and the bands of logic above, between and below them show as the placement.

## Cause of the guarded nets' change

The 16 guarded nets changed because of how OpenRCX files wires. It keeps the wires of each track in lists without overlaps, and a wire that overlaps a longer one in part can cut that one short from its own start to the longer wire's far end. Many of the run's Metal5 landing pads overlapped a 1.2 um Metal5 stripe of the block's grid and reached past its edge. Each such pad took the stripe away from its neighbours over the rest of the stripe's length, up to 400 um from the pad, which no keep-out or withdrawal near the changed nodes could reach.

Probes on the first run's blocks, each extracted as the guard extracts and compared with the start's extraction (`tcl/guard.tcl`), found it:

| Probe | Guarded nets changed |
|---|---|
| round 1 after the guard's last withdrawal (1,703 additions), as applied | 16 (-102.9 fF) |
| the same without every added wire below TopMetal1 | 0 |
| the same without the added Metal5 wires only | 0 |
| the same without the 710 added Metal5 wires that overlap a stripe in part | 0 |
| the same without the 227 added wires inside a stripe | 16 |
| the start with one pad 2.3 um long over the VSS stripe at y = 638.82 um, 0.24 um past its upper edge, at x = 529 um | `_14098_` -15.96 fF |
| the same pad at x = 800 um | `_14098_` -8.73 fF |
| the same pad past the stripe's lower edge, inside it, or abutting its upper edge | `_14098_` unchanged |
| round 1's list with each overlapping wire drawn as its parts outside the stripe | 0 |

`_14098_` runs on Metal5 0.56 um above that stripe from x = 624 to 1,018 um, so the pad at x = 800 um took 55% of the change, the part of the wire right of it. The other blocks' grids carry Metal5 only over their SRAMs and have no signal wire along a Metal5 stripe, which is why the first two blocks never showed it.

Apply now draws each added wire clear of the start's supply wires of its net on its layer: a wire that overlaps one in part is drawn as its parts outside it, which abut it, and `supply_diff.tcl` expects the wires so drawn (commit a809e09, the specification's Extractor reach, rule 6). The merged metal is the same, so the rules, connectivity and resistance are too. A piece that is an odd number of units wide across its run is turned to run along its even side, and a piece that is odd both ways stops apply before it writes anything (commit c10f0b4; none of the recorded lists of the three blocks makes one). Script test `overlap_case` extracts a small block of its own with such pads and fails on both earlier applies.

## Second run, with the fix

`make augment BLOCK=firbank AUGMENT_CORES=8 AUGMENT_DIR=build/augment_firbank_v3` on the same frozen start, with the engine and flow of commit a809e09, beside the encryption engine's rerun:

    augment: round1, guard pass 1: PASS: the extracted capacitance of all 2761 guarded nets is unchanged
    verify: mode filter at slow keeps the reference pins of all 208 port delays
    verify: PASS: no mode or corner is worse than the unedited rerun
    augment: round 1 keeps timing, but the judged cut in mode test is 21.35%, 5.65 points short of 27%, so round 2 plans to a target of 61.35% and protects nothing new
    augment: round 2 keeps timing, but the judged cut in mode test is 21.45%, 5.55 points short of 27%, and its plan ran out of legal candidates, so round 3 is skipped
    augment: bar: drop	filter	slow	augmented	MISSED	worst_drop: FAIL: worst sum 2.281 mV against 2.912 mV at the start, a cut of 21.67% (bar 25%)
    augment: bar: drop	test	slow	augmented	MISSED	worst_drop: FAIL: worst sum 1.600 mV against 2.037 mV at the start, a cut of 21.45% (bar 25%)

| Figure | First run | Second run |
|---|---|---|
| guard | 16 guarded nets changed after 4 passes and 395 withdrawals | every guarded net unchanged in pass 1 of both rounds |
| verify (bar 3) | 208 port delays' reference pins changed | every slack, TNS, slew and capacitance figure equal, every reference pin kept |
| final list | round 1 after withdrawals, 1,703 additions, judged for the record | round 2, 2,609 additions, kept timing |
| judged drop, filter and test (bar 1) | 2.369, 1.654 mV (18.65%, 18.80%) | 2.281, 1.600 mV (21.67%, 21.45%): missed |
| engine against the judge | | within 0.10% on the worst 1% of cells in both modes |
| worst element against its limit (bar 2) | 0.158 | 0.200 (VSS Metal1, filter, fast): met |
| signoff's setup and hold slack, slow and fast, both modes | equal to the start | equal to the start (-2.062489 ns setup at slow in filter) |
| routing, DRC, LVS, frozen, supply shapes | pass | pass |
| time | | 1,753 s on 8 cores; plans 212 s and 233 s |

Bar 1 is still missed, now with a list that verify made final, and no kind of refusal holds it.

The picture `runs/firbank_additions_v3.png` draws the second run's final block as the first run's picture does (`tools/additions_picture.tcl` on `build/augment_firbank_v3/final/augmented.odb`, halved with `convert -resize 50% -colors 64`). It marks every added shape at least 10 um wide, so the Metal5 pads and pieces along the stripes over the SRAMs run together into red bands, as in the first picture.

### What holds the cut

`tools/lift_sources.tcl` planned the same export once for each refusal source lifted alone (`runs/firbank_lift_sources.tsv`, a what-if for each, no list applied). No source moves the engine's cut by more than 0.8 points: the decisive paths 22.4% and 22.2%, nets near a limit 22.1% and 21.8%, the side-input cones 22.0% and 21.8%, and clock nets, dont-touch nets, protected paths, blocked stack layers, occupied tracks and critical neighbours 21.5% to 21.6%. The worst instance stays a tie cell at the delay memory's lower left corner (`u_delay_ram.g_column[1].g_512x64.u_macro_436`, x = 170 um, y = 646 um) in every plan. One more what-if lifted every one of those sources together, with the side-input cones and protection depth at zero: it planned 2,065 additions to 25.0% and 24.8% by the engine, at the bar and short of verify's 27%, and the worst instance's VSS bounce fell only from 1.305 to 1.290 mV. Its refusals near the worst instances were still 14,582 blocked stack layers (stacks that the lift does not free, such as those blocked by other supply metal), 10,650 spacing, 5,761 occupied tracks and 3,129 places with no candidate.

The engine's breakdown of that instance's drop over the grid (`drop_breakdown`, filter, slow) shows where it sits:

| Net | Whole drop | Metal1 rail | Via1, Via2, Via3 stack | Via4 | TopVia1 | TopVia2 | Rest |
|---|---|---|---|---|---|---|---|
| VSS at the start | 1.592 mV | 0.339 | 0.598 | 0.229 | 0.079 | 0.224 | 0.123 |
| VSS after round 1's plan | 1.305 mV | 0.325 | 0.611 | 0.194 | 0.055 | 0.036 | 0.084 |
| VDD at the start | 1.263 mV | 0.144 | 0.391 | 0.232 | 0.097 | 0.274 | 0.125 |
| VDD after round 1's plan | 0.977 mV | 0.132 | 0.392 | 0.236 | 0.097 | 0.045 | 0.075 |

The crossing arrays took the TopVia2 share away, and what is left, 87% of the VSS drop, is the Metal1 rail and the block grid's one stack of 1 by 3 cuts per rail where it crosses a Metal4 stripe, then Via4. Only more stacks from those rails to new Metal4 wires would lower it. The rails end 1 um short of the SRAM, so the cells there are fed from one side, by the stripes at x = 152.5 um (VSS) and 167.6 um (VDD). Near the worst instances the final plan refused 17,240 candidates for a blocked stack layer, 12,606 for a keep-out, 7,108 for a critical neighbour and 6,409 for an occupied track. Since lifting any one of these frees nothing that helps, the candidates there are held by more than one of them at once.

### Additions by kind and each kind's share

The engine analyzed the final list whole, each kind alone and the list without each kind (`tools/kind_shares.tcl`, `runs/firbank_kind_shares.tsv`); the engine is within 0.10% of the judge on this list. Subsets that break a rule that another kind's metal met are analyzed all the same and counted.

| Kind | Additions | That kind alone, filter and test | Lost without it, filter and test |
|---|---|---|---|
| crossing upgrade (TopVia2 arrays) | 915 | 17.10%, 17.28% | 0.489 mV, 0.343 mV |
| via stack | 1,492 | 4.64%, 4.32% | 0.075 mV, 0.052 mV |
| strap in a free signal track | 181 | 2.40%, 2.06% | 0.005 mV, 0.003 mV |
| TopMetal1 strap | 13 | 0.38%, 0.34% | 0.001 mV, none |
| Metal5 strap over SRAM pins | 8 | none | none |
| whole list | 2,609 | 21.67%, 21.40% | |

On this grid the crossing arrays, via metal that the extractor never reads, do four fifths of the cut, as the design review's U5 feared of a mesh at twice the platform's pitch. They do not meet bar 1 on their own, and the straps beside signal wires add little, since the remaining drop is in the rails' stacks.

## Third run, with mesh side stacks

The second run's breakdown put 87% of the worst instance's VSS drop in the Metal1 rail, the grid's single 1 by 3 stack from each rail to a Metal4 stripe, and Via4, and no candidate kind relieved that stack: the side stacks stood only beside the TopMetal1 columns. The engine of commit 38d193c adds mesh side stacks. Every vertical mesh layer between the rails and the upper layer (Metal4 here) gets side stacks from the rail to the layer under it, joined to the stock stack's Metal3 pad, where the start's metal covers the rail (specification, Candidates; engine test `mesh_side_stacks`). A what-if plan of that engine on the second run's export reached 23.7% and 23.4% against 21.6% and 21.4%. The platform's grid has no such layer, so the other blocks' lists are unchanged (below).

`make augment BLOCK=firbank AUGMENT_CORES=8 AUGMENT_DIR=build/augment_firbank_v4`, the same frozen start, engine and flow of 38d193c:

    augment: round 3 keeps timing, but the judged cut in mode test is 23.51%, 3.49 points short of 27% after the last round, whose plan stopped at rounds exhausted
    augment: bar: drop	filter	slow	augmented	MISSED	worst_drop: FAIL: worst sum 2.220 mV against 2.912 mV at the start, a cut of 23.76% (bar 25%)
    augment: bar: drop	test	slow	augmented	MISSED	worst_drop: FAIL: worst sum 1.558 mV against 2.037 mV at the start, a cut of 23.51% (bar 25%)

| Figure | Second run | Third run |
|---|---|---|
| rounds, judged cut filter and test | 1: 21.63, 21.35; 2: 21.67, 21.45 | 1: 23.59, 23.37; 2: 23.70, 23.42; 3: 23.76, 23.51 |
| judged drop, filter and test (bar 1) | 2.281, 1.600 mV: missed | 2.220, 1.558 mV (23.76%, 23.51%): missed |
| worst element against its limit (bar 2) | 0.200 | 0.199 (VSS Metal1, filter, fast): met |
| signoff's setup and hold slack | equal to the start | equal to the start (-2.062489 and +0.024271 ns) |
| guard, verify (bar 3) | every guarded net unchanged in pass 1 | in each round one guarded net changed by 0.139 fF at two nodes, 14 additions were withdrawn and pass 2 found every net unchanged; every timing figure and reference pin kept |
| routing, DRC, LVS, frozen, supply shapes | pass | pass |
| final list | round 2, 2,609 additions | round 3, 3,886 additions (1,038 mesh side stacks and 233 further along the rail) |
| time | 1,753 s | 2,750 s on 8 cores beside three other runs; plans 267, 292 and 290 s |

The engine agreed with the judge within 0.1 point in every round. Each kind's share (`tools/kind_shares.tcl`, the engine on the final list, `runs/firbank_v4_kind_shares.tsv`):

| Kind | Additions | That kind alone, filter and test | Lost without it, filter and test |
|---|---|---|---|
| crossing upgrade | 927 | 17.10%, 17.28% | 0.485 mV, 0.342 mV |
| via stack, mesh side stacks included | 2,771 | 6.83%, 6.48% | 0.134 mV, 0.095 mV |
| strap in a free signal track | 167 | 2.40%, 2.06% | 0.004 mV, 0.004 mV |
| TopMetal1 strap | 13 | 0.38%, 0.34% | none |
| Metal5 strap over SRAM pins | 8 | none | none |
| whole list | 3,886 | 23.73%, 23.51% | |

### What holds the cut now

The worst instances are the same as before, four clock buffers and a placement buffer on the row at y = 642.6 um just left of the delay memory's lower left corner (x = 144 to 170 um). Their VSS bounce fell only from 1.592 to 1.306 mV, and the engine's breakdown at `place5915` after round 1 still gives 0.20 mV to each of Via1, Via2 and Via3, as at the start: no mesh side stack was placed at that rail's crossings. Every hot spot of round 3's plan but 58 of 1,085 names `keep-out: critical path reach` of a net as its reason, and near the corner (x = 100 to 220 um, y = 600 to 690 um) the plan refused 1,393 candidates for such keep-outs, 539 for a blocked stack layer and 383 for a critical neighbour. The nets are on paths that miss the 10.5 ns clock by up to 2 ns (`_13542_`, `returned[9]`, `u_mac.sample[0][17]`), which get no coupling budget, so the extractor's reach around them is kept clear and a stack there would change them. The reason column names only the first refusal, so `tools/lift_sources.tcl` planned the third run's export once for each source lifted alone (`runs/firbank_v4_lift_sources.tsv`). No lift moves `place5915`'s VSS bounce from 1.30 to 1.31 mV. Lifting the decisive paths gives 25.5% and 25.3% by the engine, lowering its VDD drop from 0.92 to 0.87 mV, and every other source gives 24.7% at most. With every source lifted together, the side-input cones and protection depth at zero, the engine reaches 30.3% and 30.1%, yet the VSS bounce there falls only to 1.27 mV, and the stacks on the VSS rails within 20 um of that corner are then refused for spacing (123) and blocked stack layers (87), which the lift does not free where other nets' wires or other supply metal stand. So the VSS side of the worst place is held by space on Metal2 and Metal3, which no setting frees, and the reach keep-outs of nets on failing paths hold about two points on its VDD side. The third attempt relieved the stacks elsewhere but not at the one corner that sets the worst drop.

The second revision of the block (`firbank_r2`, a clock that signoff reads 3.7% short instead of 20%) met every bar in round 1 with the same engine (runs/firbank_r2_augment.md). Its start has no such hot spot at that corner (2.09 mV there at most, against 2.86 mV on this start), so its run does not show whether a start with fewer failing paths frees that corner.

## Not done

- Bar 1 is missed after three attempts: the first run (18.65%, 18.80%), the second with apply drawing added wires clear of the stripes (21.67%, 21.45%), and the third with mesh side stacks (23.76%, 23.51%, the best). The cause is the hot spot at the delay memory's lower left corner, where the rails end at the SRAM and are fed from one side. There the signal wiring on Metal2 and Metal3 leaves no room for the stacks that would relieve the VSS rails' stacks, and the reach keep-outs of nets on paths that miss the clock by up to 2 ns hold about two more points on the VDD side.
- The second run's clock was not revised on this block. The revision is a block of its own, frozen before the tool ran on it.
