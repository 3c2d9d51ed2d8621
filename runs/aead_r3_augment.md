# Encryption engine, third revision: the tool's run

`make augment BLOCK=aead_r3` ran with its default three rounds on the start of the third revision's stock flow run 1 (runs/aead_r3_flow.md), with the engine and flow of commit d156371, on a machine that ran the release runs beside it. The block was frozen (`blocks/aead_r3/manifest.sha256`) before its flow ran. Signoff judged the start and the augmented block in fresh processes, in both workload modes, encrypt and decrypt. Every bar is met, round 1's list passed verify and was made final, and DRC and LVS pass.

    augment: round: round1	67	1351	no legal candidate left	kept	encrypt 28.31, decrypt 28.07	verify passed

This start does not show the hot region that the block's specification defines (*AES-128-GCM engine*, section Hot region): its rounds' tiles are 51.2% of the core at 1.35 times the rest's power density (runs/aead_r3_flow.md). So this run does not count as the bars met on a hot region; the second revision, which shows it, is the one where bar 1 is missed (runs/aead_r2_augment.md).

## Bars

| Bar | encrypt | decrypt |
|---|---|---|
| 1, judged worst VDD plus VSS at slow | 2.151 to 1.542 mV, cut 28.31%: met | 2.177 to 1.566 mV, cut 28.07%: met |
| 2, worst element against its limit, start and augmented (slow, fast) | 0.099 to 0.099, 0.121 to 0.121 | 0.104 to 0.104, 0.123 to 0.121 |
| 3, timing against the unedited rerun | equal in every figure below | equal in every figure below |
| 4, frozen with VDD and VSS excepted, supply shapes | pass, exactly the start's plus the list | |
| DRC, LVS of the augmented block | pass, pass | |

Every row of signoff's current files is accounted for: on VDD 188,897 rows of the augmented block at slow, 144,596 on supply metal, 11,242 through 9,526 of 9,731 vias (441 charged to each of two or more vias) and 33,059 in the pins of instances, none unaccounted; on VSS 156,243 rows likewise. No element is over its limit in any mode or corner.

Verify's timing of the start and of the augmented block, extracted as signoff extracts them (equal to the last digit in both modes, so one row serves both):

| Corner | Setup WNS (ns) | Setup TNS (ns) | Hold WNS (ns) | Hold TNS (ns) | Worst setup, hold slack (ns) | Slew, cap violations |
|---|---|---|---|---|---|---|
| slow | -1.700038 | -164.122454 | 0 | 0 | -1.700038, +0.197944 | 0, 0 |
| fast | 0 | 0 | 0 | 0 | +4.769274, +0.078488 | 0, 0 |

No endpoint fell below the guard and no port delay changed its reference pin. Signoff's own figures of the record and the judge agree, setup slack -1.700038 ns at slow, +3.073552 ns at typical and +4.769274 ns at fast, hold slack +0.197944, +0.124751 and +0.078488 ns, in both modes, before and after. Signoff's `slack` check fails on the start and on the augmented block alike (229 of 1,499 endpoints miss at slow).

## Additions

| Kind | Inside the rounds' tiles | Outside them | In all |
|---|---|---|---|
| crossing upgrade (TopMetal1 arrays) | 223 | 182 | 405 |
| via stack | 244 | 532 | 776 |
| signal strap (Metal5) | 3 | 124 | 127 |
| top strap (TopMetal1) | 3 | 40 | 43 |
| in all | 473 | 878 | 1,351 |

Each addition is counted in the tile of its centre, against the region of the power map. The picture `runs/aead_r3_additions.png` (made by `tools/additions_picture.tcl` from the final block and halved with `convert -resize 50% -colors 64`) marks every addition at least 10 um wide. Crossing upgrades cover the core evenly; via stacks and straps crowd the core's edges and corners, around the rounds' box and in the ring of other logic between it and the pins. Each kind's share of the cut was not measured.

## Engine against the judge

The plan calibrated against the start's judged voltages within 0.05% on the worst 1% of cells in both modes (372 of 37,200 compared, none unmatched), and the calibration on the augmented block within 0.08%. The block has no SRAM.

## Remaining hot spots

83 instances stay over the engine's target (1.441 mV in encrypt, 1.459 mV in decrypt), none over the bar. Their reasons: 78 `keep-out: critical path reach` (the worst two, `_46025_` and `place14789` in decrypt, for the reach of `key[33]`) and 5 `critical neighbour`. Of the 17,526 refusals near them, 9,012 were for a guarded net's reach, 5,742 beside a critical neighbour, 1,667 for a blocked stack layer, 840 for an occupied track and 265 for spacing. The guard held 8,261 nets. The plan ran out of legal candidates at 28.3% and 28.1% by its own figures, so rounds 2 and 3 were not needed and did not run.

## Stage times

| Stage | Time (s) |
|---|---|
| signoff power and drop of the start, four runs side by side | 161 |
| export (path table of 53,086 rows, 161.1 MB) | 248 |
| extraction of the start for the guard | 10 |
| plan, round 1 | 53 |
| apply and guard, one pass | 21 |
| verify | 200 |
| signoff power and drop of the augmented block, four side by side | 138 |
| signoff record of the start and judge of the augmented block (routing, timing, DRC, LVS; frozen in the judge), side by side | 309, 334 |
| whole run | 1,173 |

The plan step's peak memory is 2.45 GB: the same command run again by hand under `/usr/bin/time -v` (59 s) wrote the same change list byte for byte. The peak memory of the other stages was not measured.

## What failed on the way

Nothing in this run. The revisions before it are in runs/aead_r2_flow.md and runs/aead_r3_flow.md.
