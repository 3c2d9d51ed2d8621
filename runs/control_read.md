# Control register read through a link reset

## Cause and fix

The reset mend made the link controller's read-data register (`csr_rdata`) clear asynchronously on the link reset in the `core_clk` domain (`core_link_rst_n`), because it sampled the status mailboxes that the link reset clears. The same register carried the read of `CONTROL`, which no link reset touches, so with the address held on `CONTROL` the port read 0 from the moment `tx_rst_n` or `rx_rst_n` fell until the second `core_clk` edge after the reset synchronizer released.

The read is now split in two registers (commit ace7789). `counter_rdata` samples the counters, is cleared by the link reset as before, and holds 0 when `CONTROL` is addressed. `control_rdata` samples `CONTROL` alone and is cleared only by the synchronized core reset (`core_run`) and when another address is read. `csr_rdata` is the OR of the two. No register that the link reset leaves uncleared samples what it clears, and the register port still reads 0 and ignores writes for two or three cycles after `core_rst_n`.

## Checks

The bench's `reset_tx` and `reset_rx` runs now add, in each of their three rounds, a transmit or receive reset of 10, 25 or 40 `core_clk` cycles asserted between two edges, with `CONTROL` written to 47884 and its address held. `csr_rdata` is read after every edge of the reset and of the 12 cycles after it. The runs on the RTL before the fix (`tests/cases/linkctl_bench/control_read_before.patch`) and after it, for each configuration (`blocks/linkctl/tb/run_bench.sh`):

| Configuration | Before the fix | After it |
|---|---|---|
| `linkctl` | `reset_tx` and `reset_rx` fail, 81 reads of 0 each, every other run passes | all 11 runs pass |
| `linkctl_lite` | the same | all 11 runs pass |
| `linkctl_mini` | the same | all 11 runs pass |

    run_bench: test=reset_tx,seed=5 FAIL in .033 s: BENCH FAIL 6138000 ns: control register reads 0 at core_clk edge 1 of a 10-cycle tx reset, 47884 expected
    bench: control register read at 52 core_clk edges, 40 in the tx reset and 12 after it

The 81 failures are every edge of each reset and the first two after its release (12 + 27 + 42). The second and third revisions' benches (`make linkctl-r2-bench`, `linkctl-r3-bench`) pass and still fail on the first revision's transmitter and receiver. `make test` runs the `linkctl_mini` bench and `tests/tcl/bench_before.sh`, which requires exactly the two runs to fail on the old RTL.

`make reset-crossings` passes on all twelve block descriptions with no change to the waivers. A single read register that samples the counters without the link reset's clear (`tests/cases/reset_crossings/linkctl_single_read.patch`) is named by the check for both link resets and both mailboxes, and the check still names all seven findings of the RTL before the core-reset mend (its patch was rewritten for the new RTL).

## Layouts made again

Every configuration whose RTL holds the change went through its stock flow again from synthesis (`make linkctl`, `linkctl-lite`, `linkctl-mini`, `linkctl-r2-layout`), side by side on 8, 3, 2 and 6 cores of a machine shared with the other runs. Each start was then judged by signoff's whole run in a fresh process (`signoff run signoff/NAME.toml --record`, into `build/starts/NAME_whole`), and its drop by `scripts/worst_drop.tcl` on that run's `ir` check at the slow corner in mission mode. The figures before the fix are those of the reset mend's record.

