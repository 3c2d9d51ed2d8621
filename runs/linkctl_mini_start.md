# Smallest link controller start

`linkctl_mini` is the link controller configuration that CI takes through the stock flow and the tool. Its sources and settings were frozen at commit 7465666, before the tool ran on it. The start is the routed block exactly as `make linkctl-mini` delivers it, judged by signoff in fresh processes.

The layout was built with `make linkctl-mini` on 4 cores into a folder of its own, from files identical to those of commit 7465666 (flow input hash `dc3c5409...`), and then moved to `build/linkctl_mini`, where `make linkctl-mini` at that commit reports `results match their inputs, flow skipped`. The machine was shared during the run, with a one-minute load between 15 and 56 on 15 cores.

## Block

| Figure | Value |
|---|---|
| parameters | `FLIT_BITS` 12, `REPLAY_DEPTH` 32 in flip-flops, `RX_DEPTH` 512, `COUNTER_BITS` 12 |
| placed standard cells (fill aside) | 10,957 |
| of which flip-flops, tree buffers and inverters, repair buffers, antenna cells | 1,712, 581, 1,242, 203 |
| SRAMs | 2 x RM_IHPSG13_1P_256x16, 0.056 mm2 |
| die and core | 628.8 x 635.04 um (0.399 mm2), 580.8 x 582.12 um (0.338 mm2) |
| standard-cell area | 0.184 mm2 |
| utilization of the area beside the SRAMs | 65.1% |
| utilization, cells and macros over the core | 70.9% |
| clock periods (core, tx, rx) | 6, 8 and 8 ns |
| signal wire length, vias | 316,754 um, 63,842 |
| router violations, antenna violations | 0, 0 |

The flow's own final timing (`7_corner_slack.log`) gives +0.656 ns of setup slack at the slow corner (`core_clk` and `tx_clk` groups, 0.66 ns each, receive groups 1.15 ns) and +0.049 ns of hold slack at the fast corner. The periods are those that the specification gives, and the flow closes them with about 8% to spare on `core_clk` and `tx_clk`.

| Stage | Time on 4 cores (s) |
|---|---|
| synthesis | 19 |
| floorplan | 22 |
| placement | 265 |
| clock tree | 81 |
| global route and repair | 434 |
| detailed route | 930 |
| fill, merge and final report | 111 |
| whole `make linkctl-mini`, with the corner slack report | 1,941 |

## Drop

Signoff's `power,ir` checks (`signoff run signoff/linkctl_mini.toml --only power,ir -D mode=MODE -D workload=RUN -D corner=CORNER`), each in its own folder. The worst sum is the worst instance's VDD drop plus VSS bounce (`scripts/worst_drop.tcl`), and the worst of each net comes from the `ir` check.

| Mode | Corner | Power (mW) | Worst VDD (mV) | Worst VSS (mV) | Worst sum (mV) |
|---|---|---|---|---|---|
| func | slow | 23.52 | 1.88 | 1.97 | 3.547 |
| loopback | slow | 24.27 | 1.90 | 2.00 | 3.602 |
| func | fast | 36.17 | 2.39 | 2.52 | |
| loopback | fast | 37.25 | 2.41 | 2.57 | |

    worst_drop: build/mini_start/func_slow: 10959 loads, worst u_linkctl.u_event_fifo.storage[1][23]$_DFFE_PP__165 with 3.547 mV (VDD 1.774 mV, VSS 1.773 mV)
    worst_drop: build/mini_start/loopback_slow: 10959 loads, worst clkbuf_5_21__f_u_linkctl.rx_domain_clk_regs with 3.602 mV (VDD 1.899 mV, VSS 1.703 mV)

A cut of 25% therefore needs a worst sum of at most 2.660 mV in func and 2.702 mV in loopback.

## Current density

Every grid segment and via in signoff's current files against the technology LEF (`scripts/em_check.tcl`): 101,665 elements judged in each run, with 16,057 rows that lie inside cell pins left out.

| Mode | Corner | Worst element | Share of its limit |
|---|---|---|---|
| func | slow | VDD Metal1 rail piece | 0.230 |
| func | fast | VSS Metal1 rail piece | 0.294 |
| loopback | slow | VSS Metal1 rail piece | 0.232 |
| loopback | fast | VSS Metal1 rail piece | 0.297 |

Nothing is over its limit.

## Timing and layout

`signoff run signoff/linkctl_mini.toml --only placement,grid,routing,antenna,timing` (6 cores). Signoff times with its own extraction and a 5% derate, so its slack is below the flow's.

| Figure | func | loopback |
|---|---|---|
| setup slack, slow | +0.50328 ns | +0.50328 ns |
| setup slack, fast | +2.276513 ns | +2.276513 ns |
| hold slack, slow | +0.24666 ns | +0.24666 ns |
| hold slack, fast | +0.04654 ns | +0.04654 ns |
| TNS, setup and hold | 0 | 0 |
| slew, capacitance and fanout violations, every corner | 0 | 0 |

    slack  setup/func/slow_1p08V_125C  0.50328 ns, u_linkctl.u_request_fifo.u_wr_gray_sync.sync_out[2]$_DFF_PN0_/Q to u_linkctl.u_tx.replay_active$_DFF_PN0_/D
    slack  hold/func/fast_1p32V_m40C  0.04654 ns, u_linkctl.u_rx.write_pointer[0]$_DFFE_PN0P_/Q to ...g_256x16.u_macro/A_ADDR[7]

Placement, grid, routing (no router violation, open or short), antenna, corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions pass. This run is also the unedited block that bar 3 compares against.

## Not run

DRC and LVS were not run on the start here. The tool's flow runs both decks on the start and on the augmented block when it is started by hand (`make augment BLOCK=linkctl_mini`), and CI leaves them out. The full testbench of the configuration passes (`blocks/linkctl/tb/run_bench.sh linkctl_mini`, eleven runs), but the signoff checks of function, coverage and equivalence were not run on it.
