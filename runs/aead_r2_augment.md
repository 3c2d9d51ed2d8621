# Encryption engine, second revision: the tool's run on the hot region

`make augment BLOCK=aead_r2` ran with its default three rounds on the start of stock flow run 8 (runs/aead_r2_flow.md), at commit b4d5d44, on a machine shared with the link controller's ECO run. The block was frozen (`blocks/aead_r2/manifest.sha256`) before the run. Signoff judged the start and the augmented block in fresh processes, in both workload modes, encrypt and decrypt. Bar 1 is missed in both modes. Bars 2, 3 and 4 are met, and DRC and LVS pass.

    augment: round 1 keeps timing, but the judged cut in mode encrypt is 18.63%, 8.37 points short of 27%, and its plan ran out of legal candidates, so rounds 2 to 3 are skipped
    augment: round: round1	67	437	no legal candidate left	kept	encrypt 18.63, decrypt 18.64	drop short, no legal candidate left, rounds 2 to 3 are skipped
    augment: FAIL: 2 bars missed

## The hot region at the start

`tools/power_map.tcl` drew the power-density and drop maps of the start on tiles of 52.3 by 52.2 um (`runs/aead_r2_power_map.png`, with `runs/aead_r2_power_map_summary.txt` and `runs/aead_r2_power_map_tiles.tsv`, all written by that script). It took the per-instance power of signoff's workload runs at the slow corner from the tool's export (`build/augment_aead_r2/export/power_*_slow.tsv`), the drop from the start's signoff runs, and as the group the state, key, round-constant and round-counter registers with their logic cones (`PDNAUG_GROUP="u_aes.result* u_aes.round_key* u_aes.rcon* u_aes.step*"`). It takes as the hot region the tiles where the group draws at least half of the power in every mode.

| Figure | encrypt | decrypt |
|---|---|---|
| power in all | 23.991 mW | 24.027 mW |
| the group's power | 13.477 mW (56.2%), 96.3% of it inside the region | 13.456 mW (56.0%), 96.4% |
| the group's cell area | 215,964 um2 of 440,593 (49.0%) | |
| hot region | 124 of 256 tiles, 48.4% of the core | |
| power density inside the region, in the rest | 45.6, 23.7 mW/mm2, ratio 1.92 | 45.6, 23.8 mW/mm2, ratio 1.91 |
| power per um2 of cells, group against the others | 62.4 against 46.8 mW/mm2, ratio 1.33 | 62.3 against 47.1, ratio 1.32 |
| worst drop | 3.366 mV at `place9276` | 3.343 mV at `place9276` |
| of the 20 worst instances of the drop | 20 in the region | 20 in the region |

So the revision shows the hot region that the block's specification defines (*AES-128-GCM engine*, section Hot region): the rounds and their key expansion in one region of under half of the core, at 1.9 times the rest's power density, with every one of the worst instances of the drop inside it. The densest tiles lie along the region's top and bottom edges.

## Bars

| Bar | encrypt | decrypt |
|---|---|---|
| 1, judged worst VDD plus VSS at slow | 3.366 to 2.739 mV, cut 18.63%: missed | 3.343 to 2.720 mV, cut 18.64%: missed |
| 2, worst element against its limit, start and augmented (slow, fast) | 0.143 to 0.136, 0.163 to 0.146 | 0.143 to 0.135, 0.163 to 0.147 |
| 3, timing against the unedited rerun | equal in every figure below | equal in every figure below |
| 4, frozen with VDD and VSS excepted, supply shapes | pass, exactly the start's plus the list | |
| DRC, LVS of the augmented block | pass, pass | |

The worst instance after the run is still `place9276`, a buffer inside the region, in both modes (VDD 1.476 mV, VSS 1.244 mV in decrypt). No element is over its limit in any mode or corner.

Verify's timing of the start and of the augmented block, extracted as signoff extracts them (equal to the last digit in both modes, so one row serves both):

| Corner | Setup WNS (ns) | Setup TNS (ns) | Hold WNS (ns) | Hold TNS (ns) | Slew, cap violations |
|---|---|---|---|---|---|
| slow | -21.015484 | -3473.601282 | -0.061298 | -0.380803 | 229, 69 |
| fast | 0 (worst +1.020944) | 0 | -0.169908 | -2.221180 | 1, 33 |

Signoff's own figures of the record and the judge agree: setup slack -21.015484 ns at slow, -6.945895 ns at typical and +1.020944 ns at fast, and hold slack -0.061298, -0.127569 and -0.169908 ns, in both modes, before and after. The wire capacitance at slow rose from 573.50428 to 573.50434 pF, which the signal nets do not feel. Signoff's `slack`, `clocks` and `electrical` checks fail on the start and on the augmented block alike.

## Additions

| Kind | Inside the hot region | Outside it | In all |
|---|---|---|---|
| crossing upgrade (TopMetal1 arrays) | 169 | 193 | 362 |
| via stack | 2 | 73 | 75 |
| in all | 171 | 266 | 437 |

Each addition is counted in the tile of its centre, against the region of the power map. The picture `runs/aead_r2_additions.png` (made by `tools/additions_picture.tcl` from the final block and halved with `convert -resize 50% -colors 64`) marks every addition at least 10 um wide: via stacks as Metal2 squares, crossing arrays as TopMetal1 squares. The crossing upgrades cover the core evenly, and the via stacks sit along the right edge and in the lower right corner, outside the region. Each kind's share of the cut was not measured.

## Why bar 1 is missed

The plan ran out of legal candidates after three passes of its own (388, 140 and 1 candidates), at 18.6% by its own figures, against which the judge gave 18.63% and 18.64%. Of the 11,600 candidates that it refused near the instances over target, 6,039 fell in the keep-out of a guarded net and 3,549 beside a critical neighbour, against 1,248 for a blocked stack layer, 670 for an occupied track and 94 for spacing. The guard held 9,365 nets, against 2,928 on the link controller.

The reason is the start's timing. Run 8 misses its 13 ns clock by 21 ns at slow, with 403 of 1,499 endpoints failing and 229 pins over their slew limit. Nearly every net of the rounds lies on a failing path, so it has no budget for coupling, and bar 3 allows no failing path to get worse. The tool therefore found room only at the TopMetal1 crossings and at the die's edge, not in the region where the drop is. A start whose cipher paths lie near their clock would leave the rounds' nets a budget. That start was not made: run 9 of the stock flow, with the repair at global routing turned back on, brought the estimate at global routing only from -16.6 to -12.5 ns and was stopped (runs/aead_r2_flow.md).

## Stage times

The machine ran the link controller's ECO at the same time, so these times are long.

| Stage | Time (s) |
|---|---|
| signoff power and drop of the start, four runs side by side | 148 |
| export (path table of 49,840 rows, 127.6 MB) | 209 |
| plan, round 1 | 41 |
| apply and guard | 29 |
| verify | 256 |
| signoff power and drop of the augmented block, four side by side | 178 |
| signoff record and judge (routing, timing, DRC, LVS; frozen in the judge), side by side | 410 |

Peak memory was not measured in this run.

## Not run

The reach calibration was run on this start after the tool's run (the reach calibration record): it charges none of the 6,420 changed nets zero. Rounds 2 and 3 did not run, since round 1's plan had no legal candidate left.
