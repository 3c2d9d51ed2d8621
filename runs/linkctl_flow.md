# Link controller flow runs

Both configurations of the link controller go through the stock OpenROAD-flow-scripts flow on
the ihp-sg13g2 platform with `CORNERS = slow fast`. You run them with `make linkctl-lite` and
`make linkctl`, which write into `build/linkctl_lite/` and `build/linkctl/`. The settings are in
`blocks/linkctl/flow/`, by stage in `common.mk` and by configuration in `config.mk` and
`config_lite.mk`.

The runs below used the RTL of commit ed35a39 unless a run says otherwise, with NUM_CORES=8
for `linkctl` and NUM_CORES=2 for `linkctl_lite`, since both ran at the same time.

## Floorplan

The SRAMs line the top and bottom core edges with their pins facing the logic between them.
Cells keep 20 um clear of each pin edge and 5 um clear of each side. The stock grid is the
platform's `pdn.tcl`, and a macro grid adds Metal5 stripes (2 um wide, 20 um pitch) across the
SRAMs' Metal4 supply pins, tied up to TopMetal1.

| configuration | die (um) | core (um) | SRAMs | SRAM area (mm2) |
|---|---|---|---|---|
| `linkctl` | 2717.76 x 646.38 | 2669.76 x 593.46 | 8 x 256x32, 4 x 512x32 | 0.715 |
| `linkctl_lite` | 648.0 x 657.72 | 600.0 x 604.8 | 2 x 256x16 | 0.056 |

Six SRAMs of 416.64 um fit along each `linkctl` edge, with 10 um between them and 60 um at each
end, so that nets from pins beside the SRAM rows reach the logic. The band between the rows holds
the cells after placement (0.42 mm2) at about 55% of the free area, which leaves room for the
tree, hold buffers and diodes.

## Clock periods

The specification asks for 6.0 ns on `core_clk` and 8.0 ns on `tx_clk` and the receive clock.
`linkctl_lite` meets them. `linkctl` does not, because its transmit lane register takes the
replay SRAM's read and a CRC-32 over 142 bits in one cycle, and its receiver checks the CRC of a
175-bit frame in one cycle. Synthesis leaves each CRC as a chain of about 80 cells:

    Startpoint: u_tx.u_replay_buffer.g_sram.g_row[0].g_column[3].g_512x32.u_macro
         1    6.68    6.68 v u_tx.u_replay_buffer...u_macro/A_DOUT[24] (RM_IHPSG13_1P_512x32_c2_bm_bist)
    u_tx.lane_data[9]$_DFF_PN0_/D (sg13g2_dfrbpq_1)    7.57   22.93  -15.36 (VIOLATED)
    u_rx.r2_good$_DFF_PN0_/D (sg13g2_dfrbpq_1)         7.51   16.33   -8.82 (VIOLATED)

The ABC speed script (`ABC_AREA = 0`) gave the same depth (20.0 ns against 20.4 ns on the transmit
path at synthesis), so `ABC_AREA = 1` stays. The periods were then set from the worst slack after
placement and after the tree, each run at the slow corner:

| run | RTL | core/tx/rx (ns) | after placement | tree, before and after repair | end |
|---|---|---|---|---|---|
| `linkctl` 1 | 78e701a | 6 / 8 / 8 | -15.36 | not reached | stopped |
| `linkctl` 2 | ed35a39 | 6 / 24 / 17 | -2.38 | -3.70 | stopped |
| `linkctl` 3 | ed35a39 | 6 / 28 / 20 | -0.83 | -1.44, +0.01 | global route congested |
| `linkctl` 4 | ed35a39 | 6 / 28 / 20 | -0.40 | -1.21, -0.03 | global route congested |
| `linkctl` 5 | ed35a39 | 6 / 28 / 20 | -1.01 | -1.36, -0.13 | routed, -1.54 at the end |
| `linkctl` 6 | ed35a39 | 6 / 28 / 22 | -0.67 | -0.92, +0.03 | running |
| `linkctl_lite` 1 | 78e701a | 6 / 8 / 8 | -0.51 | -0.82, -0.57 | stopped |
| `linkctl_lite` 2 | ed35a39 | 6 / 8.8 / 8 | +0.34 | clean | routed, +0.77 at the end |
| `linkctl_lite` 3 | ed35a39 | 6 / 8 / 8 | +0.05 | -0.05, +0.07 | routed, +0.63 at the end |

