# Link controller start

The start of the tool on the full link controller is run 6 of its stock flow (see the flow's run record), judged by signoff in fresh processes. The drop and current-density runs come from the start step of `make augment BLOCK=linkctl` (`build/augment/start/MODE_CORNER`), and the layout and timing checks from `signoff run signoff/linkctl.toml --only placement,grid,routing,antenna,timing` (`build/signoff_full_start`). All were run at commit ccf415f, whose block files match `blocks/linkctl/manifest.sha256`. The placement picture is `runs/linkctl_placement.png` (run 5, the same floorplan).

## Block

| Figure | Value |
|---|---|
| placed standard cells (fill aside) | 33,037 |
| SRAMs | 8 x RM_IHPSG13_1P_256x32, 4 x RM_IHPSG13_1P_512x32, 0.715 mm2 |
| die and core area | 1.757 mm2 and 1.584 mm2 |
| utilization, cells and macros over the core | 76.9% |
| utilization of the standard-cell area | 57.9% |
| clock periods (core, tx, rx) | 6, 28 and 22 ns |
| flow time, run 6 | about 43 minutes on 8 to 11 cores |

## Drop

Worst-instance sum of VDD drop and VSS bounce from signoff's per-instance voltages (`scripts/worst_drop.tcl`), and the worst of each net from signoff's `ir` check:

| Mode | Corner | Power (mW) | Worst VDD (mV) | Worst VSS (mV) | Worst sum (mV) |
|---|---|---|---|---|---|
| func | slow | 39.44 | 2.06 | 2.10 | 4.155 |
| loopback | slow | 38.34 | 2.03 | 2.05 | 4.074 |
| func | fast | 60.24 | 2.60 | 2.66 | |
| loopback | fast | 58.56 | 2.56 | 2.60 | |

    drop/VSS  0.19435 % (at most 5), 2.1 mV at u_payload_fifo.storage[3][33]$_DFFE_PP_ (680.745, 238.432)
    drop/VDD  0.19083 % (at most 5), 2.06 mV at clkbuf_4_0_0_core_clk (697.68, 241.412)

Both nets are far within the block's share of the drop budget (32.4 mV a net). The bar of the tool is the relative cut of the worst sum, 4.155 mV in func and 4.074 mV in loopback.

## Current density

Every grid segment and via in signoff's current files against the technology LEF (`scripts/em_check.tcl`, which its tests show failing on an over-limit via and on an unreadable row):

| Mode | Corner | Worst element | Share of its limit |
|---|---|---|---|
| func | slow | VDD Metal1 rail piece | 0.249 |
| func | fast | VDD Metal1 rail piece | 0.316 |
| loopback | fast | VSS Metal1 rail piece | 0.323 |

Nothing is over its limit. The loopback run at the slow corner was not put through the script.

## Current density, every row accounted for

The check above left out 45,467 rows as cell pins without placing a pin, and matched via rows to the nearest via within 25 um. All four start runs, the loopback run at the slow corner included, were judged again by the check of commit 31492f1, which accounts for every row (see "Judging current density" in the specification). It ran by hand on the kept runs (`build/augment/start/MODE_CORNER`) with the kit's technology, cell and two SRAM LEFs, three runs side by side, each writing into a folder of its own.

| Mode | Corner | Worst element | Share of its limit | Check time |
|---|---|---|---|---|
| func | slow | VDD Metal1 rail piece | 0.249 | 99 s |
| func | fast | VDD Metal1 rail piece | 0.316 | 99 s |
| loopback | slow | VSS Metal1 rail piece | 0.252 | 101 s |
| loopback | fast | VSS Metal1 rail piece | 0.323 | 88 s |

    em_check: VDD: 176247 rows, 138419 on supply metal, 13487 through 12223 of 12223 vias, 24341 in the pins of instances (65301 pins on the net), 0 unaccounted
    em_check: VSS: 159118 rows, 125404 on supply metal, 13852 through 12468 of 12468 vias, 19862 in the pins of instances (65289 pins on the net), 0 unaccounted
    em_check: PASS: no element over its limit but those listed, worst VSS/Metal1/32021 at 0.323 of its limit

The counts are the same in every mode and corner. Every via took rows and no row was left unaccounted. Via nodes lay at most 2.095 um from their vias on Metal1, 1.905 um on Metal5, 4.200 um on TopMetal1 and 4.900 um on TopMetal2, within the snapping of 2.1 and 5.0 um. The worst figures equal the earlier check's. Of the rows that it left out, 1,264 lie on the metal of stacked vias and are now judged, and 21 more TopVia1 arrays get rows of their own. The 44,203 pin rows fall on 43 masters:

| Master | Pin rows, VDD and VSS |
|---|---|
| sg13g2_dfrbpq_1 | 8,307 |
| sg13g2_buf_16 | 7,401 |
| RM_IHPSG13_1P_256x32_c2_bm_bist | 3,456 |
| sg13g2_nand2_1 | 3,140 |
| sg13g2_xnor2_1 | 2,844 |
| RM_IHPSG13_1P_512x32_c2_bm_bist | 2,752 |
| sg13g2_o21ai_1 | 2,557 |
| 36 other cells | 13,746 |

A copy of the check that listed its pin rows found at most 0.102 mA in a pin row at the fast corner in func (a VSS pin of sg13g2_buf_16 on Metal1), and 0.083 mA in an SRAM's Metal4 pin. Pin rows are not judged against any limit. Run alone on the machine at a load of 28, the check took 73 s on func at the slow corner, against 41 s for the earlier check.

## Timing and layout

This is also the unedited rerun that bar 3 compares against.

| Figure | func | loopback |
|---|---|---|
| setup WNS, slow | -1.1195 ns (40 of 4,541 endpoints) | -0.7480 ns (39 endpoints) |
| setup TNS, slow | -17.45 ns | -16.33 ns |
| setup WNS and TNS, fast | +2.0350 ns, 0 | +2.0350 ns, 0 |
| hold WNS and TNS, slow | +0.1099 ns, 0 | +0.1099 ns, 0 |
| hold WNS and TNS, fast | +0.0167 ns, 0 | +0.0167 ns, 0 |
| slew violations, slow and fast | 29 pins, none | 29 pins, none |
| capacitance violations, slow and fast | 36 pins, 1 pin | 36 pins, 1 pin |
| DRC (kit deck, 862 KLayout rules) | no marker | |
| LVS | clean: 65,289 instances, 31,344 nets and 672 ports compared | |

    slack  setup/func/slow_1p08V_125C  -1.1195 ns (at least 0), u_rx.r1_frame[172]$_DFF_P_/Q to u_rx.r2_good$_DFF_PN0_/D
    slack  setup/loopback/slow_1p08V_125C  -0.74801 ns, from u_tx.u_replay_buffer...u_macro/A_DOUT[2..]

Placement, grid, routing (no router violation, no open or short), antenna, corners, parasitics, clocks, sdc, constrained and exceptions pass. Slack and electrical fail, as listed. The flow's own final report gave -0.078 ns of setup slack. Signoff's 5% derate and its own extraction account for the rest, and the stock flow's repair steps had already run, so this is the start as delivered.

## DRC, LVS and TNS

DRC and LVS ran as the start record of the tool's flow, `signoff run signoff/augmented_linkctl.toml --only routing,timing,drc,lvs` on the same start (`build/augment/start/record`), at commit c293b8d with the block files unchanged:

    PASS  lvs          11 of 11 items passed, 656 s
    PASS  drc          3 of 3 items passed, 2281 s
            note: density was not checked

TNS comes from the same run's slack items, which give the number of endpoints that miss and their sum ("40 of 4541 endpoints miss, by 17.45 ns in all"). The kit's deck does not check density on this run, so density rests on the engine's own check against the technology LEF. The SRAMs are black boxes in both decks.

## First plan of the tool

The same run planned the block once, at 1,263 additions: an engine cut of 10.4% in func and 10.6% in loopback, against its target of 33%, stopping with `no legal candidate left`. The plan step took 654 s, of which `plan_grid` took 246 s. Verify then found timing worse than the unedited rerun and a second round started. Nothing of this run was applied to the start or judged.

The causes of that first plan's short cut, and the tool's later runs on this start, are in the link controller's augmentation record (`runs/linkctl_augment.md`).
