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
| setup WNS, slow | -1.1195 ns (40 of 4,541 endpoints) | -0.7480 ns |
| setup WNS, fast | +2.0350 ns | +2.0350 ns |
| hold WNS, slow | +0.1099 ns | +0.1099 ns |
| hold WNS, fast | +0.0167 ns | +0.0167 ns |
| slew violations, slow | 29 pins | |
| capacitance violations, slow | 36 pins | |

    slack  setup/func/slow_1p08V_125C  -1.1195 ns (at least 0), u_rx.r1_frame[172]$_DFF_P_/Q to u_rx.r2_good$_DFF_PN0_/D
    slack  setup/loopback/slow_1p08V_125C  -0.74801 ns, from u_tx.u_replay_buffer...u_macro/A_DOUT[2..]

Placement, grid, routing (no router violation, no open or short), antenna, corners, parasitics, clocks, sdc, constrained and exceptions pass. Slack and electrical fail, as listed. The flow's own final report gave -0.078 ns of setup slack. Signoff's 5% derate and its own extraction account for the rest, and the stock flow's repair steps had already run, so this is the start as delivered.

## Not recorded yet

Setup and hold TNS per mode and corner are not among the figures of signoff's report and were not taken from its timing folders. DRC and LVS on the start were not run at this commit: the record step of `make augment BLOCK=linkctl`, which runs them, had not been reached when this was written.

## First plan of the tool

The same run planned the block once, at 1,263 additions: an engine cut of 10.4% in func and 10.6% in loopback, against its target of 33%, stopping with `no legal candidate left`. The plan step took 654 s, of which `plan_grid` took 246 s. Verify then found timing worse than the unedited rerun and a second round started. Nothing of this run was applied to the start or judged.
