# Reset mends and the restored crossing bound

The link controller's core reset and the filter bank's reset reached state that they do not clear through logic, so a reset asserted near a clock edge could step part of that state and not the rest. The link controller's crossing bound had also been eased to the receiving clock's period. This record gives the checks that show each fault before the mend and its absence after it, and the layouts made again with the mended RTL and constraints (commit 84e588c and later; the checks at commit 9919721).

## Cause and fix

| Block | Reset and path | Fix |
|---|---|---|
| `linkctl` | `core_rst_n` cleared `u_core_reset` at once, and that net gated `wr_valid` of `u_payload_fifo` and `rd_pop` of `u_receive_fifo`, whose pointers and storage only the link reset clears. A core reset inside a `core_clk` edge's setup window could step `wr_gray` and not `wr_ptr` (a flit sent twice, a later one lost) or the reverse. | The core reset is sampled by a two-flop synchronizer on both edges (`u_core_reset` is a `linkctl_sync`), and `tx_ready`, `rx_valid`, both handshakes, `CONTROL` and `csr_rdata` follow it at clock edges. |
| `linkctl` | `u_config_mailbox.held` captured `replay_timeout`, which the core reset cleared at once. | `CONTROL` is cleared synchronously. |
| `linkctl` | `csr_rdata`, which the link reset did not clear, sampled the status mailboxes' outputs, which it clears at once. | `csr_rdata` is cleared by the link reset too. |
| `firbank` | `rst_n` cleared `coef_pending`, `busy`, `channel`, `coef_word` and the clearing counter at once, and these drive the coefficient memory's enable, write, address and mask, which reset keeps. | `rst_n` is sampled by a two-flop synchronizer and every register is cleared synchronously, so the block enters reset at the third edge after `rst_n` falls. |
| `linkctl` | `bound_crossing` bounded each crossing to the receiving clock's period, 28 ns for `wr_gray` written every 6 ns on `core_clk`. | Each crossing is bounded to the shorter of its two periods again, and the limits' longest bound is 22.0 ns (the link clocks' crossing), not 28.0. |

The benches follow the new reset timing: the link controller's closes the user ports from the third `core_clk` edge of a core reset, and the filter bank's models the reset as the core sees it (two edges late) and looks for idle outputs three edges after `rst_n` falls. Every run of the four link controller benches, the filter bank's bench and their planted-fault runs passed (`run_bench.sh` for `linkctl`, `linkctl_lite`, `linkctl_mini`; `make linkctl-r2-bench`, `linkctl-r3-bench`, `firbank-bench`).

## Checks before and after

`scripts/reset_crossings.sh` synthesizes a block description flat to generic cells and lists each capture pin that a reset reaches through logic while it does not clear the capturing register or macro. The script tests run it on every block and on the two mended blocks' RTL with the mends undone (`tests/cases/reset_crossings/*_before.patch`).

| Block | Before the mend | After |
|---|---|---|
| `linkctl` | 290 groups, 10 unwaived: `core_rst_n` into `u_payload_fifo.wr_ptr`, `wr_gray` and `storage`, `u_receive_fifo.rd_ptr` and `rd_gray` (from `u_core_reset.rst_n`) and `u_config_mailbox.held` (from `replay_timeout`), and `tx_rst_n` and `rx_rst_n` into `csr_rdata` (from both status mailboxes) | 280 groups, all waived |
| `firbank` | 44 groups, none waived: `rst_n` into both coefficient macros from `coef_pending`, `busy`, `channel`, `coef_word`, `step`, `clearing`, `clear_address` and `pattern`, and into the delay-line macros and the datapath | no reset clears anything asynchronously, 0 groups |
| `linkctl_lite`, `linkctl_mini`, `linkctl_r2`, `linkctl_r3` | | 164, 164, 280 and 280 groups, all waived |
| `firbank_r2` | | 0 groups |
| `aead` | | 0 groups |
| `aead_r2`, `aead_r3` | | 64 groups each, all waived: the enables of the seven clock gates, whose gated registers `rst_n` clears |
| `pswitch`, `pswitch_quarter` | | 1,650 and 506 groups, all waived: input buffer, SRAM, crossbar and output queue words and the signature terms, each read only under counts, pointers or valid bits that `rst_n` clears |

The waivers (`blocks/*/reset_crossings.tsv`) name the link reset's FIFO words, buffer SRAMs and transmit and receive stage words, each read only under pointers or valid bits that the link reset clears. The check does not read clock domains, so it also lists crossings between domains, and it reads a generic synthesis of the RTL, not the flow's netlist.

`scripts/crossing_bounds.tcl` reads a constraints file in a stand-in timer. On the link controller's constraints before the mend it fails with three bounds over the shorter period (`core_clk` to `tx_clk` at 28.0 ns against 6.0, `core_clk` to `rx_clk` at 22.0 against 6.0, `rx_clk` to `tx_clk` at 28.0 against 22.0). After it, every bound of `linkctl`, `linkctl_lite`, `linkctl_mini` and both revisions passes in every mode.

## Layouts made again

Every configuration of both blocks went through its stock flow again from synthesis (`make linkctl`, `linkctl-lite`, `linkctl-mini`, `firbank`, `firbank-r2`, and both filter bank platform grids), side by side on a machine shared with other runs, so the flow times are long. Each start was then judged by signoff's whole run in a fresh process (`signoff run signoff/NAME.toml`, into `build/starts/NAME_whole`), and the drop by `scripts/worst_drop.tcl` on that run's `ir` check, at the slow corner in the block's main mode. Figures before the mend come from each block's start record.

| Configuration | Cells placed | Flow time | Signoff | Setup, slow | Hold | Worst drop | Before the mend |
|---|---|---|---|---|---|---|---|
| `linkctl` | 33,297 | 24 min, 9 cores | fails slack and electrical (36 slew and 46 capacitance pins at slow) | -1.809 ns (func, `u_rx.r1_frame` to `u_rx.r2_good`, 24 endpoints), -0.238 ns (loopback, `csr_addr` to `csr_rdata`) | +0.041 ns | 3.959 mV (func), 3.858 mV (loopback) | 33,037 cells, -1.120 and -0.748 ns, 4.155 mV |
| `linkctl_lite` | 12,924 | 15 min, 9 cores | PASS, 27 checks | +0.478 ns | +0.040 ns | 3.927 mV | 12,899 cells, no whole signoff run |
| `linkctl_mini` | 10,972 | 15 min, 9 cores | PASS, 27 checks | +0.409 ns | +0.088 ns | 3.500 mV | 10,957 cells, 3.547 mV |
| `firbank` | 28,507 | 16 min, 5 cores | fails slack and electrical (147 slew and 100 capacitance pins at slow) | -2.345 ns (filter, 51 endpoints) | +0.032 ns | 2.740 mV (filter), 1.923 mV (test) | 27,910 cells, -2.063 ns, 2.912 and 2.037 mV |
| `linkctl_r2`, own layout | 34,428 | 23 min, 5 cores | fails slack and electrical (17 slew and 36 capacitance pins at slow) | -1.025 ns (func, `u_rx.r1_frame` to `u_rx.r2_good`, 15 endpoints), -0.146 ns at `rx_data[26]` | -0.065 ns at fast, on 7 receive-buffer SRAM data inputs | 3.399 mV (func) | its ECO on the earlier start |
| `firbank_r2` | 29,657 | 41 min, 5 cores | fails electrical (171 slew and 129 capacitance pins at slow) and clocks (12 port registers up to 0.571 ns from the mean, 0.5 allowed) | +0.247 ns | +0.116 ns | 2.621 mV (filter), 1.999 mV (test) | 29,175 cells, -0.42 ns, 2.521 and 1.935 mV |

    SIGNOFF PASS linkctl_lite-func-slow_1p08V_125C: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS linkctl_mini-func-slow_1p08V_125C: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    fail setup/func/slow_1p08V_125C: -1.8087 ns (at least 0), u_rx.r1_frame[170]$_DFF_P_/Q to u_rx.r2_good$_DFF_PN0_/D; 24 of 4542 endpoints miss, by 4.258 ns in all
    fail setup/loopback/slow_1p08V_125C: -0.23824 ns (at least 0), csr_addr[1] to csr_rdata[18]$_DFF_PN0_/D; 23 of 4542 endpoints miss, by 2.449 ns in all
    fail setup/filter/slow_1p08V_125C: -2.345 ns (at least 0), returned[0]$_SDFF_PN0_/Q to u_mac.sample[1][61]$_DFFE_PP_/D; 51 of 2468 endpoints miss, by 49.21 ns in all

The first whole runs of `linkctl_lite` and `linkctl_mini` failed structure and crossings. The top half of `csr_rdata` is constant in both, since no register there is wider than 16 bits, and synthesis keeps each FIFO's Gray write pointer's top bit in the binary pointer's register, which has the same value, so the crossing starts at `wr_ptr`. Both are listed in the configurations' signoff files (commit f6bd5bb), and the second whole runs above passed. The first whole runs of `linkctl` and `firbank` also failed the record check, because they were run without `--record`. Run again with it (`build/starts/*_whole2`), each failed slack and electrical alone, with the same figures. `runs/signoff.csv` is written by `signoff run --record`.

The worst loopback path of `linkctl` is new. The read data's register is now cleared synchronously by the core reset, and the path from `csr_addr` through the counter select and that clear misses 6.0 ns by 0.238 ns, where the earlier layout's worst loopback path was the replay SRAM's read at -0.748 ns. Every failing check is one that the earlier layouts failed too.

## Crossing bounds in the routed delays

`tools/crossing_slack.tcl` loads each layout with signoff's slow-corner extraction and constraints and prints the worst setup slack between each pair of clocks, all of them bounded by `set_max_delay` to the shorter period:

| Configuration | Mode | Worst crossing slack | at |
|---|---|---|---|
| `linkctl` | func | +1.323 ns | `rx_clk` to `core_clk`, port `rx_data[47]` |
| `linkctl` | loopback | +1.323 ns | `tx_clk` to `core_clk`, port `rx_data[47]` |
| `linkctl_lite` | func | +1.011 ns | `rx_clk` to `tx_clk`, `u_tx.replay_active` |
| `linkctl_lite` | loopback | +2.496 ns | `tx_clk` to `core_clk`, port `rx_data[5]` |
| `linkctl_mini` | func | +1.012 ns | `rx_clk` to `tx_clk`, `u_tx.replay_active` |
| `linkctl_mini` | loopback | +2.475 ns | `tx_clk` to `core_clk`, port `rx_data[11]` |
| `linkctl_r2`, own layout | func | +1.416 ns | `rx_clk` to `core_clk`, port `rx_data[31]` |
| `linkctl_r3`, ECO start | func | +1.323 ns | `rx_clk` to `core_clk`, port `rx_data[47]` |

    crossing_slack: core_clk -> tx_clk bounded, worst slack 3.438 ns at u_tx.t2_body[101]$_SDFFE_PP0P_/D
    crossing_slack: core_clk -> rx_clk bounded, worst slack 5.207 ns at u_receive_fifo.u_rd_gray_sync.stage[3]$_DFF_PN0_/D
    crossing_slack: tx_clk -> core_clk bounded, worst slack 5.162 ns at u_tx_status_mailbox.dst_data[155]$_DFFE_PN0P_/D
    crossing_slack: tx_clk -> rx_clk bounded, worst slack 18.811 ns at u_event_fifo.u_rd_gray_sync.stage[2]$_DFF_PN0_/D
    crossing_slack: rx_clk -> core_clk bounded, worst slack 1.323 ns at rx_data[47]
    crossing_slack: rx_clk -> tx_clk bounded, worst slack 5.835 ns at u_tx.timeouts[31]$_DFF_PN0_/D

The bound is met in every configuration. The fast corner was not run, since the bound is a setup limit.

The platform-grid variants of both filter banks were laid out again too (`make firbank-platform-grid`, `firbank-r2-platform-grid`) and their drop taken with `signoff run ... --only power,ir` in each mode. The block's own grid drops less in every case:

| Block | Mode | Own grid | Platform grid |
|---|---|---|---|
| `firbank` | filter | 2.740 mV | 3.241 mV |
| `firbank` | test | 1.923 mV | 2.277 mV |
| `firbank_r2` | filter | 2.621 mV | 3.786 mV |
| `firbank_r2` | test | 1.999 mV | 2.913 mV |

The test-mode figures of the own grid come from the start runs of `make augment` (`build/augment_firbank*/start/test_slow`).

The placement pictures of `linkctl`, `firbank` and `firbank_r2` in `runs/` are drawn from these layouts (`tools/placement_picture.tcl`, reduced to 16 colours).

## The tool on the new layouts

`make augment` ran on each new start with the engine of commit 39af9fe (run at commit 4101d6c), each judged by signoff in fresh processes in both modes, on a machine shared with the other runs:

| Block | Judged cut | Worst element | Timing, DRC, LVS | Rounds | Additions | Earlier layout |
|---|---|---|---|---|---|---|
| `linkctl` | missed: 23.21% (func), 22.63% (loopback) | 0.273 of its limit | every slow and fast figure equal to the start's, DRC and LVS pass | round 1 failed verify (timing worse) and round 2 stopped with no legal candidate left | 2,445 | 34.10%, 34.00%, 1,615 additions |
| `firbank` | missed: 21.82% (filter), 22.00% (test) | 0.166 | equal, DRC and LVS pass | round 1, no legal candidate left, so no later round | 3,373 | 23.76%, 23.51% |
| `firbank_r2` | met: 27.47% (filter), 26.91% (test) | 0.165 | equal, DRC and LVS pass | round 1 | 2,667 | 27.77%, 28.11% |
| `linkctl_mini`, as CI runs it (one round, no decks) | met: 36.40% (func), 36.45% (loopback) | | equal | round 1 | 1,548 | 33.52%, 34.54% |

On `linkctl` the worst 88 instances stay over the target, nearly all refused by the critical-path reach of the core clock's tree nets:

    instance                 mode  vdd_drop_mv  vss_bounce_mv  sum_mv  target_mv  reason
    clkbuf_leaf_9_core_clk   func  1.7710       1.2692         3.0402  2.6528     keep-out: critical path reach of net12570 (charged)
    _24297_                  func  1.7699       1.2621         3.0321  2.6528     keep-out: critical path reach of clknet_5_1_0_core_clk (charged)
    clkbuf_leaf_10_core_clk  func  1.7575       1.2689         3.0264  2.6528     keep-out: critical path reach of clknet_5_1_0_core_clk (charged)

Of those 88, 29 name `clknet_5_1_0_core_clk`, 20 `clknet_5_2_0_core_clk`, 13 `net14854`, 6 a transmit clock net and 6 a blocked stack layer. The hot region is the core clock's leaf buffers beside the payload FIFO, and the earlier layout's worst instance was in the same region at 4.155 mV. Why the keep-outs hold more of it now was not traced; the tool was not changed.

## The revisions' netlist drops

Both patches apply to the new start and are proved equal to the revision's synthesized RTL (`make linkctl-r2-proof`, `linkctl-r3-proof`: 185 cells added and 174 reconnected, 315 added and 224 reconnected, "netlist_equiv: PASS: the netlists are equivalent at 12269 outputs over 4741 inputs" for each). Each `make eco` took the link controller's final list above as its old list.

The third revision's ECO routed in 1,127 s, releasing 3 kept nets to the router, and its wire check passed (31,060 unchanged nets keep their wires exactly). Signoff's record of the ECO start passed routing, DRC and LVS and failed slack (-1.946 ns) and electrical, as the start does. The tool's run on it reached 22.37% (func) and 22.20% (loopback) in round 1 with no legal candidate left, 2,326 additions, 175 old additions given back, every timing figure equal to the ECO start's, DRC and LVS passing and the worst element at 0.273 of its limit. 123 instances stay over the target, mostly behind the same core-clock keep-outs as on `linkctl`.

The second revision's ECO stopped in its route. The clear step released 5 kept nets, found 2 added cells with a pin under a kept wire, and after 20 legalizing passes one still had one:

    eco clear: 264 violations, 561 nets and 392 cells of the change
    eco clear: legalizing pass 20: 1 of 2 cells with a pin under a kept wire
    [WARNING DPL-0004] Placed in rows check failed (1).
     ANTENNA_326
    [ERROR DPL-0033] detailed placement checks failed.

The ECO flow was not changed. The revision was laid out instead from its RTL with the first revision's flow and constraints (`make linkctl-r2-layout`, 23 minutes on 5 cores) and judged by `signoff/linkctl_r2_layout.toml`.
