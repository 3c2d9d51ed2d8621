# Encryption engine, second revision: stock flow runs

Nine runs of the revision's stock flow are recorded here. Run 8 is the start: routed with no violation, frozen, and judged by signoff, but 21 ns short of its 13 ns clock at the slow corner. Run 7 routed at a 16 ns clock, which the specification does not allow, and run 9 was stopped. The tool's run on run 8 is recorded in runs/aead_r2_augment.md.

## Run 1

`make aead-r2` at commit 38bb164 (the same sources and settings as 43d25b1) failed in global routing.

Global placement kept the group of the rounds and the key expansion (14,577 instances seeded by 264 registers, 158,508 um2 of synthesized cells) in a 460.3 by 461.2 um region at the core's centre, 30.4% of the core. The region was sized for 75% of the group's synthesized area, but the placer counted the pin density adjustment as well, read 83.6% and raised its target density from 0.65 to 0.84 for the region:

    [INFO FLW-0904] hot region: 14577 instances from 264 registers, 158508 um2 of cells in 460.3 by 461.2 um at (212.2 211.7), 30.4% of the core
    [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
    Automatically adjusting to uniform density 0.8400.

Resizing and the clock tree brought the design to 60% (422,454 um2), and global routing then stopped with overflow:

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The cause is the region's density, well above the 65% that the core was sized for. The next run sizes the region for a lower fill, so that the placer keeps the group near 70% once the pin density adjustment is counted, and checks the congestion map of global routing before detailed routing. The power-density map of the hot region has not been drawn, since there is no placed and routed start to draw it on.

## Run 2

`make aead-r2` at commit edd2a55 sized the region for 60% of the group's synthesized area (`HOT_REGION_UTILIZATION = 0.60`). Global placement then raised the region's target density from 0.65 to 0.68 only, and the design stood at 57% after placement:

    [INFO FLW-0904] hot region: 14577 instances from 264 registers, 158508 um2 of cells in 514.6 by 514.1 um at (184.8 185.2), 37.8% of the core
    [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
    Automatically adjusting to uniform density 0.6800.

Global routing still overflowed. After 55 minutes of congestion iterations, in which it had dropped the non-default rule of 14 clock nets one at a time, its congestion report after 5 iterations listed 1,926 congested cells with an overflow of 9,069 tracks, 6,834 of them inside the region and 688 of the region's 1,125 congested cells within 30 um of its edge. The run was stopped. The overflow is measured against the capacity that the first revision's layer adjustments leave (Metal2 cut by 65%, Metal3 by 50%, to leave pin access to detailed routing), and most of it lies where every net between the rounds and the rest of the block crosses the region's edge.

The cells in the region would take much of the core's power. An estimate on the clock tree stage's database (`4_cts.odb`), with the per-pin activity of signoff's own workload simulation in encrypt mode and OpenSTA's power at the slow corner on placement-estimated wires, gave 9.14 mW for the 17,031 cells inside the region box and 11.16 mW for the 19,222 outside it. That is 34.5 mW/mm2 inside against 25.7 mW/mm2 outside, a ratio of 1.34. Per um2 of cell area the cells inside draw only 11% more than those outside (48.8 against 43.8 mW/mm2), since the GHASH multiplier's flip-flops and XOR network and about 5,300 repair buffers outside the region switch as hard as the rounds. So most of the ratio comes from the region's higher fill, which is what routing could not take.

Run 3 keeps the region at 60% and gives global routing more of Metal2 and Metal3 (adjustments 0.45 and 0.35 in the revision's own `fastroute.tcl`).

## Run 3

`make aead-r2` at commit a302e26 with the revision's own layer adjustments (Metal2 0.45, Metal3 0.35) gave global routing 111,701 Metal2 and 161,666 Metal3 tracks against 68,237 and 121,059 in run 2. Placement and the tree were those of run 2. The overflow fell to about 1,400 tracks (592 to 794 congested cells, about 1,050 tracks of it inside the region), but global routing again dropped the non-default rule of one clock net at a time and restarted its 30 overflow iterations after each:

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_0_0_tag_mask_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_0_0_out_clk

The installed tree builder gives half of each tree's levels a non-default rule of double width and spacing unless told otherwise, and the revision has 610 clock nets, so the loop could run for hours. The run was stopped after 10 minutes of global routing.

Run 4 builds the tree without the rule (`-apply_ndr none` in the revision's tree arguments) and lets global routing end with its remaining overflow (`-allow_congestion`), so that detailed routing resolves it. It resumed from run 3's placement, which the changed settings do not touch.

## Run 4

Run 4 resumed from run 3's placement at commit 9353a5d. The tree was built without the non-default rule, and the repair after it left the cipher's path 2.87 ns short at the slow corner on placement-estimated wires, against 0.086 ns in the first revision's run 1:

    final |      28 |     643 |      900 |      0 |   689 |    +2.6% |   -2.870 |     -457.6 |     -545.2 |    257 | u_aes.result\[19\]$_DFFE_PN0P_/D

The worst path runs from `u_aes.step[3]` to `u_aes.result[19]`, both on the main tree, with 15.2 ns of data path against 14.2 ns in the first revision at placement. No gated clock is on it, so the gating does not cause it. Global routing ended after its 30 iterations with 1,095 tracks of overflow, which it now passes on:

    Total         647635        400586           61.85%            11 / 10 / 1095
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The repair at global routing then buffered 50 nets, and the incremental global route of the repaired nets ran for 40 minutes without finishing. The run was stopped there. Run 5 skips the repair at global routing (`SKIP_INCREMENTAL_REPAIR = 1`) and resumes from run 4's tree.

## Run 5

Run 5 resumed from run 4's tree at commit 8a73794 with the repair at global routing skipped. Global routing passed its overflow on as asked, but the incremental route that the stock flow runs after power recovery, with nothing to reroute, stopped the run on the same overflow, since the flow gives `GLOBAL_ROUTE_ARGS` to its first global route only:

    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Run 6 adds `-allow_congestion` to every global route through the stock flow's pre-route hook (`global_route_congestion.tcl`).

## Run 6

Run 6 resumed from run 4's tree at commit dbd73b8 with every global route allowed to pass on congestion. The first global route ended with overflow as before, and antenna repair at global routing then found 120 violations, added 49 jumpers and 88 diodes. The incremental route after the diodes had not finished 45 minutes later (at 20:15 UTC on the day of the run), and the run was left running at the stop, which ends it. So the revision still has no routed start, and the next attempt must keep the incremental routes short, for example with a region that leaves global routing no overflow to carry.

## Run 7

Run 7, at commit 35cf349, ran the whole flow from synthesis with two changes: the clock at 16.0 ns in a copy of the constraints, since run 4 had put the cipher's worst path at 15.87 ns after the tree, and antenna repair after detailed routing only (`SKIP_ANTENNA_REPAIR = 1`; the stock flow's repair after detailed routing has its own setting and still runs). The region was the same (514.6 by 514.1 um, 37.8% of the core, density raised from 0.65 to 0.68).

With 3 ns more of clock, placement's repair and the tree added far fewer buffers: the routed design had 31,357 instances before fill against about 36,250 in run 4, and global routing ended after its first extra iteration with no overflow and 29.95% of the resources used (61.85% in run 4):

    Total           647635        193945           29.95%             0 /  0 /  0

Detailed routing took 19 minutes and left no violation, and antenna repair after it found none. The whole run took about 30 minutes on 6 cores:

    corner slow setup -0.428 tns -8.094 hold 0.157
    corner fast setup 6.290 tns 0.000 hold 0.088

The revision was frozen and `make augment BLOCK=aead_r2` started. Signoff's layout and timing checks on the start (`--only placement,grid,routing,antenna,timing`) then failed the constraints check, because the specification bounds the clock period at 13 ns:

    fail period/encrypt: clk: 16 ns (at most 13, [[timing.clock]] period_ns)

So the 16 ns clock eases a target of the specification, and run 7 cannot be the start. The tool's run was stopped while signoff judged the start, before it planned anything. The same record gave setup -1.094 ns at slow (u_aes.step[2] to u_aes.result[18], 164 of 1,499 endpoints) and one pin over its capacitance limit (u_ghash.operand[19], 305.6 fF against 300). Run 7's results are kept outside the repository's build folder for comparison.

## Run 8

The cipher's worst path in runs 4 and 7 starts at the round counter `u_aes.step`, which selects the last round's function across all 128 bits of state. The counter is a register outside the cones of the state, key and round-constant registers, so the region left it and its select logic outside, and every one of its 128-bit loads sits beyond the region's edge. Run 8 returns to the first revision's constraints (13.0 ns) and adds `u_aes.step*` to the registers that seed the region, so that the counter sits with the rounds that it controls. Antenna repair stays after detailed routing only. The revision was frozen again with that reason in its manifest.

Run 8 (`make aead-r2` at commit b4d5d44, 7 cores) kept the group in the same region (14,590 instances from 268 registers, 515.0 by 514.1 um, 37.9% of the core). It did not bring the cipher back to its clock. After the tree the repair started at -6.68 ns (endpoint `u_aes.round_key[13]`) and stopped near -2.5 ns. Global routing ended with 570 tracks of overflow:

    Total           647635        384271           59.33%             8 /  8 / 570

Detailed routing started from 19,284 violations and ended with none after 31 minutes (2.9 GB). Antenna checks after it found none. The whole run took about 55 minutes. The block is 440,593 um2 of cells, 63% of the core, and its wires are 2.65 m long against 1.42 m in run 7. With no repair at global routing, the routed block has long, unbuffered nets:

    corner slow setup -18.532 tns -2958.661 hold -0.086
    corner fast setup 0.269 tns 0.000 hold -0.196

Signoff's layout and timing checks on it (`signoff run signoff/aead_r2.toml --only placement,grid,routing,antenna,timing`, `build/signoff_aead_r2_start`) passed placement, grid, routing, antenna, parasitics, corners, constraints, exceptions and the constraints check. They failed on three items:

- slack: setup -21.015 ns at slow (`job[1]` to `u_aes.result[30]`, 403 of 1,499 endpoints) and -6.946 ns at typical; hold -0.061 ns at slow and -0.170 ns at fast (50 endpoints, `u_aes.result[78]` to `hash_key[78]`);
- electrical: 229 pins over their slew limit at slow (worst 7.77 ns against 2.51) and 69 over their capacitance limit (worst `place15221/X`, the reset's buffer tree, 773 fF against 300);
- clocks, on those slews.

This is run 8's start, and the tool's first run on the revision is judged against it (runs/aead_r2_augment.md). Its timing is far from its limit, so nearly every net of the rounds lies on a failing path.

## Run 9

Run 9 resumed from run 8's tree with the repair at global routing turned back on (`SKIP_INCREMENTAL_REPAIR` removed), in a folder of its own, to bring the cipher nearer its clock. Global routing again ended with overflow. The repair buffered 45 nets (50 buffers), and then repaired setup on 273 endpoints from -16.59 ns to -12.52 ns on global-route parasitics, with 232 buffers inserted and 301 cells resized:

    final |      18 |     301 |      232 |      0 |   175 |    +0.8% |  -12.515 |    -3216.3 |    -2244.9 |    273 | u_aes.result\[56\]$_DFFE_PN0P_/D

It was stopped in the hold repair that follows, since a start 12 ns short of its clock would leave the rounds' nets no more budget than run 8's, and the setting change was not kept. The revision as frozen is run 8's.

## What the runs show

The region holds the rounds at 68% while the rest of the core sits near 57%. At 16 ns (run 7) this routes cleanly in 2 minutes of global routing and 19 of detailed routing, with 1.42 m of wire. At the specification's 13 ns, placement's timing-driven repair adds several thousand buffers, global routing overflows at the region, and the routed wires are nearly twice as long (2.65 m in run 8), so that the cipher ends 21 ns short. The gated clocks are not the cause: the worst paths run from registers on the main tree to registers on the same tree. Keeping the rounds' wires short and the clock at 13 ns together would need a less crowded region, at the cost of the power-density ratio that makes it a hot region, or a deeper pipeline, which would change the function's timing.

## Not checked

The power estimate of run 2 used placement-estimated wires and no clock tree routing; the power-density map of run 8's start uses signoff's power (runs/aead_r2_augment.md). On run 8's start, `signoff run signoff/aead_r2.toml --only gatesim,equiv,structure,crossings` passed gate-level simulation (20 of 20 items), equivalence, structure and crossings, and `--only design,bench,coverage,mutants` passed on the revision's RTL (mutants 2 of 2 items). Runs 1 to 6 and 9 kept no layout.
