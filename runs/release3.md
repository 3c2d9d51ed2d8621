# Release 3.0 runs

Release 3.0 changes how apply draws an added wire that overlaps a stripe of the start in part (commits a809e09 and c10f0b4; the filter bank's run record traces why). The engine is that of release 2.1 in the first sections; the last two give the runs with the engine of 38d193c and a clean checkout of 5bbeb19. Every block that the tool runs on at full size was run again with this apply, each into a folder of its own in the main checkout, side by side on 15 cores, and judged by signoff in fresh processes in both modes:

    make augment BLOCK=firbank AUGMENT_CORES=8 AUGMENT_DIR=build/augment_firbank_v3
    make augment BLOCK=aead_r3 AUGMENT_CORES=6 AUGMENT_DIR=build/augment_aead_r3_v3
    make augment BLOCK=linkctl AUGMENT_CORES=8 AUGMENT_DIR=build/augment_linkctl_v3

The first two ran at commit a809e09 and the link controller at eee98e6, whose apply also turns a piece that is an odd number of units wide; none of the three lists has such a piece, so the apply is the same for them.

## Link controller

| Figure | Release 2.1 (70b4073) | 3.0 (eee98e6) |
|---|---|---|
| bar 1, judged cut, func and loopback | 34.10%, 34.00% | 34.10%, 34.00% |
| bar 2, worst element against its limit | 0.293 | 0.293 (loopback, fast) |
| bar 3 | every timing figure equal; routing, DRC, LVS pass | the same |
| bar 4 | frozen and supply shapes pass | the same |
| list made final | round 2, 1,638 additions | round 2, the same list byte for byte (sha256 0a46b9cd...) |
| wires drawn clear of a stripe | | 1,030 |
| time | | 2,835 s beside the two other runs |

    augment: round1, guard pass 1: PASS: the extracted capacitance of all 2928 guarded nets is unchanged
    augment: round: round1	67	1713	target met	worse	-	196 nets protected from the next round on
    augment: round: round2	67	1638	target met	kept	func 34.10, loopback 34.00	verify passed

Round 1 failed verify by the same 50 fs of setup TNS as in release 2.1, so the timing change there does not come from stripes overlapped in part.

## Encryption engine, third revision

| Figure | Release 2.1 (70b4073) | 3.0 (a809e09) |
|---|---|---|
| bar 1, judged cut, encrypt and decrypt | 28.08%, 27.79% | 28.08%, 27.79% |
| bar 2 | 0.119 | 0.119 (decrypt, fast; 0.123 at the start) |
| bar 3, bar 4, DRC, LVS | met, every timing figure equal | the same |
| list made final | round 1, 1,612 additions | round 1, the same list byte for byte (sha256 a7da195d...) |
| wires drawn clear of a stripe | | 1,142 |

## Filter bank

The run record of the filter bank gives the second run in full: every guarded net kept in pass 1, every timing figure equal, judged at 21.67% (filter) and 21.45% (test), so bar 1 is missed, with bars 2 to 4, DRC and LVS met.

## Clean checkout

A clone of commit eee98e6 in its own folder, with an empty build folder, ran the filter bank's stock flow and the tool on it as the README documents them, beside the main checkout's runs:

    make firbank                                     935 s on 6 cores
    make augment BLOCK=firbank AUGMENT_CORES=8       2,197 s

| Output | Against the kept runs |
|---|---|
| flow's input hash (`build/firbank/flow.sha256`) | equal |
| `6_final.def`, `6_final.v` | byte for byte equal to the kept start's (flow run 5) |
| `6_final.gds` | another file hash (the stream's dates), the same layout by KLayout's layout comparison |
| `1_2_yosys.v` | equal but for the source paths in its attributes |
| export DEF, final change list, augmented DEF, `bars.tsv`, `rounds.tsv` | byte for byte equal to the second run's (`build/augment_firbank_v3`) |
| augmented GDS | the same layout by KLayout's layout comparison |
| signoff's judge (758 items) and start record (687 items) | equal but for run times, folder names and the GDS file hashes |
| bars | bar 1 missed at 21.67% and 21.45%, bars 2 to 4, DRC and LVS met, as in the second run |

## Not run again

The two ECO cases of the link controller (`make eco BLOCK=linkctl_r2` and `linkctl_r3`) and the encryption engine's second revision were not run with this apply. Their release 2.1 figures stand in the README.

## Engine of 38d193c: mesh side stacks

The engine of commit 38d193c adds mesh side stacks (specification, Candidates). Every block was run again with it, each into a folder of its own, beside one another and the second revision's run:

    make augment BLOCK=firbank AUGMENT_CORES=8 AUGMENT_DIR=build/augment_firbank_v4     2,750 s
    make augment BLOCK=firbank_r2 AUGMENT_CORES=7                                        1,513 s
    make augment BLOCK=aead_r3 AUGMENT_DIR=build/augment_aead_r3_v4                       1,765 s
    make augment BLOCK=linkctl AUGMENT_DIR=build/augment_linkctl_v4                       2,701 s

| Case | Bar 1, judged cut | Bar 2 | Bars 3 and 4, DRC, LVS | List made final |
|---|---|---|---|---|
| link controller | 34.10% (func), 34.00% (loopback) | 0.293 | met | round 2, byte for byte the release 2.1 list (round 1 also byte for byte that of the earlier run) |
| encryption engine, third revision | 28.08% (encrypt), 27.79% (decrypt) | 0.119 | met | round 1, byte for byte the release 2.1 list |
| filter bank | 23.76% (filter), 23.51% (test): missed | 0.199 | met | round 3, 3,886 additions (runs/firbank_augment.md, third run) |
| filter bank, second revision | 27.77% (filter), 28.11% (test) | 0.141 | met | round 1, 3,728 additions (runs/firbank_r2_augment.md) |

The platform's grid has no vertical mesh layer between the rails and the upper straps, so the link controller's and the encryption engine's plans do not change, as the two lists show.

## Clean checkout of 5bbeb19

A clone of commit 5bbeb19 in its own folder, with an empty build folder, ran the second revision's stock flow and the tool on it as the README documents them, beside the main checkout's runs:

    make firbank-r2 FIRBANK_R2_CORES=6                       1,023 s
    make augment BLOCK=firbank_r2 AUGMENT_CORES=7            1,485 s

| Output | Against the kept runs |
|---|---|
| flow's input hash (`build/firbank_r2/flow.sha256`) | equal |
| `6_final.def`, `6_final.v`, `6_final.odb` | byte for byte equal to the kept start's |
| `6_final.gds` | another file hash (the stream's dates) |
| `1_2_yosys.v` | equal but for the source paths in its attributes |
| flow's final slack | the same: slow +0.543 ns setup, fast +0.078 ns hold |
| export DEF, final change list, augmented DEF and database, `bars.tsv`, `rounds.tsv` | byte for byte equal to the kept run's (`build/augment_firbank_r2`) |
| augmented GDS | the same layout by KLayout's layout comparison |
| bars | every bar met, 27.77% and 28.11%, round 1 made final, as in the kept run |
