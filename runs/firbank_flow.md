# Filter bank flow runs

The filter bank goes through the stock OpenROAD-flow-scripts flow on the ihp-sg13g2 platform with `CORNERS = slow fast`, the repair after the tree in `post_cts.tcl`, the stock repair at global routing and `HOLD_SLACK_MARGIN = 0.1`. You run it with `make firbank`, which writes into `build/firbank/`, and `make firbank-platform-grid`, which takes the same netlist and floorplan onto the platform's grid in `build/firbank_platform_grid/`. Both skip the flow when the hash of their inputs matches the one kept with the results. The settings are in `blocks/firbank/flow/`, by stage in `config.mk`. The block reuses the link controller's track, global-routing, antenna, SRAM placement and corner slack scripts by path, and the platform-grid variant takes the link controller's `pdn.tcl`.

Every run below used the RTL in `blocks/firbank/rtl` as it stood from 08:56 UTC on 23 December 2026 (`firbank.sv` 34d73fb8, `firbank_mac.sv` ddfeb6cb), OpenROAD 26Q2 and Yosys 0.69, with NUM_CORES=6 for each variant, both running side by side.

## Floorplan

The four RM_IHPSG13_1P_512x64 SRAMs (784.48 by 191.34 um, 0.600 mm2 in all) stand in the middle of the core as two back-to-back pairs: the delay-line memory above, the coefficient memory below, with a channel of 153 um between the pairs. The upper SRAM of each pair has its pins up and the lower one its pins down, so every pin edge faces logic. Cells keep 20 um clear of each pin edge and 5 um clear of each side (the link controller's `sram_place.tcl`). The pairs' backs stand 3.78 um apart, since the SRAMs' edge metal is not drawn for abutment, and `tapcell.tcl` cuts rows 1 um clear of each SRAM's top and bottom. Without that cut a probe on a stand-in design left a Metal1 rail 0.22 um over the SRAM above its row.

| figure | value |
|---|---|
| die | 1138.56 x 1130.22 um (1.287 mm2) |
| core | 1090.56 x 1077.30 um (1.175 mm2) |
| SRAMs | 4 x RM_IHPSG13_1P_512x64_c2_bm_bist at x = 153.12 um in the core |
| bands of logic | 75.6 um above, 153.2 um between the pairs, 75.6 um below, 153 um at each side |

## Power grid

The block's own grid (`pdn.tcl`) has Metal1 rails on every row, Metal4 and Metal5 stripes every 30.24 um for each net (eight rows, and a whole number of Metal4 and Metal5 tracks), a TopMetal1 and TopMetal2 mesh every 60.48 um for each net, and a ring on both top layers. The block's supply pins are the TopMetal2 straps and ring. Each net's stripe lies half a pitch from the other's. The connections run Metal1 to Metal4, Metal4 to Metal5, Metal5 to TopMetal1 and TopMetal1 to TopMetal2. Over the SRAMs the core stripes stop, and a macro grid crosses the SRAMs' Metal4 pins (VDD!, VDDARRAY! and VSS!) with Metal5 stripes tied up to TopMetal1.

The track share is the part of a layer's tracks that a minimum-width wire cannot use beside a supply wire, at the spacing that the technology LEF asks of the supply wire's width. The first share counts the tracks where the layer's stripes run. The second is measured on the routed database over the whole core, track by track, and takes in the SRAMs, where core stripes stop, and the ring.

| layer | direction | width (um) | pitch per net (um) | tracks taken per stripe | share where the stripes run | share over the core |
|---|---|---|---|---|---|---|
| Metal1 | rails | 0.44 | 7.56 (one rail every 3.78) | 3 of 9 | 33% | 15.8% |
| Metal4 | vertical | 1.2 | 30.24 | 4 of 63 | 12.7% | 5.9% |
| Metal5 | horizontal | 1.2 | 30.24 | 5 of 72 | 13.9% | 19.0% with the SRAM grid |
| Metal5 over the SRAMs | horizontal | 1.2 | 15.12 | 4 to 5 of 36 | about 26% | |
| TopMetal1 | vertical | 3.0 | 60.48 | 3 to 4 of 26.5 | 26% | 25.9% |
| TopMetal2 | horizontal | 3.0 | 60.48 | 2 to 3 of 15 | 30% | 29.0% |
| ring, TopMetal1 and TopMetal2 | | 5.0 | | | | |

Metal2 and Metal3 carry no supply wire but the vias of the Metal1 to Metal4 stacks. The platform's grid on the same floorplan takes 15.8% of Metal1, none of Metal4, 14.0% of Metal5 (2 um stripes every 20 um over the SRAMs only), 18.8% of TopMetal1 and 21.9% of TopMetal2 (2.2 um every 75.6 um).

Before the first routed run, OpenROAD's own drop analysis on the placed block (`analyze_power_grid` at the slow corner, an input activity of 0.2, both grids fed over their TopMetal2 straps) gave a worst VDD drop of 4.01 mV on the block's grid against 19.8 mV on the platform's, and 1.67 mV against 2.25 mV on VSS. The drop that signoff judges is in the start's record.

## Runs

| run | floorplan | clk (ns) | flow's slack at the end, slow (ns) | signoff's setup slack, slow (ns) | end |
|---|---|---|---|---|---|
| 1 | two stacked pairs | 8.5 | -1.278 (TNS -4.78), hold -0.019 | -2.137 (64 endpoints) | routed, no violation |
| 2 | two stacked pairs | 10.5 | -1.017 (TNS -3.64), hold +0.225 | -2.063 (43 endpoints) | routed, no violation |
| 3 | lower left cluster, 98 um channels | 9.0 | | | global route congested |
| 4 | lower left cluster, 160 um channels | 9.0 | | | global route congested |
| 5 | two stacked pairs | 10.5 | -1.017 (TNS -3.64), hold +0.225 | -2.0625 (43 endpoints) | routed, no violation |

The test clock stays at 15 ns in every run.

### Runs 1 and 2: the period

The first period came from placement. At 8.0 ns a placement probe with ideal clocks left +0.025 ns at the slow corner on an input path (`in_channel` into `position[39]`, 4.36 ns of logic behind a 40% input budget) and +0.179 ns on the worst register path, and the SRAM read path (6.76 ns from `A_CLK` to `A_DOUT`) had 0.56 ns left. Run 1 took 8.5 ns to leave room for the tree and the wires. The repair after the tree and the repair at global routing found no setup violation, but the routed block ended 1.28 ns short in the flow's own extraction, and signoff read it 2.14 ns short (`signoff run signoff/firbank.toml --only timing`, `build/signoff_firbank_timing85`):

    fail setup/filter/slow_1p08V_125C: -2.1365 ns (at least 0), returned[7]$_DFF_PN0_/Q to u_mac.sample[1][49]$_DFFE_PP_/D; 64 of 2464 endpoints miss, by 23.75 ns in all
    fail slew/filter/slow_1p08V_125C: 102 pins over; worst _39872_/A1 3.837 ns (at most 2.507)
    fail capacitance/filter/slow_1p08V_125C: 96 pins over; worst u_mac.partial_low[0][2]$_DFF_P_/Q 491.1 fF (at most 300)

Run 2 lengthened the clock by the missing 2 ns. Signoff (`build/signoff_firbank_timing105`) then read the same path 2.06 ns short at 10.5 ns, with 145 slew and 122 capacitance violations at the slow corner, so the longer period did not move the limit:

    fail setup/filter/slow_1p08V_125C: -2.0625 ns (at least 0), returned[7]$_DFF_PN0_/Q to u_mac.sample[1][48]$_DFFE_PP_/D; 43 of 2464 endpoints miss, by 24.56 ns in all

The cause is the floorplan. An SRAM blocks Metal1 to Metal4, and Metal5, the only free layer above it, runs horizontally, so no net can cross a 784 um SRAM pair upwards. The stack splits the core into three bands joined only by the two side bands, 153 um wide, but the placer does not know this and spreads the datapath over all three. In run 1 the worst path's gate `_39856_` sat at (363, 1062) in the top band and drove a single load at (365, 597) in the channel, 260 fF through a detour around the side band, where the placement saw a straight 465 um wire. The detours are made in detailed routing, after the last repair, so they show up only in the final extraction.

### Runs 3 and 4: a corner cluster

Runs 3 and 4 moved the four SRAMs into the lower left corner, flush with the left edge, so that the logic would keep one connected region to the right of the cluster and above it. Each memory's two SRAMs faced each other across a channel that opened to the right, and the pins were kept off the left edge and the bottom edge below the cluster (`PLACE_PINS_ARGS`). Both variants stopped in global routing (GRT-0116). Run 3, with channels of 98 um in a 1080 x 1077 um core, had 658 overflowing edges, most at the mouth of the delay memory's channel and at the SRAMs' right ends. Run 4 widened both channels to 160 um in a 1080 x 1134 um core and got worse, with 911 edges on the block's grid and 2,124 on the platform's, in gcells over the SRAMs with no capacity left in the wanted direction (`capacity:0 usage:1`). Nets between the two channels and from the channels' far ends have to leave sideways, so the cluster moved the crowding rather than removing it. The floorplan went back to run 2's for the start.

### Run 5: the start

Run 5 is run 2 again with the same inputs, since run 3 had removed run 2's results. Its placement reproduced run 2's exactly (the same database hash after global placement, `241069fe92040e4bef15`).

Detailed routing ended with no violation and antenna checks found none. The final slack from `corner_slack.tcl` on the final report's extraction:

    corner slow setup -1.017 tns -3.638 hold 0.225
    corner fast setup 5.777 tns 0.000 hold 0.006

The platform-grid variant of the same run ended at -0.790 ns (TNS -3.42) and hold +0.065 ns at slow, +5.770 ns and hold -0.067 ns at fast, also with no router violation. Both variants have the same synthesized netlist (`1_2_yosys.v` byte for byte) and the same floorplan up to the grid.

| figure | block's grid | platform's grid |
|---|---|---|
| standard cells, fill aside | 27,910 | 27,958 |
| of which repair and hold buffers | 2,121 | 2,234 |
| of which tree buffers and inverters | 725 | 682 |
| of which antenna diodes | 1,473 | 1,447 |
| standard-cell area (mm2) | 0.350 | 0.352 |
| signal wire, vias | 1,397,874 um, 156,907 | 1,372,161 um, 159,181 |

The block's grid run took 14 minutes on 6 cores: synthesis 21 s, floorplan 3 s, placement 88 s, the tree and its repair 27 s, global routing with its repair and antenna repair 141 s, detailed routing 577 s. Signoff's figures are in the start's record.

## Not done or not met

- The clock is not near its limit as signoff reads it. At 8.5 ns and at 10.5 ns signoff reads about 2.1 ns of setup slack short, 20% to 25% of the period, against the aim of a few percent, because the stacked floorplan makes detailed routing detour around the SRAM pairs. A floorplan that keeps the datapath in one band (for example a placement region for `u_mac` in the channel, or the SRAM pairs side by side in a wider core) was not tried.
- Signoff's electrical check fails on the start with slew and capacitance violations on the detoured nets, which the flow's repair does not see.
- Signoff's worst path in the augmented block's judge (`returned[7]` to `u_mac.sample[1][48]`, 12.0 ns of data path at 10.5 ns) passes through five wires of 170 to 338 fF, each driven by a `sg13g2_buf_1` placement buffer or a single gate, with slews of 1.2 to 2.4 ns. The flow's own repair ended 1.0 ns short at 10.5 ns and 1.3 ns short at 8.5 ns in its own view, so the period does not set the miss by itself: a longer clock lets the placer and the repair do less. Making the period track signoff would need a repair that sees the routed wires (for example a repair after detailed routing), which the stock flow does not run, or a floorplan without the detours. Neither was tried; the probes below tried a setup margin for the stock repair.
- The corner cluster of runs 3 and 4 did not route. Only two channel heights were tried.
- The figures of run 1 and run 2 come from their logs and from signoff's copies of their final databases in `build/signoff_firbank_timing85/layout` and `build/signoff_firbank_timing105/layout`. Their result folders were replaced by later runs.

## Probes with a setup margin, after the tool's runs

Since the stock repairs found no setup violation at global routing and the routed block then ended about 1 ns short in the flow's own view and 2 ns short in signoff's, four probes gave the stock repair a setup margin (`SETUP_SLACK_MARGIN`), so that it works on paths that the routed wires will make late. Each ran the stock flow on a copy of the block's settings outside the repository (`/var/cache`, 6 or 7 cores, two side by side), and signoff timed it with a copy of `signoff/firbank.toml` pointing at it (`signoff run ... --only timing`). Nothing of the frozen block changed, and no probe is a start of the tool.

| probe | clk (ns) | margin (ns) | flow's slack at the end, slow (ns) | signoff's setup slack, slow (ns) | endpoints missing | signoff's hold slack, fast (ns) |
|---|---|---|---|---|---|---|
| run 5, the frozen start | 10.5 | none | -1.017 | -2.0625 | 43 | +0.024 |
| margin 2.0 | 10.5 | 2.0 | -0.153 | -1.090 | 33 | +0.057 |
| margin 2.5 | 10.5 | 2.5 | -0.224 | -1.199 | 22 | +0.034 |
| margin 2.0 at 11.5 ns | 11.5 | 2.0 | +0.381 | -0.625 | 1 | -0.056 |
| margin 2.0 at 12.0 ns | 12.0 | 2.0 | -0.326 | -1.432 | 9 | +0.060 |

Every probe routed with no violation. The margin takes about a nanosecond off signoff's miss, and a larger one does no better. The periods do not order the results, since each run's detours around the SRAM pairs differ: at 11.5 ns signoff reads the routed block 0.63 ns short, 5.4% of the period, on one endpoint, but one hold path into an SRAM's data input then misses by 56 ps at the fast corner, while at 12.0 ns it reads 1.43 ns short on nine. The worst path is the same kind in every probe, from `returned` to `u_mac.sample[1]`. Slew and capacitance still fail signoff's electrical check on 108 to 144 pins at slow.

So the margin brings the start close to a clock near its limit, at about 11.5 ns with a margin of 2 ns, but no probe meets it with hold clean, and the block was not revised: a revision would be frozen anew, its start and the platform grid's recorded again, and the tool run on it.
