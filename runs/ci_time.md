# CI time

CI runs `.ci/run`, which installs the build packages and calls `make ci`. That checks the frozen block manifest, runs `make test` beside the stock flow of the CI block, and then runs the planted faults beside the tool's run on that block with its judging scripts and signoff checks. CI aims at twenty minutes.

Each of the first three runs below is a clean clone of the branch, started as CI starts it but held to 8 of the machine's 15 CPUs (`git clone ... /tmp/ci-trial && cd /tmp/ci-trial && HOME= taskset -c 0-7 .ci/run`), so that `make ci` takes `NPROC` as 8. The last two used all 15 CPUs. The machine was shared with other flows and engine runs during all five. The one-minute load average was sampled every minute. The run on an idle machine is in its own section at the end.

| Run | Commit | CI block | CI time | Load, mean (range) |
|---|---|---|---|---|
| before | 713b6f4 | `linkctl_lite`, up to three tool rounds | 6,225 s (104 min) | 29.2 (7 to 57) |
| after, first | aec0c23 | `linkctl_mini`, one tool round, faults beside the flow | 3,867 s (64 min) | 21.1 (8 to 37) |
| after | 54b424a | `linkctl_mini`, one tool round, faults beside the tool | 3,171 s (53 min) | 10.9 (3 to 21) |
| faster engine | b5c3f23 | `linkctl_mini`, one tool round, faults beside the flow, all 15 CPUs | 1,845 s (31 min) | about 20 at start and 14 at end |
| faster engine | bdd5aa9 | `linkctl_mini`, one tool round, faults beside the tool, all 15 CPUs | 1,284 s (21 min) | 8.5 at the end |

## Where the time goes

Times are in seconds from each run's log. Steps in the same phase run side by side, and the stock flow and the tool's run are the critical path.

| Step | Before, `linkctl_lite` | After, `linkctl_mini` |
|---|---|---|
| package install and manifest check | 6 | 6 |
| `make test`, beside the stock flow | 75 | 93 |
| stock flow from an empty folder | 2,790 | 1,095 |
| of which synthesis and floorplan | 41 | 34 |
| of which placement | 372 | 265 |
| of which clock tree | 80 | 43 |
| of which global route and repair | 393 | 202 |
| of which detailed route | 1,744 | 431 |
| of which fill, merge and final report | 92 | 60 |
| planted faults, beside the tool's run | 864 | 307 |
| tool's run | 3,427 | 2,076 |
| of which four start `power,ir` runs side by side | 385 | 130 |
| of which export | 502 | 158 |
| of which plan, round 1 (`plan_grid`) | 1,263 (969) | 1,140 (890) |
| of which apply and verify | 280 | 156 |
| of which withdrawal | none, round 1 kept timing | 253, round 1 failed verify |
| of which judging: four augmented `power,ir` runs, then calibration | 704, then 283 | 116 beside the withdrawal, then 233 |
| whole CI | 6,225 | 3,171 |

