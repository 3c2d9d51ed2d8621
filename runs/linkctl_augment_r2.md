# Link controller: tool run with the reach charge and the path window

`make augment BLOCK=linkctl AUGMENT_CORES=4` at commit e1d506f, from the frozen start rebuilt on this machine (`make linkctl`, which matched its manifest), with the flow's default three rounds. This engine charges every budgeted net from the extractor's rules (the reach charge) and exports every path within an endpoint's budget (the path window). Signoff judged the result in fresh processes. The run took 1,898 s on four cores of a machine shared with a place-and-route run.

Round 1's list passed verify and was made final, so rounds 2 and 3 did not run. In release 1.0 the same block's first list missed bar 3 by 0.12 ps of setup slack at the fast corner, on the core clock's port net.

    augment: round 1: additions 1615 added 1615 withdrawn 0 rounds 11 elements_over_limit 0 stop {no legal candidate left} seconds 68.0
    augment: round1, guard pass 1: PASS: the extracted capacitance of all 2928 guarded nets is unchanged
    verify: PASS: no mode or corner is worse than the unedited rerun
    augment: round: round1	67	1615	no legal candidate left	kept	func 29.65, loopback 29.38	verify passed

## Bars

| Bar | func | loopback |
|---|---|---|
| 1, judged worst VDD plus VSS at slow | 4.155 to 2.923 mV, cut 29.65% | 4.074 to 2.877 mV, cut 29.38% |
| 2, worst element against its limit, start and augmented (slow, fast) | 0.249 to 0.211, 0.316 to 0.268 | 0.252 to 0.209, 0.323 to 0.265 |
| 3, timing against the unedited rerun | equal in every figure below | equal in every figure below |
| 4, frozen with VDD and VSS excepted, supply shapes | pass, exactly the start's plus the list | |
| DRC, LVS of the augmented block | pass, pass | |

The worst instance is the core clock's root buffer `clkbuf_4_0_0_core_clk` before and after, in both modes. No element is over its limit in any mode or corner.

Verify's timing of the start and the augmented block, extracted as signoff extracts them (the figures are equal to the last digit):

| Mode, corner | Setup WNS (ns) | Setup TNS (ns) | Worst hold (ns) | Hold TNS | Slew, cap violations |
|---|---|---|---|---|---|
| func, slow | -1.119538 | -17.448524 | 0.109882 | 0 | 29, 36 |
| func, fast | 0 (worst +2.034953) | 0 | 0.016671 | 0 | 0, 1 |
| loopback, slow | -0.748013 | -16.328986 | 0.109882 | 0 | 29, 36 |
| loopback, fast | 0 (worst +2.034953) | 0 | 0.016671 | 0 | 0, 1 |

Signoff's `slack` and `electrical` checks fail on the start and on the augmented block alike, on the start's own negative setup slack at slow and its slew and capacitance violations, which the tool must not make worse.

## Additions

| Kind | Count |
|---|---|
| crossing upgrade | 398 |
| side stack | 469 |
| far side stack | 310 |
| second top cuts | 238 |
| signal strap piece | 94 |
| signal strap | 37 |
| rail bypass | 27 |
| vertical strap | 18 |
| top strap piece | 14 |
| macro strap | 9 |
| top strap | 1 |
| total | 1,615 |

The plan step took 76 s (68 s in the engine). The engine stopped with no legal candidate left at 29.6% (func) and 29.4% (loopback) of its own figures, below its target of 33%, and the judge agreed within 0.05 points. The guard found every one of the 2,928 guarded nets unchanged in the first pass.

## Not checked

Each kind's share of the cut was not measured. The list was not replayed on a second machine.