The timing path lengthens as the period grows, since timing-driven placement then gives it less
weight. The transmit path was 22.9 ns long at 8 ns, and 25.9 ns long at 24 ns. Run 5 met 20 ns
after repair at global route (+0.007 ns) but lost 1.5 ns on the receive path in detailed routing,
so run 6 gives the receive clock 22 ns. The committed SDC holds the periods of run 6.

## Failed runs and their fixes

A stand-in design of two SRAMs and 800 cells took the flow through to GDS in 3.5 minutes before
the RTL was committed. The macro placer runs after `MACRO_PLACEMENT_TCL` and stopped on the
platform's 40 um halo (MPL-0006), so `MACRO_PLACE_HALO` is 5 by 10 um and the placer only reports
the fixed SRAMs. A core that is off the row grid moved the SRAMs outside it (MPL-0034), so both
cores sit on the 0.48 um by 3.78 um site grid.

On the real RTL, the SRAM placement first found no instance, because the database keeps the
brackets of flattened names escaped (`u_rx.g_bank\[0\]...`). The script now names them so.

`linkctl` runs 3 and 4 failed in global routing. Run 3 had a back-to-back pair of SRAM rows across
the middle of the core, and every net between the receiver and the transmitter had to pass the
10 um gaps between them:

    [ERROR GRT-0116] Global routing finished with congestion.
    Metal2           72619         57125           78.66%             1 /  8 / 12947

The SRAMs then moved to the top and bottom edges only. Ten-micron gaps between them left short
rows that no strap reaches, and the grid builder stopped (PDN-0179), so `tapcell.tcl` cuts rows
5 um clear of each SRAM side. Run 4 packed the 670 pins into 550 um of edge beside the logic band,
and two edges by the right-hand pins overflowed, which the incremental route after repair then
refused (GRT-0232). Run 5 stands the SRAM rows 60 um in from both ends and spreads the pins over
the whole left and right edges. It routed with no overflow and no router violation.

## Results

| figure | `linkctl` run 5 | `linkctl_lite` run 3 |
|---|---|---|
| cells, without fill (no ABC buffers remain) | 33,424 | 12,899 |
| of which antenna cells | 2,407 | 217 |
| of which tree buffers and inverters | 1,005 | 774 |
| of which repair and hold buffers | 5,478 | 1,474 |
| flip-flops | 4,024 | 2,056 |
| cell area (mm2) | 0.506 | 0.218 |
| utilization of the area beside the SRAMs | 58% | 71% |
| die area (mm2) | 1.757 | 0.426 |
| SRAM area (mm2) | 0.715 | 0.056 |
| setup WNS, slow, as the flow reports it (ns) | -1.538 (one endpoint) | +0.632 |
| hold WNS, slow (ns) | -0.0003 | +0.135 |
| setup WNS, fast (ns) | +2.058 | +2.342 |
| hold WNS, fast (ns) | +0.028 | +0.056 |
| router violations, antenna violations | 0, 0 | 0, 0 |

The slack per corner comes from `corner_slack.tcl` on the final database, with the final
report's own extraction at both corners. The `linkctl` setup miss is the receiver's CRC check
into `u_rx.r2_good` (`rx_mux_clk` group, -1.54 ns at 20 ns). It was +0.007 ns after repair at
global route and lost 1.5 ns to the detailed routes. The hold figure at the slow corner is
0.3 ps short on `tx_clk`.

Time per stage, in minutes:

| stage | `linkctl` (8 cores) | `linkctl_lite` (2 cores) |
|---|---|---|
| synthesis | 0.7 | 0.3 |
| floorplan | 0.5 | 0.3 |
| placement | 5.6 | 2.8 |
| clock tree and repair | 3.0 | 1.1 |
| global route and repair | 8.8 | 5.5 |
| detailed route | 27.1 | 30.9 |
| fill, GDS and final report | 3.1 | 1.5 |
| total | 48.8 | 42.4 |

`linkctl_lite` took 20.2 minutes from an empty folder on 10 cores (1,163 s in the stages:
detailed route 616 s, global route 197 s, global placement 120 s, clock tree 60 s). That is over
the 10 minutes aimed at for CI, mostly because the reduced block has 12,900 cells rather than a
few thousand.