| Configuration | Cells placed | Flow time | Signoff | Setup, slow | Hold | Worst drop | Before the fix |
|---|---|---|---|---|---|---|---|
| `linkctl` | 33,361 | about 25 min | fails slack and electrical (15 slew and 36 capacitance pins at slow) | -0.961 ns (func, `u_rx.r1_frame` to `u_rx.r2_good`, 53 endpoints), -0.474 ns (loopback, replay SRAM read to `u_tx.lane_data`, 52 endpoints) | -0.017 ns at fast, on 3 receive-buffer SRAM data inputs | 4.042 mV (func), 3.935 mV (loopback) | 33,297 cells, -1.809 and -0.238 ns, hold +0.041 ns, 3.959 and 3.858 mV |
| `linkctl_lite` | 13,026 | about 12 min | PASS, 27 checks | +0.358 ns | +0.058 ns | 3.830 mV | 12,924 cells, +0.478 ns, +0.040 ns, 3.927 mV |
| `linkctl_mini` | 11,001 | about 12 min | PASS, 27 checks | +0.171 ns | +0.060 ns | 3.548 mV | 10,972 cells, +0.409 ns, +0.088 ns, 3.500 mV |
| `linkctl_r2`, own layout | 33,896 | about 25 min | fails slack and electrical (23 slew and 35 capacitance pins at slow) | -0.959 ns (replay SRAM read to `u_tx.lane_data`, 42 endpoints), and -0.067 ns at the output `rx_data[110]` | +0.012 ns | 3.949 mV (func) | 34,428 cells, -1.025 ns, hold -0.065 ns, 3.399 mV |

    SIGNOFF PASS linkctl_lite-func-slow_1p08V_125C: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS linkctl_mini-func-slow_1p08V_125C: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    fail setup/func/slow_1p08V_125C: -0.96092 ns (at least 0), u_rx.r1_frame[171]$_DFF_P_/Q to u_rx.r2_good$_DFF_PN0_/D; 53 of 4557 endpoints miss, by 12.22 ns in all
    fail hold/func/fast_1p32V_m40C: -0.016554 ns (at least 0), u_rx.r2_body[12]$_DFF_P_/Q to u_rx.g_bank[1].u_bank.g_sram.g_row[0].g_column[0].g_256x32.u_macro/A_DIN[12]; 3 of 4524 endpoints miss, by 0.02581 ns in all
    fail setup/loopback/slow_1p08V_125C: -0.47405 ns (at least 0), u_tx.u_replay_buffer.g_sram.g_row[0].g_column[3].g_512x32.u_macro/A_DOUT[31] to u_tx.lane_data[23]$_DFF_PN0_/D; 52 of 4557 endpoints miss, by 11.26 ns in all

Every check that fails failed on the layouts before the fix too. On `linkctl` the slack check now also holds a hold miss of 0.017 ns at the fast corner on three receive-buffer SRAM data inputs, where the earlier layout had +0.041 ns; the second revision's own layout missed hold in the same way before and now passes it. The read path no longer leads the loopback mode on `linkctl`: its worst path is again the replay SRAM's read. The small configurations' setup slack fell by 0.12 and 0.24 ns, still positive. Nothing was done to close the link controller's misses, which belong to its start.

`tools/crossing_slack.tcl` on each layout, with signoff's slow-corner extraction and constraints, gives the worst slack between each pair of clocks bounded by `set_max_delay` to the shorter period:

| Configuration | Mode | Worst crossing slack | at |
|---|---|---|---|
| `linkctl` | func | +1.574 ns | `rx_clk` to `core_clk`, port `rx_data[41]` |
| `linkctl` | loopback | +1.574 ns | `tx_clk` to `core_clk`, port `rx_data[41]` |
| `linkctl_lite` | func | +1.084 ns | `rx_clk` to `tx_clk`, `u_tx.replay_active` |
| `linkctl_lite` | loopback | +2.456 ns | `tx_clk` to `core_clk`, port `rx_data[0]` |
| `linkctl_mini` | func | +0.679 ns | `rx_clk` to `tx_clk`, `u_tx.replay_active` |
| `linkctl_mini` | loopback | +2.360 ns | `tx_clk` to `core_clk`, port `rx_data[10]` |
| `linkctl_r2`, own layout | func | +1.720 ns | `rx_clk` to `core_clk`, port `rx_data[110]` |

Every bound is met. The fast corner was not run, since the bound is a setup limit.

The placement picture of `linkctl` in `runs/` is drawn from this layout (`tools/placement_picture.tcl`, reduced to 16 colours).

## The tool on the new layout

`make augment BLOCK=linkctl` ran on the new start with the engine of commit 39af9fe (run at commit ace7789), judged by signoff in fresh processes in both modes:

