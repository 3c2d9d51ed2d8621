# Encryption engine, third revision: stock flow

The third revision (`aead_r3`) has the second revision's RTL, region hooks and settings, with the region of the rounds sized for a fill of 50% instead of 60% and the stock flow's repair at global routing and antenna repair before detailed routing back on (`blocks/aead_r3/flow/config.mk`). It was frozen at commit cc07fa6 before its flow ran. The second revision and its records stay as they are (runs/aead_r2_flow.md, runs/aead_r2_augment.md).

## Why the region was resized

The second revision's start (its run 8) missed the 13 ns clock by 21 ns at the slow corner. Its worst routed path, from `job[1]` to `u_aes.result[30]`, had nets of 150 to 240 fF driven by single-strength XOR and NOR gates, each 1.4 to 2.3 ns, where detailed routing had detoured around the overflow that global routing passed on (570 tracks). The overflow came from the region's fill: after the tree the repair there had left -2.375 ns with 1,120 buffers added, most of them in the region.

Two probes resumed from the second revision's floorplan (its synthesis and `2_floorplan.odb`, copied into folders of their own) and ran placement, the tree and global routing with only `HOT_REGION_UTILIZATION` changed on the make command line, at commit d61ac2a:

| Region fill | Region | Repair after the tree: WNS at slow, buffers added | Global routing: usage, overflow | Wire length at global routing |
|---|---|---|---|---|
| 60% (second revision, run 8) | 515.0 by 514.1 um, 37.9% of the core | -2.375 ns, 1,120 | 59.33%, 570 tracks | |
| 55% | 538.1 by 536.8 um, 41.3% | -3.204 ns, 625 | 61.18%, 491 tracks | 3.74 m |
| 50% | 564.0 by 563.2 um, 45.5% | -0.023 ns, 568 | 36.14%, none | 2.25 m |

The repair after the tree ends far apart at 55% and 50%, so the fill does not act smoothly: at 55% the placement already left the rounds' paths 3 ns short, the repair's buffers then crowded the region, and global routing overflowed as at 60%. At 50% the repair nearly closed the clock and global routing had room to spare. On the 50% probe's global route, with the repair at global routing still skipped as in the second revision, OpenSTA's estimate gave -2.333 ns at slow (TNS -367.1 ns) and +4.500 ns at fast, with hold +0.176 and +0.091 ns. The closing notes of signoff's help say that setup reads about 0.6 ns worse at global routing than once extracted.

So the third revision takes the 50% region, which is 45.5% of the core and within the half that the block's specification allows (*AES-128-GCM engine*, section Hot region). Since global routing no longer overflows, the reason for skipping the stock flow's repair at global routing and its antenna repair before detailed routing (incremental routes that ran for 40 minutes and more on the overflow, runs 4 and 6 of the second revision) is gone, and both run again as in the first revision.

## Run 1

`make aead-r3` at commit cc07fa6 (8 cores).

It reproduced the 50% probe through the tree exactly (the same region, the repair after the tree at -0.023 ns with 568 buffers, global routing at 36.14% with no overflow and 2.25 m of wire). The repair at global routing then inserted 489 buffers and removed 28, ending at -1.223 ns on global-route parasitics, and antenna repair there added 28 jumpers and 74 diodes in five passes of its own. Detailed routing started from 273 violations after its first pass and ended with none in its fifth, after 15.8 minutes; antenna checks after it found none. The whole run took about 40 minutes on 8 cores, beside other runs.

| Stage | Wall time |
|---|---|
| synthesis | 45 s |
| floorplan | 16 s |
| placement (global placement 82 s) | 2.8 min |
| clock tree and its repair | 5.2 min |
| global routing, its repair and antenna repair | 12.9 min |
| detailed routing | 15.8 min |

