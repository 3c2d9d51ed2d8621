# Encryption engine, first augmentation run

The tool ran end to end on the frozen encryption engine with `make augment BLOCK=aead AUGMENT_MISSED=report` at commit a71fc25, on 8 cores, with the default three rounds. Its engine, Tcl layer, judging scripts and flow are those of commit 44e719a, unchanged for this block, whose only new settings are in `flows/aead.mk`. The start record is its own record. Every figure below was judged by signoff in fresh processes, unless it is marked as the engine's or verify's.

## Result

Round 1's list kept timing, so verify made it final and no second round ran.

| Bar | Figure | Start | Augmented | Verdict |
|---|---|---|---|---|
| 1 | worst VDD plus VSS, encrypt, judged (engine) | 2.279 mV (2.279) | 1.490 mV (1.490) | met, 34.62% cut |
| 1 | worst VDD plus VSS, decrypt, judged (engine) | 2.294 mV (2.294) | 1.490 mV (1.490) | met, 35.05% cut |
| 2 | worst element against its limit, slow / fast, encrypt | 0.116 / 0.145 | 0.103 / 0.130 | met |
| 2 | worst element against its limit, slow / fast, decrypt | 0.114 / 0.142 | 0.104 / 0.130 | met, nothing over its limit, every row accounted for |
| 3 | setup WNS and TNS at slow, both modes (verify) | -0.204182 ns, -5.778419 ns | equal | met |
| 3 | worst setup and hold slack at slow, fast and typical, both modes (signoff) | every figure | equal | met |
| 3 | slew and capacitance violations at slow and fast (verify) | 0 | 0 | met |
| 3 | routing, DRC (862 rules), LVS | pass | pass | met |
| 4 | frozen, with VDD and VSS excepted | | pass | met |
| 4 | supply shapes against start plus list | | exactly equal | met |

Signoff's `slack` check fails in the judge as it does in the start record, on the start's own -0.204 ns at slow. The flow's bars:

    drop     encrypt  slow  augmented  PASS  worst sum 1.490 mV against 2.279 mV at the start, a cut of 34.62% (bar 27%)
    drop     decrypt  slow  augmented  PASS  worst sum 1.490 mV against 2.294 mV at the start, a cut of 35.05% (bar 27%)
    supply_shapes  -  -     augmented  PASS  the shapes of VDD and VSS are exactly the start's plus the change list's

## Additions

The plan stopped with `target met` after three optimizer rounds, at an engine cut of 34.6% and 35.1% against its 33% target. The guard found 2 of 5,962 guarded nets changed by 0.0006 fF in all, and 3 additions near them were withdrawn; the second guard pass found every guarded net unchanged.

| Kind | Count |
|---|---|
| via stack | 1,114 |
| crossing upgrade | 400 |
| signal-layer strap | 286 |
| top strap | 34 |
| all | 1,834 |

The report lists no remaining hot spot, no element over its limit and no rejection near one. The engine's drop agreed with the judge's on the augmented block within 0.10% over the worst 1% of cells in every mode and net (the block has no macros).

The picture `runs/aead_additions.png` was made by `tools/additions_picture.tcl` from the final block and halved with `convert -resize 50% -colors 64`. It marks every addition at least 10 um wide: via stacks as Metal2 squares, crossing arrays as TopMetal1 squares, straps on their own layer. The additions are densest along the left and right edges and in the corners, farthest from the TopMetal2 straps that carry the supply pins.

## Stage times

| Step | Time |
|---|---|
| four start `power,ir` runs, side by side | 255 to 273 s |
| export | 251 s |
| plan, round 1 | 40 s |
| guard, two passes, and withdrawal | 108 s |
| verify | 298 s |
| four augmented `power,ir` runs, side by side | 219 to 231 s |
| calibration | 26 s |
| start record and judge (routing, timing, DRC, LVS), each beside the other steps | 791 s and 695 s |
| whole flow | 1,680 s |

## Not checked

- The guard compares the slow corner's extraction only, and capacitance only.
- Gate-level simulation, equivalence and crossings were not run on the augmented block. The tool adds supply shapes only, and frozen and LVS compare the netlist and connectivity with the start.
- This is the tool's first run on the block, with no setting changed for it. The second release's other part, the ECO after a netlist drop, is not built.
