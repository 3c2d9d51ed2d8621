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
