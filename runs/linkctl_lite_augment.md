# Reduced link controller, augmentation run

The reduced link controller (24,283 instances, two RM_IHPSG13_1P_256x16 SRAMs) was built from an empty folder with `make linkctl-lite` on 4 cores, then taken through `flows/augment.tcl`, the flow behind `make augment BLOCK=linkctl_lite`, with the engine built from commit 8bfe415. Every figure below comes from the flow's own folders and was judged by signoff in fresh processes. The run was made twice: first with verify's strict guard rule, then again after verify came to pass an endpoint below the guard that loses less than 1 ps, as the specification now says. The plan was the same both times.

The block was routed while the committed SDC still gave the transmit clock 8.8 ns. Signoff's power check refuses that SDC, because the bench runs tx_clk at 8 ns (`the workload test=workload runs tx_clk at 8 ns, and the mode func signs it off at 8.8 ns`). The run was therefore judged with a copy of the SDC that gives linkctl_lite its specified 6, 8 and 8 ns, which the committed SDC has given since commit 8bfe415. Start and augmented block were judged with the same copy.

## Result

The engine and the judge agree closely. Calibration was within 0.03% for the worst 1% of cells on the start and on the augmented block, and within 0.08% and 0.20% for the macros, in both modes and on both nets.

| Bar | Figure | Start | Augmented | Verdict |
|---|---|---|---|---|
| 1 | worst VDD plus VSS, func, judged (engine) | 4.133 mV (4.132) | 3.361 mV (3.361) | MISSED, 18.7% cut |
| 1 | worst VDD plus VSS, loopback, judged (engine) | 4.190 mV (4.191) | 3.400 mV (3.400) | MISSED, 18.9% cut |
| 2 | worst element against its limit, fast corner, func / loopback | 0.296 / 0.302 | 0.277 / 0.282 | met, nothing over its limit in any mode or corner |
| 3 | setup WNS and TNS, hold, slew and capacitance, verify's unedited rerun | see below | equal | met |
| 3 | worst setup slack, slow corner, signoff | 0.035866 ns | 0.035840 ns | MISSED, 0.026 ps worse |
| 4 | supply shapes missing or unexplained, against the start plus the change list | | 0 of 11,593 | met (supply_diff.tcl) |

The worst instance is the same register (u_request_fifo.storage[1][3]) before and after, with VDD 2.496 to 2.067 mV and VSS 1.637 to 1.294 mV in the func mode. The 473 additions are 129 crossing upgrades, 329 via stacks, 13 Metal5 straps and 2 macro straps.

## Why the cut is 19%

The planner stops with `no legal candidate left`, and 2,988 instances start over the 67% target. Of the 5,535 rejections near the remaining hot spots, 1,161 Metal5 straps, 648 via stacks and 99 crossing upgrades were refused as `critical neighbour`, mostly for a clock net:

    plan_grid: round 1, 2225 candidates, 441 added, clock net 931, slack below guard 215
    plan_grid: round 2, 1549 candidates, 32 added, clock net 450, slack below guard 156

With the clock flag cleared in a copy of nets.tsv, every slack, margin and path budget unchanged, the same engine reaches 38.1% in func and 37.2% in loopback with 1,131 additions and stops at `target met`. The zero budget of clock nets is therefore what holds the cut. A Metal5 strap spans a whole 75.6 um tile, and nearly every tile has a clock leaf wire under it, so one crossing refuses the whole strap. Two engine limits add to it: a strap is never trimmed or split to stop short of the clock wire, and Metal4 vertical straps are never generated (`signal_straps` returns for any layer that is not horizontal).

## Timing and the safe exit

Verify found every summary figure equal to the unedited rerun, and one setup endpoint already below the 50 ps guard 0.026 ps worse in both modes at the slow corner:

    verify: FAIL func slow setup at u_linkctl.u_tx.timer_count[3]$_DFFE_PN0P_/D: 0.035866 before, 0.035840 after

