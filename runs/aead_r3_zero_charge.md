# Encryption engine, third revision: the zero-charge rule's loss

At release 2.1 the zero-charge admission lowered the third revision's judged cut from 28.31% and 28.07% to 28.08% and 27.79% (known issue 28). This record traces that loss to its cause and gives the engine change that removes it. The stock start was rebuilt with `make aead-r3` on this machine, and the tool's export of it was planned by hand with each engine, with the arguments that `flows/augment.tcl` gives round 1. On the CI block the same hand plan writes the flow's round-1 list byte for byte. All figures are the engine's unless they say judged.

## Where the loss is

| Engine | Cut, encrypt and decrypt | Additions (admitted at zero charge) | Plan time |
|---|---|---|---|
| before the rule (4b922e9) | 28.3%, 28.1% | 1,351 | 59 s |
| the rule alone (c0951d3) | 28.1%, 27.8% | 1,612 (354) | 392 s |
| main with the admission switched off | 28.3%, 28.1%, the same list as before the rule | 1,351 | 63 s |

The loss is the rule's alone. At the worst instance (`_46025_`, decrypt) the rule lowers the VDD drop from 0.7534 to 0.7497 mV but raises the VSS bounce from 0.8127 to 0.8218 mV.

Of the 265 additions of the plan before the rule that the rule's plan lacks, five carry the loss: second TopVia2 arrays at five VSS crossings, worth 0.0179 mV together at the worst instance. The other 260 are worth about 0.003 mV (129 mirror rows of a stack that took the other side, 69 refused by the coupling budget, and straps and stacks refused by batch spacing).

## Cause

A crossing gets one array a round, so its second array is first offered in round 2. In round 1 the rule admits a second top-cut row at the stock stack beside the crossing (gain 0.0025, nothing at the worst instance). Its TopMetal1 pad stands 1.185 um from the place of the crossing's second array, which needs 1.640 um, so that array is refused in every later round. When no wire is admitted in round 1, the same row's gain in round 2 is -3.0e-6 and the array is added. Replacing the five blocking rows of the rule's list with the five arrays gives 28.5% and 28.2%.

Ranking the candidates differently within a round changes nothing, since the second array is not a candidate in round 1 at all:

| Probe | Cut | Additions (zero charge) | linkctl_mini |
|---|---|---|---|
| admitted wires ranked after the others | 28.1%, 27.8% | 1,625 (285) | 33.1%, 34.2% |
| admission from round 2 | 28.5%, 28.2% | 1,489 (145) | 33.5%, 34.5% |
| admission from round 4 | 28.5%, 28.2% | 1,418 (66) | |
| admission once the plain candidates run out | 28.5%, 28.2% | 1,418 (66), 9 rounds | 33.6%, 34.6%, 13 rounds |
| an upgraded crossing holds its other sides for its round | 28.5%, 28.3% | 1,557 (340) | 33.5%, 34.6% |

## Fix

A crossing that gets an array in a round now holds the places of its other seven sides for that round, so a candidate of the same batch within spacing of them waits for the next round, where it is ranked against the crossing's next array on a fresh solve (commit 0ff3e64; the specification, section Optimizer, step 4). This acts on the mechanism for every block and keeps 340 of the 354 admitted wires. The engine test `crossing_sides` fails on the engine before the change (a row is taken in round 1 and the crossing never gets its array below) and passes with it.

`make augment BLOCK=aead_r3` with the engine of the fix's branch, judged by signoff in fresh processes (2,828 s on 3 shared cores):

| Figure | Before the rule (release 2.0) | With the rule (release 2.1) | With the fix |
|---|---|---|---|
| bar 1, encrypt and decrypt | 28.31%, 28.07% | 28.08%, 27.79% | 28.54%, 28.25% |
| bar 2, worst element against its limit | 0.121 | 0.119 | 0.119 (0.123 at the start) |
| bar 3 | every figure equal | every figure equal | every slack figure equal at slow and fast |
| routing, DRC, LVS, frozen, supply shapes | pass | pass | pass |
| additions | 1,351 | 1,612 (354 at zero charge) | 1,557 (340 at zero charge) |

    augment: round: round1	67	1557	no legal candidate left	kept	encrypt 28.54, decrypt 28.25	verify passed
    worst_drop: ... worst _47342_ with 1.537 mV (VDD 0.733 mV, VSS 0.804 mV) ... a cut of 28.54% (bar 25%)
    worst_drop: ... worst _46025_ with 1.562 mV (VDD 0.750 mV, VSS 0.812 mV) ... a cut of 28.25% (bar 25%)

The guard found all 8,261 guarded nets unchanged and verify passed in round 1. Signoff's `slack` check fails on the start and the augmented block alike, as in the flow record.

Kind shares of the fix's list (`tools/kind_shares.tcl`): crossing upgrades alone 28.14% and 27.93% (409 of them), without via stacks 28.19% and 27.93%, without top straps or signal straps no loss, without crossing upgrades 0.79% and 0.83%.

## Not done

- The before and rule columns are from the release records and were not judged again.
- The other blocks and the ECO cases were not rerun with the fix; that is the release's rerun of every block with one engine. On the CI block the fix plans 33.5% and 34.6% by the engine's figures (33.1% and 34.2% before), with 1,601 additions.
- The plan takes about 390 s with the rule against 63 s without it, 340 s of it in the reach phase; the fix does not change that.