The routed block has 37,200 instances and 1.73 m of wire (2.65 m in the second revision's run 8, 1.42 m in its run 7 at 16 ns). The flow's own final report, on its own extraction:

    corner slow setup -1.162 tns -85.597 hold 0.126
    corner fast setup 4.805 tns 0.000 hold 0.081

The start's record by signoff (the tool's start step, `build/augment_aead_r3/start/record`) passed routing, DRC, LVS, corners, parasitics, clocks, electrical (no slew or capacitance violation at slow or fast) and the constraints checks. It failed slack only: setup -1.700 ns at slow, from `job[1]` to `u_aes.result[29]`, with 229 of 1,499 endpoints missing by 164.1 ns in all; hold +0.198 ns at slow and +0.078 ns at fast. Signoff scales the slow corner's capacitance by 1.12, which the flow does not (as on the first revision, whose start read +0.064 ns in the flow and -0.204 ns in signoff). `signoff run signoff/aead_r3.toml --only placement,grid,antenna` (`build/signoff_aead_r3_layout`) and `--only gatesim,equiv,structure,crossings` (`build/signoff_aead_r3_logic`) passed every item: gate-level simulation 20 of 20, equivalence 5 of 5, structure 6 of 6, crossings 5 of 5. The RTL is the second revision's, whose design, bench, coverage and mutants checks passed (runs/aead_r2_flow.md) and were not run again.

The placement picture is `runs/aead_r3_placement.png`, the flow's own `final_placement.webp.png` halved with `convert -resize 50% -colors 64`. The group fills the region's box, 564 um square at the core's centre, with empty patches in the box's middle: global placement packed the group at its target density of 0.65 and drew it towards the box's edges, and no other cell may enter the box.

## The power-density map of the start

`tools/power_map.tcl` drew the map of this start as for the second revision (`runs/aead_r3_power_map.png`, `runs/aead_r3_power_map_summary.txt`, `runs/aead_r3_power_map_tiles.tsv`), from the per-instance power of signoff's workload runs at slow in the tool's export and the drop of the start's signoff runs, with the same group patterns:

| Figure | encrypt | decrypt |
|---|---|---|
| power in all, the group's | 20.364 mW, 10.083 mW (49.5%) | 20.430 mW, 10.100 mW (49.4%) |
| the group's cell area | 222,707 um2 of 450,898 (49.4%) | |
| hot region (tiles where the group draws at least half the power) | 131 of 256 tiles, 51.2% of the core | |
| power density inside the region, in the rest | 33.4 and 24.7 mW/mm2, ratio 1.35 | 33.5 and 24.8, ratio 1.35 |
| power per um2 of cells, group against the others | 45.3 against 45.1 mW/mm2, ratio 1.00 | 45.3 against 45.3, ratio 1.00 |
| worst drop | 2.151 mV at `_45958_` | 2.177 mV at `_45958_` |
| of the 20 worst instances of the drop | 17 in the region, 3 in a tile next to it | 18 in the region, 2 next to it |

So this start does not show the hot region that the block's specification defines (*AES-128-GCM engine*, section Hot region). The rounds are placed together and the worst instances of the drop lie in or next to them, but the region is 51.2% of the core rather than at most about half, and its power density is 1.35 times the rest's, not 1.5. Counting only the 100 tiles that lie wholly inside the box of the placement region (39.1% of the core), the ratio is 1.42.

The cause is that, routed without detours, the group draws no more power per um2 of cells than the rest of the block (ratio 1.00). On the second revision's start the same ratio was 1.33, and its region's density 1.92 times the rest's, but that start's nets in the region were up to twice as long as placement wanted, after detailed routing had resolved the overflow of global routing, and their switching power counts to the cells that drive them. With equal power per cell area, the ratio of 1.5 must come from the fill alone: with the group about half of the cell area and the core at 65%, a region of 40% of the core would hold about 81% and the rest about 54%. The second revision's region held 68% and overflowed global routing at the 13 ns clock, and the probe at 55% (41.3% of the core) overflowed too. So on this block, with the stock placer and router, a region at 1.5 times the rest's density and a start near the 13 ns clock were not found together: the second revision has the first, the third the second.