The extraction gives 612 nets more capacitance, among them the tx clock leaf clknet_leaf_116_tx_clk_regs (+0.0019 fF) and delaynet_10_tx_clk (+0.0009 fF), which the engine counted as no addition's neighbour. Protecting the 54 nets of the worsened paths therefore changed nothing. Round 2 gave the list of round 1 again, and `withdraw -near_nets` removed none of the 473 additions, so under the strict rule no list kept timing and none became final. Extraction couples wires that the engine's neighbour model leaves out (fringe to layers that an addition does not cross, and beyond three pitches), so the loop cannot converge on such a loss until that model covers them. With the 1 ps allowance verify passes round 1, and its list was copied to the final folder.

Verify's own timing of the unedited block does not match signoff's. It gives a hold WNS of -0.525 ns at the slow corner (u_linkctl.replay_timeout[8]/D), where signoff gives +0.230 ns, and a setup WNS of -0.044 ns where signoff's worst setup slack is +0.036 ns. Both blocks are timed alike, so the comparison holds, but bar 3 rests on signoff's figures below.

## Signoff on both blocks

Signoff ran routing, timing, drc and lvs on the start, and the same with frozen on the augmented block.

| Check or figure | Start | Augmented |
|---|---|---|
| routing (router violations, opens, shorts) | pass, 0 | pass, 0 |
| drc (862 KLayout rules) and lvs | pass, pass | pass, pass |
| slack, 42 items | pass | pass |
| setup slack, func and loopback, slow corner | 0.035866 ns | 0.035840 ns |
| setup slack, func and loopback, fast corner | 2.319064 ns | 2.319049 ns |
| hold slack, slow and fast corner | 0.229685 and 0.087224 ns | equal |
| electrical, 19 items | pass | pass |
| frozen, with VDD and VSS excepted | | pass, 0 cells moved, 2 nets rerouted (VDD and VSS) |
| signal wire length | 389,856 um | 389,856 um |

Every signoff check passes on both blocks. Bar 3 is still missed, because setup slack at both corners is a few hundredths of a picosecond below the unedited block's, and the bar allows no loss.

## Times on 4 cores

| Step | Time |
|---|---|
| `make linkctl-lite` from an empty folder | 28.4 min (17.4 min detailed routing) |
| signoff power and ir, each of four runs | 84 to 113 s |
| export | 99 s |
| plan, each round (plan_grid alone 95 s) | 245 to 272 s |
| apply | 10 s |
| verify, each round | 155 s |
| withdrawal | 169 s |
| signoff routing, timing, drc and lvs | 431 to 672 s |

`ci-blocks` therefore takes about 80 minutes on 4 cores against the 20 minutes that CI aims at.

## Not done

- The full-size block had not been routed, so there is no full-size run.
- `ci-blocks` was not run through in one piece. Its ORFS part was (28.4 min, into a folder of its own), and stopped at the flow's last report step on an error that the flow has since dropped (`report_worst_slack -corner`, STA-0562). The augmentation part was then run by hand on that block with the SDC copy above, in several passes while the flow's faults were fixed.
- The drop bar does not hold a list back from the final folder. A missed cut is recorded with its figure, so that bars 3 and 4 can still be judged.
- The engine's budget and coupling model was not changed here. The cause above rests on one experiment with clock flags cleared, which was not applied or judged.

## Second run, from an empty build folder

The reduced block was then built and augmented exactly as CI does it (`make ci-blocks` in a fresh clone at commit ccf415f, 15 cores), with the engine that chooses candidates clear of nets without a budget. The layout differs from the first run's, because the committed SDC now gives the transmit clock 8 ns.