## Sign-off of the reduced block

`signoff run signoff/linkctl_lite.toml --only placement,grid,routing,power,ir,timing` passed all
13 checks in the mission mode at the slow corner (6.5 minutes on 2 cores):

    PASS  routing      4 of 4 items passed, 276 s
    PASS  power        5 of 5 items passed, 311 s
    PASS  ir           2 of 2 items passed, 335 s
    PASS  sdc          24 of 24 items passed, 389 s
    figures: ... power_mw=28.079 period_ns=6 setup_slack_ns=0.49533 hold_slack_ns=0.043959

The drop was 2.77 mV (0.26% of the supply). At 8.8 ns on `tx_clk` (run 2) the same run failed
`sdc` (period and `set_max_delay` over 8 ns) and could not run `power` and `ir`, because the bench
drives `tx_clk` at 8 ns.

The drop and power checks of the other variants passed too (`-D mode=loopback -D
workload=test=workload_loopback`, and `-D corner=fast_1p32V_m40C` for the current densities):

| mode | corner | power (mW) | worst drop (mV) |
|---|---|---|---|
| func | slow | 28.08 | 2.77 |
| loopback | slow | 28.86 | 2.81 |
| func | fast | 43.23 | 3.54 |

## Run 6, the start of the tool

Run 6 is the routed block that the tool starts from. It used the committed RTL and flow files at
6 / 28 / 22 ns. Its first attempt was stopped during the antenna repair of global routing, when
the session that had started it ended. It was resumed from global routing with the same inputs
(`build/linkctl/flow.sha256` holds their hash) on 11 cores, and finished without router or
antenna violations. The flow's final report gives:

    finish__timing__setup__ws -0.0780753
    finish__timing__setup__tns -0.157952
    finish__timing__drv__setup_violation_count 3
    finish__timing__hold__ws 0.0267536
    finish__design__instance__count__stdcell 33037
    finish__design__instance__utilization__stdcell 0.579342

| stage | minutes |
|---|---|
| synthesis | 0.7 |
| floorplan | 0.5 |
| placement | 6.6 |
| clock tree and repair | 3.1 |
| global route and repair (resumed) | 5.2 |
| detailed route | 24.9 |
| fill, GDS and final report | 2.4 |

So at 22 ns the receive path ends 78 ps short at the slow corner in the flow's own timing, which
puts the period within 0.4% of the limit that the flow closes. Sign-off's figures for this block
are in the start's run record.

## Not done or not met

- `linkctl` misses the specified periods. The fix is in the RTL: a balanced CRC and a register
  after the replay SRAM. Run 5 (28 ns and 20 ns) ended 1.54 ns short on one receive path and 0.3 ps
  short on hold; its database and reports are kept in `build/linkctl/run5/`. Run 6, at 22 ns on
  the receive clock, ends 78 ps short in the flow's own timing.
- The bench of `linkctl` now drives its link clocks at 28 ns and about 22 ns, so that sign-off's
  `power` and `ir` checks can run its workload at the constraints' rates.
- The port budgets in the limits file are assumed, since the specification gives none.
- The flow's own drop report for `linkctl` shows a worst VDD drop of 325 mV at one node (8 mV on
  average), which sign-off's drop check has not looked at.
- Runs 1 to 5 used the RTL as committed (ed35a39), copied to `build/linkctl/rtl_head`. Run 6 and
  the last `linkctl_lite` run read `blocks/linkctl/rtl`, which then held the same files.
- The reduced block's sign-off figures above come from its run 3, whose database a rerun with
  the final SDC replaces. That SDC changes only the periods of `linkctl`.
- Crossings, antenna, DRC and LVS were not run by sign-off on either block.

## Rebuild from a clean checkout

`make linkctl LINKCTL_CORES=8` ran in a fresh clone at commit 713b6f4 with an empty build folder, while other runs shared the machine. It took 8,031 s. Its final DEF equals run 6's line for line, once the header comments that carry the date are left out, and the flow's final report gives the same figures (setup -0.0780753 ns, 33,037 standard cells). The two GDS files differ byte for byte; GDS carries the date it was written, and the difference was not examined further. By the DEF, the kept start and a rebuilt one are the same layout.
