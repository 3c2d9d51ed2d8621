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