| Bar | Figure | Start | Augmented | Verdict |
|---|---|---|---|---|
| 1 | worst VDD plus VSS, func, judged | 4.717 mV | 3.714 mV | MISSED, 21.26% cut |
| 1 | worst VDD plus VSS, loopback, judged | 4.792 mV | 3.759 mV | MISSED, 21.56% cut |
| 2 | worst element against its limit, fast corner, func / loopback | 0.301 / 0.308 | 0.276 / 0.278 | met |
| 3 | routing, drc, lvs, slack, electrical (signoff) | pass | pass | |
| 3 | setup slack, slow corner (signoff) | 0.495332 ns | 0.495119 ns | MISSED, 0.21 ps worse |
| 3 | hold slack, fast corner (signoff) | 0.043959 ns | 0.043954 ns | MISSED, 0.005 ps worse |
| 4 | frozen with VDD and VSS excepted, supply shapes | | pass, 0 missing or unexplained | met |

The plan added 1,333 shapes in seven rounds and stopped with `no legal candidate left` at an engine cut of 21.3%, far from the 36.1% that the same engine planned on the first run's layout. The worst instance moved from `u_linkctl.u_rx.r2_seq[6]` (VDD 2.770 mV, VSS 1.947 mV) to the clock load `clkload215` (VDD 2.265 mV, VSS 1.449 mV). Calibration held on the augmented block. Verify found setup WNS at slow 0.009 ps worse and hold TNS worse in its own timing, protecting the nets changed nothing, and the withdrawal removed none of the 1,333 additions, since no addition is a modelled neighbour of those paths. No list was therefore made final, and round 1 was judged for the record.

    augment: MISSED: timing: no change list kept timing after three rounds and the withdrawal, so none is final
    augment: MISSED: drop in mode func
    augment: MISSED: drop in mode loopback
    augment: MISSED: 14 signoff items worse than at the start

`ci-blocks` took 2,722 s on 15 cores: 17 minutes for the stock flow and 28 for the tool's run with its signoff checks.

## Third and fourth runs: budgets through clock paths, then the extractor's reach