| Block | Judged cut | Worst element | Timing, DRC, LVS | Rounds | Additions | Layout of the reset mend |
|---|---|---|---|---|---|---|
| `linkctl` | func met: 26.27%, loopback missed: 24.55% | 0.273 of its limit (0.367 at fast) | every slow and fast figure equal to the start's, DRC and LVS pass | round 1 kept timing and stopped with no legal candidate left, so rounds 2 and 3 were skipped | 1,897 | 23.21%, 22.63%, 2,445 additions |
| `linkctl_mini`, as CI runs it (one round, no decks) | met: 38.70% (func), 38.24% (loopback) | | equal | round 1 | 1,353 | 36.40%, 36.45%, 1,548 additions |

    augment: round 1: mode func start_mv 4.042 target_mv 2.708 end_mv 2.979 cut_pct 26.3
    augment: round 1: mode loopback start_mv 3.935 target_mv 2.636 end_mv 2.968 cut_pct 24.6
    augment: bar: drop	loopback	slow	augmented	MISSED	worst_drop: FAIL: worst sum 2.969 mV against 3.935 mV at the start, a cut of 24.55% (bar 25%)

On `linkctl` 44 instances stay over the target (20 in func, 24 in loopback). 24 of them are refused by the critical-path reach of one logic net (`_05900_`, an `a21oi` output with four loads) and 10 by that of the core clock's leaf net `clknet_leaf_114_core_clk`; the worst, `_32916_`, lies at the core's right edge beside the input buffers. These keep-outs were not traced further, and the tool was not changed. The `linkctl_mini` figures are those of `.ci/run` on a clean clone of ace7789.

## The revisions

Both patches apply to the new start and are proved equal to the revision's synthesized RTL (`make linkctl-r2-proof`, `linkctl-r3-proof`: 185 cells added and 174 reconnected, 315 added and 224 reconnected, "netlist_equiv: PASS: the netlists are equivalent at 12317 outputs over 4757 inputs" for each). Each `make eco` was run with `AUGMENT_DIR=build/augment AUGMENT_MISSED=report`, so that it took the link controller's run above as its old list and went on past that run's missed bar. Two earlier starts of `make eco BLOCK=linkctl_r3` did not reach the ECO: the first, with the target's own old-list folder, was stopped by hand in its first signoff runs, and the second, without `AUGMENT_MISSED=report`, made the old-list run again in `build/augment` (the same 1,897 additions and figures) and stopped on its missed bar, as the target's default requires.

The third revision's ECO routed in 1,182 s. Its route released 2 kept nets and ended after 16 passes with no violation of the change and 108 in untouched wiring, which signoff does not find (known issue 22). Its wire check passed (31,115 unchanged nets keep their wires exactly), and signoff's record of the ECO start passed routing, DRC and LVS and failed slack (setup -1.199 ns, hold -0.018 ns) and electrical, as the start does. The tool's run on it:

| Block | Judged cut | Worst element | Timing, DRC, LVS | Rounds | Additions | Layout of the reset mend |
|---|---|---|---|---|---|---|
| `linkctl_r3` ECO | func met: 26.29%, loopback missed: 24.55% | 0.275 of its limit | every slow and fast figure equal to the ECO start's, DRC and LVS pass | round 1, no legal candidate left, rounds 2 and 3 skipped | 1,653, with 253 old additions given back (124 for a conflict or spacing with a new wire) | 22.37%, 22.20%, 2,326 additions |

52 instances stay over the target, at the same spot as on `linkctl`: 29 are refused by the critical-path reach of a placement buffer net (`net12813`), 15 by that of `clknet_5_29_0_core_clk` and 8 by that of a replay SRAM address net.

The second revision's ECO routed too, in 1,369 s: its route released 5 nets, moved 1 added cell off a clock wire and ended after 24 passes with no violation at all, and its wire check passed (31,211 unchanged nets). The run then stopped in `scripts/eco_outputs.tcl`:

    eco route: after 24 passes, 0 violations of the change and 0 in untouched wiring
    eco_outputs: FAIL: route/route_drc.rpt is empty
    eco_outputs: FAIL: 1 checks failed

The router leaves its DRC report empty when no violation is left, and the output check takes an empty report for a missing one. The check was not changed, so no plan or judging ran on that ECO, and the revision's current layout is its own (above). `make eco BLOCK=linkctl_r2` runs through at commit 70b4073, on the layout before the reset mend.
