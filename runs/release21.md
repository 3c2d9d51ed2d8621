# Release 2.1 runs

Every case of the README was run again with the engine and flow of commit 70b4073, which has the zero-charge admission inside a kept-clear net's reach, the grid roles read from the block, and the ECO stages with the stock repair after global routing and the clearing route. The runs were made in the main checkout with the kept stock starts, each into a folder of its own (`AUGMENT_DIR` or `ECO_DIR` on the command line), four of them side by side on 15 cores beside the third block's stock flow, so the times are long. Signoff judged every bar in fresh processes, in both modes of each block.

    make augment BLOCK=linkctl AUGMENT_DIR=build/augment_v21
    make augment BLOCK=aead_r3 AUGMENT_DIR=build/augment_aead_r3_v21
    make eco BLOCK=linkctl_r2 ECO_DIR=build/eco_r2_v21 AUGMENT_DIR=build/augment_r2_old_v21 ECO_CROSSCHECK=1
    make eco BLOCK=linkctl_r3 ECO_DIR=build/eco_r3_v21 AUGMENT_DIR=build/augment_r3_old_v21

A first start of the three first runs, at commit adccbf9, was stopped after ten minutes to take in the grid roles, so that every case comes from one engine. The stages that had finished (the start's signoff runs and the export) were kept by their keys.

## Link controller

| Figure | Release 2.0 (cc07fa6) | 2.1 (70b4073) |
|---|---|---|
| bar 1, judged cut, func and loopback | 28.90%, 28.89% | 34.10%, 34.00% |
| bar 2, worst element against its limit | 0.266 | 0.293 (loopback, fast; 0.323 at the start) |
| bar 3 | every timing figure equal; routing, DRC, LVS pass | the same |
| bar 4 | frozen and supply shapes pass | the same |
| list made final | round 2, 1,523 additions | round 2, 1,638 additions, 609 of them admitted at zero charge |
| plan step, engine time | 72 s (round 2) | 279 s (round 2) |

    augment: round: round1	67	1713	target met	worse	-	196 nets protected from the next round on
    augment: round: round2	67	1638	target met	kept	func 34.10, loopback 34.00	verify passed

Round 1 failed verify exactly as in release 2.0: setup TNS at slow in func went from -17.448524 to -17.448574 ns. The final list has 1,044 via stacks, 389 crossing upgrades, 181 signal straps, 15 top straps and 9 macro straps (sha256 0a46b9cd...). The old lists of both ECO targets, made from the same start, are this list byte for byte.

## Encryption engine, third revision

| Figure | Release 2.0 (d156371) | 2.1 (70b4073) |
|---|---|---|
| bar 1, judged cut, encrypt and decrypt | 28.31%, 28.07% | 28.08%, 27.79% |
| bar 2 | 0.121 | 0.119 (0.123 at the start) |
| bar 3, bar 4, DRC, LVS | met | met, every timing figure equal |
| list made final | round 1, 1,351 additions, no legal candidate left | round 1, 1,612 additions, 354 at zero charge, no legal candidate left |

This case got worse by 0.23 and 0.28 points, still above the 25% of bar 1 and the 27% of verify. The same export was planned by hand with the engine before the rule (4b922e9), with the rule alone (c0951d3) and with 70b4073: 28.3% and 28.1%, 28.1% and 27.8%, and 28.1% and 27.8% by the engine's figures, so the loss comes from the zero-charge rule and not from the grid roles. Both plans stop with no legal candidate left. The rule admits 354 more wires, and the rounds take candidates greedily by their gain in that round, so an admitted wire taken early can stand where a candidate that would have gained more at the worst load later breaks a spacing rule; that is the likely cause, and it was not traced further.

## Link controller after the third revision's drop

| Figure | Release 2.0 (5ec429c) | 2.1 (70b4073) |
|---|---|---|
| bar 1, judged cut, func and loopback | 28.90%, 28.91% | 33.97%, 33.86% |
| bar 2 | 0.266 | 0.293 (loopback, fast; 0.323 at the ECO's start) |
| bar 3, against the ECO's start | every timing figure equal | every timing figure equal (setup -1.305358, hold 0.019920 ns) |
| routing, DRC, LVS on the ECO's start and the augmented block | pass | pass |
| bar 4 | met | met |
| old additions given back, for new wires | 85, 38 | 144, 79 |
| list made final | round 1 | round 1, 1,494 additions, 528 at zero charge, target met |

    eco_outputs: route: 8 passes, 0 violations of the change, 190 in untouched wiring
    eco: wires: wire_check: PASS: 30812 unchanged nets (30812 routed) keep their connections and wires exactly
    eco: repair: eco repair: change endpoints worst setup slack before global-route repair 12.636 ns, after 12.741 ns
    eco: PASS: 79 old additions given back for a conflict or spacing with a new wire

The repair after global routing added 57 cells in all with the placement repair and changed 67 nets. The route needed no release and no move. The ECO's start reads -1.305358 ns of setup slack at slow in signoff, against -1.260 ns for the release 2.0 start. The crosscheck was not run in this case.

The link controller after the second revision's drop is recorded in its own run record (the ECO record of the second revision).