Two more runs were made on a layout built from an empty folder by `.ci/run` in a fresh clone (15 cores, 37 minutes in all). The timing sessions now read the SDC with the clock tree marked built, as signoff does, so the Tcl layer's hold equals signoff's. Clock nets pay through the paths that they clock instead of getting nothing. The third run (commit daa36d6, CI's own run) kept additions beyond ten tracks of decisive paths. The fourth (commit 77230e2, `make augment BLOCK=linkctl_lite AUGMENT_DECKS=` on that layout, 6 cores) also lists the reference register's clock nets on port paths and keeps clear of nets at a capacitance or slew limit.

| Bar | Figure | Start | Third run | Fourth run |
|---|---|---|---|---|
| 1 | worst VDD plus VSS, func, judged | 4.717 mV | 3.071 mV, 34.90% cut | 3.543 mV, 24.89% cut |
| 1 | worst VDD plus VSS, loopback, judged | 4.792 mV | 3.101 mV, 35.29% cut | 3.578 mV, 25.33% cut |
| 2 | worst element against its limit, fast corner | 0.308 | 0.283 | 0.289 |
| 3 | setup slack, slow corner (signoff) | 0.495332 ns | 0.495549 ns | 0.495423 ns |
| 3 | setup slack, fast corner (signoff) | 2.307327 ns | 2.307313 ns, 0.014 ps worse | 2.307327 ns |
| 3 | hold slack, fast corner (signoff) | 0.043959 ns | 0.043959 ns | 0.043959 ns |
| 4 | frozen with VDD and VSS excepted, supply shapes | | pass | pass |

The third run reached the drop bar in both modes, but its list failed verify in all three rounds, and signoff confirmed it: the worst setup slack at the fast corner lost 0.014 ps, on a port path timed from a reference register whose clock nets the path table did not list.

    augment: worse than the start: setup_slack_func_fast_1p32V_m40C_ns: 2.307327 at the start, 2.307313 now
    augment: MISSED: timing: no change list kept timing after three rounds and the withdrawal, so none is final

The fourth run kept timing in its first round, and every slack figure that signoff gives at the slow and fast corners is equal to the start's or better, so its list was made final. The keep-out that did it costs drop: the core clock's trunk to the reference register runs past the block's hottest cells, and 1,488 additions cut the drop by only 24.89% in func, 0.11 points short of the bar, and 25.33% in loopback. The planner stopped with `no legal candidate left`. Neither run included DRC or LVS, which CI leaves to the full-size run.

    augment: the change list of round1 keeps timing
    augment: bar: drop	func	slow	augmented	MISSED	worst_drop: FAIL: worst sum 3.543 mV against 4.717 mV at the start, a cut of 24.89% (bar 27%)
    augment: bar: drop	loopback	slow	augmented	MISSED	worst_drop: FAIL: worst sum 3.578 mV against 4.792 mV at the start, a cut of 25.33% (bar 27%)

The flow judges the cut against the 27% that verify asks for, which leaves room for the 5% between engine and judge. The bar itself is 25%. In the fourth run the engine was within 0.03% of the judge for the worst 1% of cells on the start and 0.05% on the augmented block, and within 0.09% and 0.29% for the macros.

The tool's run took 1,208 s in CI (third run) and 1,591 s on 6 cores (fourth run), with the four start runs already kept.

## Fifth to seventh runs: the guard and the extractor's reach

Three runs with `make augment BLOCK=linkctl_lite AUGMENT_DECKS=` on 4 cores decided the model that the full-size run uses. All three ran on the layout that a `.ci/run` build left in `build/augment_lite/ci`, whose judged start is 4.133 mV in func and 4.190 mV in loopback (the third and fourth runs above had another CI build, at 4.717 mV). DRC and LVS were not run.

| Run | Engine | Planned cut, func / loopback | Guard | Judged cut, func / loopback | Bar 3 |
|---|---|---|---|---|---|
| 5 | fa7d1be: clock nets get no capacitance, guard after apply, old neighbour model | 30.3% / 31.3% | pass 1: 43 of 686 guarded nets changed at 91 nodes, +0.236 fF in all; 168 additions withdrawn within 5 um; pass 2 clean | 24.15% / 25.13% | met: every slack figure equal, reference pins of all 430 and 304 port delays kept |
| 6 | 3dbe8cb: reach table, the whole reach kept around every clock and decisive wire, vias exempt | 26.6% / 26.9% | pass 1 clean | 26.64% / 26.92% | met, every slack figure equal |
| 7 | 753acca: only the read lines kept on other layers, side inputs three cells back | 36.3% / 36.6% (target met) | pass 1 clean, 961 guarded nets | 36.29% / 36.56% | met, every slack figure equal |

In run 7 every bar that this run judges is met: the drop in both modes (also against the 27% that verify asks for), current density at worst 0.316 of its limit at the fast corner (0.302 at the start) with every row of signoff's current files accounted for, frozen and supply shapes, and every slack figure at slow and fast equal to the start's.

    augment: round1, guard pass 1: PASS: the extracted capacitance of all 961 guarded nets is unchanged
    augment: the change list of round1 keeps timing
    augment: bar: drop	func	slow	augmented	PASS	worst_drop: PASS: worst sum 2.633 mV against 4.133 mV at the start, a cut of 36.29% (bar 27%)
    augment: bar: drop	loopback	slow	augmented	PASS	worst_drop: PASS: worst sum 2.658 mV against 4.190 mV at the start, a cut of 36.56% (bar 27%)
    augment: setup_slack_ns: 0.035866 at the start, 0.035866 augmented
    augment: hold_slack_ns: 0.087224 at the start, 0.087224 augmented

Run 5 showed the cost of finding changes after the fact: the withdrawal took 168 of 1,252 additions and six points of drop. Run 6 kept the planner out of the extractor's whole reach and lost less, and run 7 keeps only what the extractor reads. The plan took 19 s and verify 228 s in run 7; the four signoff power runs of the augmented block took 308 to 319 s side by side on a loaded machine.
