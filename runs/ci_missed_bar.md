# CI on a missed bar

CI's tool run (`make ci-blocks`) runs `make augment BLOCK=linkctl_mini` with `AUGMENT_MISSED=fail`, so a bar that the final list misses fails `make ci`. This record shows it failing once. Each run was `.ci/run` in a clone of main at commit edd2a55 (`git clone /work/main /tmp/ci-fail`, then `HOME= taskset -c 11-14 .ci/run`), on four CPUs of a machine shared with two place-and-route runs. The second and third runs reused the first run's stock flow results in that clone, which its input hash allowed.

| Run | Bad input | Tool run | `make ci` |
|---|---|---|---|
| 1 | `AUGMENT_TARGET=10` in the environment (engine target 10% of the start) | plan failed: its closing `check_changes` refused one of its own additions | exit 1 |
| 2 | `AUGMENT_TARGET=95` | 681 additions, judged cut 27.29% (func) and 28.35% (loopback), every bar met | exit 0 |
| 3 | `flows/augment.tcl` edited to plan with `-reach_margin 40`, a keep-out 40 um wider than the extractor's reach | 355 additions, no legal candidate left, judged cut 23.79% and 23.93%, bar 1 missed in both modes | exit 1 |

Run 3 is the planted fault that the check is meant to catch. The plan ran out of candidates, verify passed its timing, and the judge found the drop short:

    augment: round: round1	67	355	no legal candidate left	kept	func 23.79, loopback 23.93	drop short after the last round
    augment: bar: drop	func	slow	augmented	MISSED	worst_drop: FAIL: worst sum 2.703 mV against 3.547 mV at the start, a cut of 23.79% (bar 25%)
    augment: bar: drop	loopback	slow	augmented	MISSED	worst_drop: FAIL: worst sum 2.740 mV against 3.602 mV at the start, a cut of 23.93% (bar 25%)
    augment: FAIL: 2 bars missed
    ci: tool run on linkctl_mini ended with status 2 at 367 s
    make: *** [Makefile:36: ci] Error 1

Run 2 shows that a weak target alone does not make this block miss: the engine adds at most one addition per rail span or crossing in each of its rounds, and its first batch already cut the judged drop by 27%.

Run 1 failed for another reason than the one it was meant to show. With a target of 10% the engine planned 12 rounds and 4,696 additions, and its closing check refused a via stack whose Metal4 enclosure a later vertical strap had been judged to spoil. The cause was a box intersection that returned the gap between two boxes that do not touch. It is fixed, with its record in [linkctl_mini_target10.md](linkctl_mini_target10.md).
