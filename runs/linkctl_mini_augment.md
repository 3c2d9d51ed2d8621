# Smallest link controller, augmentation run

The tool ran once on the recorded start of `linkctl_mini` (`runs/linkctl_mini_start.md`) with `make augment BLOCK=linkctl_mini AUGMENT_CORES=8` at commit c3c27d1, whose engine and Tcl layer are those of commit 713b6f4. This is the flow that CI runs, with the DRC and LVS decks kept in. Every figure below comes from the flow's own folders (`build/augment_mini`) and was judged by signoff in fresh processes. The machine was shared, with a one-minute load between 3 and 31 (12.9 on average) on 15 cores.

## Result

| Bar | Figure | Start | Augmented | Verdict |
|---|---|---|---|---|
| 1 | worst VDD plus VSS, func, slow | 3.547 mV | 2.530 mV | met, 28.67% cut |
| 1 | worst VDD plus VSS, loopback, slow | 3.602 mV | 2.532 mV | met, 29.71% cut |
| 2 | worst element against its limit, fast corner, func / loopback | 0.294 / 0.297 | 0.233 / 0.238 | met, nothing over its limit in any mode or corner |
| 3 | setup slack, slow corner, both modes | 0.503280 ns | 0.503280 ns | equal |
| 3 | setup slack, fast corner, both modes | 2.276513 ns | 2.276412 ns | MISSED, 0.101 ps worse |
| 3 | hold slack, slow and fast corner | 0.246660 and 0.046540 ns | equal | equal |
| 3 | routing, electrical, DRC (862 KLayout rules) and LVS | pass | pass | met |
| 4 | frozen with VDD and VSS excepted, supply shapes against the start plus the list | | pass, 0 missing or unexplained | met |

    augment: bar: drop	func	slow	augmented	PASS	worst_drop: PASS: worst sum 2.530 mV against 3.547 mV at the start, a cut of 28.67% (bar 27%)
    augment: bar: drop	loopback	slow	augmented	PASS	worst_drop: PASS: worst sum 2.532 mV against 3.602 mV at the start, a cut of 29.71% (bar 27%)
    augment: worse than the start: setup_slack_func_fast_1p32V_m40C_ns: 2.276513 at the start, 2.276412 now
    augment: MISSED: timing: no change list kept timing after 3 rounds and the withdrawal, so none is final
    augment: MISSED: 2 signoff items worse than at the start

The plan added 1,630 shapes: 1,201 via stacks, 208 crossing upgrades, 171 Metal5 straps, 48 TopMetal1 straps and 2 macro straps. It stopped with `no legal candidate left` at an engine cut of 28.7% in func and 29.7% in loopback, against its own target of 33%. The worst instance is `u_linkctl.u_event_fifo.storage[1][23]` after the edits in both modes (VDD 1.208 mV, VSS 1.322 mV in func). The engine stayed within 0.07% of the judge for the worst 1% of cells and within 0.21% for the macros, on the start and on the augmented block.

## Timing

Verify found every summary figure equal to the unedited rerun but one, the worst setup slack at the fast corner, which fell by 0.101 ps in both modes:

    verify: FAIL func fast setup at u_linkctl.replay_timeout[6]$_DFFE_PN0P_/D: 2.276513 before, 2.276412 after

The path starts at the port `csr_addr[0]`, whose input delay counts from the core clock's reference register, and it is the worst setup path at the fast corner only because every register path there has more slack. The 16 nets that verify named for protection (`csr_addr[0]`, the core clock's trunk to the reference register and the path's own nets) changed nothing: round 2 planned the list of round 1 again, and the withdrawal removed none of the 1,630 additions, since none is a modelled neighbour of those nets. So no list was made final, and round 1 was judged for the record. It has the same cause as the full block's timing miss: a port path timed from the reference register, coupled beyond the keep-out.

## Times on 8 cores

| Step | Time (s) |
|---|---|
| four start `power,ir` runs side by side | 123 |
| export (start record with DRC and LVS beside it, 465 s) | 170 |
| plan, round 1 (`plan_grid` 814 s) | 1,097 |
| apply | 9 |
| verify, round 1 | 216 |
| plan, round 2 (withdrawal beside it, 423 s, and round 1's four drop runs, 244 s) | 1,249 |
| judging record with DRC and LVS (calibration beside it, 412 s) | 572 |
| whole flow | 3,440 |

The plan step is the longest part: `plan_grid` spends 814 s in seven rounds of candidates on this block, single-threaded. A failed verify costs a second plan of the same length, which is why the run took 57 minutes.

## Not done

- The list was not made final, so no augmented block of `linkctl_mini` is in `build/augment_mini/final`.
- Only this one run was made. No change to the engine or the flow was tried on this block.

## CI run with the guard and the extractor's reach

CI's clean-clone run at commit b5c3f23 (see the CI time record) took the tool through `linkctl_mini` with the engine that guards clock and decisive nets and keeps out of the extractor's reach. The first round's list kept timing and was made final; DRC and LVS are left out in CI.

| Bar | Figure | Start | Augmented |
|---|---|---|---|
| 1 | worst VDD plus VSS, func / loopback, judged | 3.547 / 3.602 mV | 2.436 / 2.435 mV, cuts of 31.32% and 32.40% |
| 2 | worst element against its limit, fast corner, loopback | 0.297 | 0.234 |
| 3 | worst setup and hold slack (signoff) | 0.503280 and 0.046540 ns | equal |
| 4 | frozen, supply shapes | | pass, pass |

    augment: round1, guard pass 1: PASS: the extracted capacitance of all 849 guarded nets is unchanged
    augment: the change list of round1 keeps timing