The stock flow of `linkctl_mini` delivered the layout of its start record exactly (final database `9d778189...` in the flow's own table, as in the recorded run on 4 cores), and the tool's run gave the verdicts of `runs/linkctl_mini_augment.md`: drop and current density met, the fast corner's setup slack 0.101 ps worse, so no list final. All six active planted faults were caught, and the unit and Tcl tests passed (34 in ctest, 27 Tcl cases).

## What decided the time before the faster engine

This section describes the runs at 54b424a, whose engine planned each round in about 900 s.


The new block's stock flow is the smaller part. Detailed routing took 2,342 CPU seconds on `linkctl_mini` against 4,265 on `linkctl_lite`, a figure that the load does not change much, and the whole flow took 1,095 s on 8 cores.

The tool's run is now the larger part, and most of it is the engine's single-threaded steps on the critical path: the plan (1,140 s, of which `plan_grid` took 890 s), the withdrawal after the failed verify (253 s) and the calibration on the augmented block (233 s). Together they take 1,626 s, or 27 minutes, and more cores do not shorten them. The plan took 1,074 s and 1,097 s in the other two runs on this block, at loads near 21 and 13, so its length comes from the engine rather than from the load. Without one round in CI, the failed first round would add a second plan of the same length, as in the run by hand (1,249 s).

CI therefore stays well above twenty minutes with this engine on either reduced block. Even with no stock flow at all, the tool's run alone took 35 minutes here. Reaching twenty minutes needs `plan_grid` on this block to come down from about 900 s to a few minutes, and the withdrawal and calibration with it.

## What was changed

| Change | Why |
|---|---|
| CI builds `linkctl_mini` (frozen at commit 7465666, start in `runs/linkctl_mini_start.md`) instead of `linkctl_lite` | 10,957 cells instead of 12,899, at 65% utilization instead of 71%, so the flow's routing costs about half |
| the tool runs one round in CI (`AUGMENT_ROUNDS=1`), still without the DRC and LVS decks | a failed first list goes straight to the withdrawal and the judging instead of a second plan |
| the constraint faults f001 and f004 run on a synthesized `linkctl_lite` netlist, made by `make faults` in about 30 s | their lines are in `linkctl.sdc`, which `linkctl_mini` does not read, so they stay on the block whose SDC they name, and CI no longer routes that block; their rows are unchanged |
| the planted faults run beside the tool's run | they use idle cores during the single-threaded plan |
| the faults' Tcl check builds the copy's engine first | the withdrawal case failed in the baselines of the first two runs above for want of an engine, and so could catch no fault; it now passes there and also catches f007 |

`linkctl_lite`, its make targets and its records are unchanged and stay outside CI (`make linkctl-lite`, `make augment BLOCK=linkctl_lite`). They were not run here.

## Not run or not checked

- None of the first three runs was made on an idle machine or on all 15 CPUs, since the machine was shared and these runs were held to 8 CPUs. The loads differed between the runs, so part of the difference between 104 and 53 minutes comes from the load and not from the change.
- The first run after the change (commit aec0c23) ran the planted faults beside the stock flow, and its flow took 1,624 s at a load near 20. The runs differ in load as well as in that order, so the effect of the order alone was not measured.

## With the faster engine

The last run in the table was a clean clone of commit b5c3f23, whose engine plans the full block in under three minutes, started as CI starts it on all 15 CPUs while full-size runs shared the machine (load average 19.8 at the start, 14.3 at the end). The planted faults still ran beside the stock flow there.

| Step | Ended at (s) |
|---|---|
| `make test` (146 tests) and stock flow of `linkctl_mini` | 1,207 |
| tool's run (`ci-blocks`, 633 s: plan 33 s, one round kept timing, every bar met) and planted faults (6 of 6 caught) | 1,840 |
| whole CI | 1,845 |

The plan is now a small part of the tool's run, and the stock flow, at 20 minutes under that load, decides the time. The time on an idle machine is in the next section.

The run at bdd5aa9 (faults beside the tool again) took 1,284 s: the stock flow and tests ended at 795 s, the tool's run and the planted faults at 1,279 s, with every bar of the block met, 146 tests passing and 6 of 6 faults caught.

## On an idle machine

A clean clone of commit 5e4bb2e ran `.ci/run` with an empty `HOME` on all 15 CPUs while nothing else ran on the machine. The load average, sampled every minute, came from CI alone (mean 6.1, largest 10.9). It took 1,287 s, 21 minutes. When that commit landed, the landing CI reported 1,138 s.

| Step | Time (s) | Ended at (s) |
|---|---|---|
| package install and manifest check | 4 | 4 |
| stock flow of `linkctl_mini` from an empty folder (ORFS steps 699 s: detailed route 307, global route 133, placement 129, final report 60, clock tree 42) and the corner slack report, with `make test` beside it (48 in ctest, 98 Tcl tests) | 749 | 753 |
| tool's run, one round: four start `power,ir` runs side by side (103), export (124), plan (32), apply and guard (16), verify (128), four augmented `power,ir` runs (99), calibration and bars (8); signoff's start record and judge ran beside the drop runs (97 each) | 530 | 1,283 |
| planted faults, beside the tool's run (6 of 6 caught) | | before 1,283 |
| whole CI | | 1,287 |

Every bar of the block was met, as in the block's record: drop cut 31.32% and 32.40%, current density at most 0.238 of its limit, every slack figure equal to the unedited rerun, frozen and supply shapes pass. The stock flow is 59% of the time and the tool's run the rest. The run is a minute over the twenty aimed at. The largest single parts left are the router (307 s) and verify's two timing runs (128 s), and the tool's steps already run beside each other where their inputs allow.

Three later commits were run the same way, as clean clones with an empty `HOME` on 15 CPUs. Nothing else ran beside the second and third. Beside the first, signoff's gate-level simulation and logic checks of the encryption engine ran on 4 cores for about three minutes at its start.

| Commit | Change | Stock flow and tests ended at (s) | Whole CI (s) | Tests |
|---|---|---|---|---|
| 3cae4f9 | the encryption engine's files and its manifest check | 588 | 1,030 | 146 |
| d65f943 | extraction with the reach table's settings | 646 | 1,146 | 150 |
| 51ba8ec | plan's default withdrawal reach | 683 | 1,238 | 154 |

Every run met every bar of the block with the same figures (31.32% and 32.40%) and caught 6 of 6 planted faults. The four runs on an idle or nearly idle machine took 1,030 to 1,287 s, 17 to 21 minutes, and the stock flow's share varied from 588 to 753 s between them with the same inputs.
