# azmidi-pdn

`pdnaug` adds supply straps and vias in the free tracks of a routed block, so that the worst static drop falls with no grid segment or via over the kit's current-density limit, no change in timing, no new DRC or LVS error and no signal wire moved. It runs after detailed routing and extraction on IHP SG13G2 blocks built with OpenROAD-flow-scripts, and writes a replayable change list of DEF special wires and vias together with a report that gives every remaining hot spot and over-limit element a reason.

The tool is a C++17 engine with an embedded Tcl 8.6 shell (`engine/`) and a Tcl layer that runs inside `openroad` (`tcl/`). What it does, its inputs, formats, commands and the four bars it is judged by are in [doc/specification.rst](doc/specification.rst). The faults found in its plan, and what covers each, are in [doc/design_review.rst](doc/design_review.rst).

## Building and testing

You need the installed OpenROAD, Yosys, OpenROAD-flow-scripts (`$FLOW_HOME`) and the IHP SG13G2 kit (`$PDK_ROOT`), plus the Debian packages that `.ci/run` installs (cmake, g++, Tcl 8.6 headers, Eigen, Boost, tcllib).

| Command | What it does |
|---|---|
| `make engine` | builds `build/engine/pdnaug` |
| `make test` | the engine's unit and script tests (ctest) and the Tcl layer's tests, held to the listed misses in `tests/expected_misses.txt` |
| `make ci` | the test command of CI: `make test`, the planted faults, the smallest link controller (`linkctl_mini`) through the stock flow from an empty build folder, and the tool end to end on it with its judging scripts and signoff checks |
| `make model` | the Murphi models of the link protocol (outside CI) |
| `make linkctl` | the full-size link controller through the stock flow into `build/linkctl/` (outside CI) |
| `make linkctl-lite`, `make linkctl-mini` | the reduced and the smallest configuration through the stock flow |
| `make aead` | the encryption engine through the stock flow into `build/aead/` (outside CI) |
| `make aead-r2`, `make aead-r3` | the encryption engine's second and third revisions through the stock flow into `build/aead_r2/` and `build/aead_r3/` (outside CI) |
| `make firbank`, `make firbank-platform-grid`, `make firbank-bench` | the FIR filter bank through the stock flow with its owner's grid into `build/firbank/`, the same netlist and floorplan with the platform's grid into `build/firbank_platform_grid/`, and its bench (outside CI) |
| `make firbank-r2`, `make firbank-r2-platform-grid` | the filter bank's second revision (longer clock, signoff's capacitance in the repairs) into `build/firbank_r2/` and `build/firbank_r2_platform_grid/` (outside CI) |
| `make eco BLOCK=linkctl_r2`, `make eco BLOCK=linkctl_r3` | the link controller's netlist drop of its second or third revision end to end: the old list on the frozen start, the ECO's place, repair and route on the bare block, the plan with the old list released and its judging (outside CI; `make linkctl` first) |
| `make linkctl-r2-proof` | the link controller's second revision: writes the netlist patch from the routed start, applies it and proves the result equal to the revision's synthesized RTL (outside CI). `linkctl-r2-bench`, `linkctl-r2-wrong-patch`, `linkctl-r2-judge`, `linkctl-r2-region` and `linkctl-r2-dont-touch` run its bench, the proof on a wrong patch, signoff's equivalence checks, the count of changed cells near the core clock's buffers and the dont-touch check |
| `make linkctl-r3-proof` | the same for the third revision, with `linkctl-r3-bench`, `linkctl-r3-wrong-patch`, `linkctl-r3-judge`, `linkctl-r3-region` and `linkctl-r3-dont-touch` (outside CI) |
| `make augment BLOCK=linkctl` | the tool end to end on the full-size block, with its judging (outside CI); `BLOCK=linkctl_lite` or `linkctl_mini` for the smaller ones, `BLOCK=aead`, `aead_r2` or `aead_r3` for the encryption engine and its revisions, `BLOCK=firbank` or `firbank_r2` for the filter bank and its second revision; `AUGMENT_ROUNDS=1` goes from a failed first round straight to the withdrawal and the judging |

`build/` may be a link to a folder elsewhere. Each flow stage keeps its database there, and a stage is redone only when the hash of its inputs changes.

## Using the tool

A run has five steps, each a script:

1. `tcl/export.tcl` (openroad) writes the block DEF before any extraction, SPEF at the slow and fast corners, and the net and path budget tables, and checks the power tables of each mode and corner.
2. `tcl/plan.tcl` (pdnaug) reads the LEFs, DEF, power, budgets, the coupling table `kit/sg13g2_coupling.tsv`, the extractor's reach `kit/sg13g2_reach.tsv` and the kit rules `kit/sg13g2_rules.tcl`, calibrates against the judge's start voltages, plans, and writes `changes.def`, the report and the nets that no addition may change (`guarded_nets.txt`).
3. `tcl/apply.tcl` (openroad) replays the change list into the database and writes the augmented database, DEF and GDS. `tcl/remove.tcl` takes the additions out again.
4. The guard extracts the augmented block as verify does (`tcl/extract.tcl` with node coordinates) and `tcl/guard.tcl` compares every guarded net with the start, node by node. The engine withdraws what lies near a changed wire, and the flow applies and guards again.
5. `tcl/verify.tcl` (openroad) times the augmented block against the unedited rerun, and the flow (`flows/augment.tcl`) judges the drop and current density with signoff in fresh processes.

The judging scripts are `scripts/worst_drop.tcl`, `scripts/em_check.tcl` and `scripts/supply_diff.tcl`. `tools/lift_sources.tcl` plans one start once for each refusal source lifted alone (`plan_grid -lift`), to measure what holds the cut. `tools/kind_shares.tcl` analyzes a change list whole, each kind alone and without each kind, to measure each kind's share of the cut. `tools/coupling_table.tcl` generates both kit tables, `tools/reach_calibration.tcl` compares the engine's coupling with extraction on probe shapes, and `tools/additions_picture.tcl` draws the additions over the placement.

The [user guide](doc/user_guide.rst) takes you through a run on a block of your own: preparing the inputs, each step and its options, reading the report, and what to do when verify fails or a bar is missed.

## Test blocks

| Block | Function | Size | Status |
|---|---|---|---|
| `linkctl` | link controller: framing, CRC-32, sequence numbers, ACK/NAK, replay with timer, credits, loopback mode ([doc/linkctl.rst](doc/linkctl.rst), [doc/link_protocol.rst](doc/link_protocol.rst)) | 33,037 standard cells, twelve SRAMs (0.715 mm2), die 1.757 mm2 | frozen; routed; start recorded; tool run and judged |
| `linkctl_lite` | reduced configuration of `linkctl` | 12,899 cells, two SRAMs, die 0.426 mm2 | frozen; tool run and judged by hand (outside CI) |
| `linkctl_mini` | smallest configuration, for CI ([runs/linkctl_mini_start.md](runs/linkctl_mini_start.md)) | 10,957 cells, two SRAMs, die 0.399 mm2 | frozen; start recorded; routed and tool end to end in CI |
| `linkctl_r2` | second revision of `linkctl`: an idle lane word repeats the last frame with its valid bit low ([doc/linkctl.rst](doc/linkctl.rst), [runs/linkctl_r2_patch.md](runs/linkctl_r2_patch.md)) | a netlist patch of the routed `linkctl`: 185 cells added, 174 reconnected | bench passes; patch proved; placed and routed by the ECO flow with no violation of the change; tool run and judged, every bar met at release 2.1 ([runs/linkctl_r2_eco.md](runs/linkctl_r2_eco.md)) |
| `linkctl_r3` | third revision of `linkctl`: the seven receive counters saturate instead of wrapping ([doc/linkctl.rst](doc/linkctl.rst), [runs/linkctl_r3_patch.md](runs/linkctl_r3_patch.md)) | a netlist patch of the routed `linkctl`: 315 cells added, 224 reconnected | bench passes; patch proved; placed and routed by the ECO flow with no router violation; tool run and judged once, every bar met ([runs/linkctl_r3_eco.md](runs/linkctl_r3_eco.md)) |
| `firbank` | FIR filter bank: 16 channels of 256 taps, 8 multiply-accumulates a clock, a test mode on its own clock through a clock mux ([doc/firbank.rst](doc/firbank.rst), [runs/firbank_flow.md](runs/firbank_flow.md)) | 18,414 cells from synthesis, 27,910 routed, four 512x64 SRAMs, its owner's own grid | frozen; routed with no violation, about 2.1 ns short of its 10.5 ns clock in signoff; start recorded ([runs/firbank_start.md](runs/firbank_start.md)); bar 1 missed after three runs, at best 23.76% and 23.51% with bars 2 to 4 met (known issue 29, [runs/firbank_augment.md](runs/firbank_augment.md)) |
| `firbank_r2` | second revision of `firbank`: the same RTL, floorplan and grid, signoff's capacitance in the repairs' estimates, and an 11.5 ns clock ([runs/firbank_r2_flow.md](runs/firbank_r2_flow.md)) | 29,175 standard cells routed | frozen; routed with no violation, 0.42 ns (3.7%) short of its clock in signoff; start recorded ([runs/firbank_r2_start.md](runs/firbank_r2_start.md)); tool run and judged once, every bar met ([runs/firbank_r2_augment.md](runs/firbank_r2_augment.md)) |
| `aead` | AES-128-GCM engine: two AES rounds a clock, digit-serial GHASH of 32 bits a clock, one clock at 13.0 ns ([doc/aead.rst](doc/aead.rst), [runs/aead_flow.md](runs/aead_flow.md)) | 38,947 standard cells routed (29,929 logic cells after synthesis), no SRAM, die 0.786 mm2 | frozen; start recorded; tool run and judged once |
| `aead_r2` | second revision of `aead`: seven wide registers clock-gated, and the rounds with their key expansion and round counter placed in one region at the core's centre, at the same 13.0 ns clock ([runs/aead_r2_flow.md](runs/aead_r2_flow.md)) | 440,593 um2 of cells, 63% of the same core | frozen; routed with no violation but 21 ns short of its clock; hot region shown; tool run and judged once ([runs/aead_r2_augment.md](runs/aead_r2_augment.md)) |
| `aead_r3` | third revision of `aead`: the second revision's RTL and region with the region sized for a 50% fill, and the stock repairs at global routing back on ([runs/aead_r3_flow.md](runs/aead_r3_flow.md)) | 37,200 instances routed, 450,898 um2 of cells in the same core | frozen; routed with no violation, 1.70 ns short of its clock in signoff; power-density ratio 1.35, short of the hot region's 1.5; tool run and judged, every bar met ([runs/aead_r3_augment.md](runs/aead_r3_augment.md)); start and tool run rebuilt from a clean checkout with the same results ([runs/release2.md](runs/release2.md)) |

## Status

### Release 3.0

This is release 3.0 of `pdnaug`. It adds a third block, the FIR filter bank, with a grid of its owner's own, frozen and recorded before the tool ran on it, and the tool's first run on it, set up from the user guide alone. That run found that the extractor drops a stripe that an added pad overlaps in part, and apply now draws such pads clear of the start's wires (commit a809e09). Its second and third runs found that the rails' single stack to the owner's Metal4 stripes held the drop, and the engine now adds mesh side stacks beside those stacks (commit 38d193c). A second revision of the block, whose clock signoff reads within 3.7% of its limit, meets every bar. The figures below come from the engine and flow of commit 38d193c, judged by signoff in fresh processes in both modes of each block, except where a row names another commit ([runs/release3.md](runs/release3.md)).

| Case and run | Bar 1, judged cut (25% needed, verify asks 27%) | Bar 2, worst element | Bar 3, timing, DRC, LVS | Bar 4 | List made final |
|---|---|---|---|---|---|
| Filter bank, second revision, `make augment BLOCK=firbank_r2` | met: 27.77% (filter), 28.11% (test) | met: 0.141 of its limit (0.141 at the start) | met: every timing figure equal, all 208 port delays keep their reference pins; routing, DRC, LVS pass | met | round 1, 3,728 additions |
| Filter bank, `make augment BLOCK=firbank`, third run, with mesh side stacks | missed: 23.76%, 23.51% (known issue 29) | met: 0.199 | met: every timing figure equal; routing, DRC, LVS pass | met | round 3, 3,886 additions, kept timing |
| Filter bank, second run (apply of a809e09, engine of release 2.1; and a clean checkout of eee98e6 with byte-identical lists, DEFs and bars) | missed: 21.67%, 21.45% | met: 0.200 | met | met | round 2, 2,609 additions |
| Filter bank, the run that the tool was never tuned on (engine of 70b4073, settings of 2ce5a5f) | missed: 18.65%, 18.80% | met: 0.158 | missed: 16 guarded nets changed, the reference pins of 208 port delays moved; DRC, LVS pass | met | none kept timing; round 1 judged for the record |
| Link controller, `make augment BLOCK=linkctl` | met: 34.10% (func), 34.00% (loopback), as at release 2.1 | met: 0.293 | met: every timing figure equal; routing, DRC, LVS pass | met | round 2, the release 2.1 list byte for byte |
| Encryption engine, third revision, `make augment BLOCK=aead_r3` | met: 28.08% (encrypt), 27.79% (decrypt), as at release 2.1 | met: 0.119 | met: every timing figure equal; routing, DRC, LVS pass | met | round 1, the release 2.1 list byte for byte |
| Link controller after its second and third revisions' drops, `make eco` | not run again: 33.10% and 32.98%, 33.97% and 33.86% at release 2.1 | | | | |
| Encryption engine, second revision | not run again; 18.63% and 18.64% at release 2.0 (known issue 18) | | | | |

On both revisions of the filter bank its own grid drops less than the platform's on the same netlist and floorplan: 2.912 and 2.037 mV against 3.221 and 2.263 mV on the first, 2.521 and 1.935 mV against 3.163 and 2.429 mV on the second. The crossing arrays, via metal that the extractor does not read, give about 17 points of each list's cut (design review U5). On the second revision the list without its via stacks would reach only 22.5%, so stacks beside signal wires decide bar 1 there. On the first revision the worst place is a row of rails ending at an SRAM corner, fed from one side, where the signal wiring leaves no room for stacks on the VSS rails and the reach keep-outs of nets on failing paths hold about two points more (known issue 29).

CI: `.ci/run` in a clean clone of commit 4db6004 with an empty HOME passed in 898 s on 15 cores, beside the clean-checkout run: 266 tests, every bar of `linkctl_mini` met (33.15% and 34.18%), 6 of 6 planted faults caught, eight manifests checked. Later commits change only records and documents.

Of the aims of this release, the following are open: bar 1 on the first revision of the filter bank after three attempts (known issue 29). The encryption engine's hot region and every bar on one start (known issue 18) stay as in release 2.0.

### Release 2.1

This was release 2.1 of `pdnaug`. Every case of the link controller and the encryption engine's third revision below comes from the engine and flow of commit 70b4073, judged by signoff in fresh processes in both modes of each block, from runs in the main checkout ([runs/release21.md](runs/release21.md), [runs/linkctl_r2_eco.md](runs/linkctl_r2_eco.md)). Later commits add the third block, its settings and records, and documents. These runs were not repeated from a clean checkout.

| Case and run | Bar 1, judged cut (25% needed, verify asks 27%) | Bar 2, worst element | Bar 3, timing, DRC, LVS | Bar 4 | List made final |
|---|---|---|---|---|---|
| Link controller, `make augment BLOCK=linkctl` | met: 34.10% (func), 34.00% (loopback); 28.90% and 28.89% at release 2.0 | met: 0.293 of its limit (0.323 at the start) | met: every timing figure equal; routing, DRC, LVS pass | met | round 2, 1,638 additions, 609 admitted at zero charge |
| Link controller after its second revision's netlist drop, `make eco BLOCK=linkctl_r2` | met: 33.10%, 32.98%; 23.03% and 22.93% at release 2.0 | met: 0.297 (0.327 at the ECO's start) | met against the ECO's start; routing, DRC, LVS pass on the ECO's start and the augmented block, with 5 signal nets released by the route | met | round 1; 193 old additions given back, 116 for the new wires |
| Link controller after its third revision's drop, `make eco BLOCK=linkctl_r3` | met: 33.97%, 33.86%; 28.90% and 28.91% at release 2.0 | met: 0.293 (0.323 at the ECO's start) | met; routing, DRC, LVS pass on both | met | round 1; 144 given back, 79 for the new wires |
| Encryption engine, third revision, `make augment BLOCK=aead_r3` | met: 28.08% (encrypt), 27.79% (decrypt); 28.31% and 28.07% at release 2.0, so 0.23 and 0.28 points worse (known issue 28) | met: 0.119 (0.123 at the start) | met; routing, DRC, LVS pass | met | round 1, no legal candidate left |
| Encryption engine, second revision | not run again; 18.63% and 18.64% at release 2.0 (known issue 18) | | | | |
| Filter bank, `make augment BLOCK=firbank`, the run that the tool was never tuned on (engine of 70b4073, settings of 2ce5a5f) | missed: 18.65% (filter), 18.80% (test) | met: 0.158 (0.157 at the start) | missed: the reference pins of 208 port delays moved, every other figure equal; routing, DRC, LVS pass | met | none kept timing; round 1 judged for the record (known issue 29) |

The gain comes from the zero-charge admission: inside the reach of a kept-clear net, a wire is admitted where the extractor's model, with every addition left out, changes that net by exactly zero. On the second revision's ECO start, what-if plans that lift one refusal source at a time showed that the reach keep-outs of the side-input cones, the clock nets and the change's failing paths held the cut, and nothing else did; the rule took that start from 23.0% to 32.9% by the engine's figures, and its calibration at a threshold of zero, with pairs of probes, found no net changed that it charged zero. The ECO's start is now made with the stock repair after global routing on the change and a route that releases kept signal nets or moves new cells to clear the change's violations. The design review's rows U1 to U5 name the tests and runs of each.

CI: `.ci/run` in a clean clone of commit 2ce5a5f with an empty HOME passed in 1,065 s on 15 cores, beside the filter bank's run: 264 tests, every bar of `linkctl_mini` met (33.15% and 34.18% with the zero-charge rule, 31.46% and 32.51% before), 6 of 6 planted faults caught, seven manifests checked. Later commits change records, documents, the filter bank's judging defaults and its manifest.

Of the aims of this release, the following are open: the third block's clock is not near its limit as signoff reads it, and the run that the tool was never tuned on is in known issue 29; the encryption engine's hot region and every bar on one start (known issue 18) stay as in release 2.0.

### Release 2.0

This was release 2.0 of `pdnaug`, with the misses listed below and in the known issues. The case of the link controller's third revision comes from the engine and flow of commit 5ec429c, which legalizes the ECO's new cells in up to 20 passes and is otherwise that of cc07fa6, from the kept run and a clean checkout with the same results (the release record). The other cases' figures come from the engine and flow of commit cc07fa6, from runs made in a clean clone of that commit with an empty build folder and compared with the kept runs ([runs/release2.md](runs/release2.md)); later commits change only documents, run records and this README, `flows/eco.mk`, whose given-back check now runs also when the augment run misses a bar, and `tcl/export.tcl`, which now sorts the path table (known issue 24). Every bar is judged by signoff in fresh processes, in both modes of each block.

| Case and run | Bar 1, judged cut (25% needed, verify asks 27%) | Bar 2, worst element | Bar 3, timing, DRC, LVS | Bar 4, frozen, supply shapes | List made final |
|---|---|---|---|---|---|
| Link controller, `make augment BLOCK=linkctl` (as the ECO target's first step, clean checkout; [runs/release2.md](runs/release2.md)) | met: 28.90% (func), 28.89% (loopback) | met: 0.266 of its limit (0.323 at the start) | met: every timing figure at slow and fast equal to the unedited rerun; routing, DRC, LVS pass | met | round 2, after verify protected 196 nets |
| Encryption engine, third revision, `make aead-r3` and `make augment BLOCK=aead_r3` (clean checkout; [runs/aead_r3_augment.md](runs/aead_r3_augment.md), [runs/release2.md](runs/release2.md)) | met: 28.31% (encrypt), 28.07% (decrypt) | met: 0.121 of its limit (0.123 at the start) | met: every timing figure equal; routing, DRC, LVS pass | met | round 1 |
| Encryption engine, second revision, the one whose map shows the hot region ([runs/aead_r2_augment.md](runs/aead_r2_augment.md), run at commit b4d5d44) | missed: 18.63%, 18.64% (known issue 18) | met: 0.147 of its limit (0.163 at the start) | met: every timing figure equal; DRC, LVS pass | met | round 1, no legal candidate left |
| Link controller after its third revision's netlist drop, `make eco BLOCK=linkctl_r3` (engine and flow of commit 5ec429c, bench of c10bd03; kept run and a clean checkout with byte-identical results; [runs/linkctl_r3_eco.md](runs/linkctl_r3_eco.md), [runs/release2.md](runs/release2.md)) | met: 28.90% (func), 28.91% (loopback) | met: 0.266 of its limit (0.323 at the ECO's start) | met: every timing figure at slow and fast equal to the ECO's unedited rerun; routing, DRC, LVS pass on the ECO's start and the augmented block | met | round 1; 85 old additions given back, 38 of them for the new wires |
| Link controller after its second revision's netlist drop, `make eco BLOCK=linkctl_r2` (clean checkout; [runs/linkctl_r2_eco.md](runs/linkctl_r2_eco.md), [runs/release2.md](runs/release2.md)) | missed: 23.03%, 22.93% (known issue 19) | met: 0.286 of its limit | met on timing, every figure equal to the ECO's unedited rerun; the ECO's start and the augmented block have alike 10 router violations, 1 DRC error and 5 LVS shorts of the change's routing (known issue 22) | met | round 1, no legal candidate left; 112 old additions given back for the new wires, 211 in all |

Of the second release's aims, one is open: no start of the encryption engine both shows the hot region and has every bar met (the third revision meets the bars at a power-density ratio of 1.35, the second shows the region at 1.92 and misses bar 1), after three attempts (known issue 18). After a netlist drop every bar is met on the link controller's third revision, whose change lies on paths with slack, and missed at bar 1 on its second, whose change lies on failing paths at the old list's most crowded place (known issue 19). The third revision's change crosses the old list only to the right of that place.

### Release 1.0

This was release 1.0 of `pdnaug` for the link controller, with the misses listed below. The full block's figures come from its final run (run D) with the engine and flow of commit 44e719a, the reduced block's from its seventh run with those of commit 753acca. A clean clone with an empty build folder rebuilt the full block and ran `make augment BLOCK=linkctl` at commit 44e719a to the same change list and the same signoff figures ([runs/linkctl_release.md](runs/linkctl_release.md)). Since that commit the engine, the judging scripts and the signoff configurations are unchanged, and the Tcl layer has changed in two places that the flow's runs do not feel: `tcl/extract.tcl` passes the extractor settings that the reach table names, which are the extractor's defaults, and its extraction of the full-size start is byte for byte the same ([runs/linkctl_release.md](runs/linkctl_release.md)); and `tcl/plan.tcl` withdraws by default within the reach table's largest reach, which the flow always gives explicitly. The run records in `runs/` give the reports behind them. Every bar is judged by signoff in fresh processes.

| Item | Full block (`linkctl`) | Reduced block (`linkctl_lite`) |
|---|---|---|
| Stock flow, routed | met: no router or antenna violation, setup -0.078 ns at 22 ns in the flow's own timing (run 6). A clean clone rebuilt it from an empty folder with the same DEF, line for line ([runs/linkctl_flow.md](runs/linkctl_flow.md)) | met |
| Start judged by signoff | met: drop per mode, current density with every row accounted for (loopback at slow included), timing with TNS, DRC and LVS clean ([runs/linkctl_start.md](runs/linkctl_start.md)) | met |
| Bar 1, judged drop cut of 25% per mode (verify asks 27%) | met: 28.47% (4.155 to 2.972 mV) and 28.25% (4.074 to 2.923 mV) ([runs/linkctl_augment.md](runs/linkctl_augment.md)) | met: 36.29% and 36.56% ([runs/linkctl_lite_augment.md](runs/linkctl_lite_augment.md)) |
| Bar 2, no element over its current-density limit | met: worst 0.267 of its limit (0.323 at the start), every row of the current files judged or accounted to a pin | met: worst 0.316 (0.302 at the start) |
| Bar 3, timing no worse, no new DRC or LVS error | met: setup WNS and TNS, worst setup and hold slack, hold TNS, slew and capacitance counts at slow and fast in both modes equal to the unedited rerun, every port delay on its start reference register; routing, DRC (862 rules) and LVS pass | met on timing: every slack figure at slow and fast equal; DRC and LVS not run on this block |
| Bar 4, no signal wire moved, supply shapes exactly start plus list | met: frozen passes with VDD and VSS excepted, supply shapes exactly the start's plus the list | met |
| Guard: extracted parasitics of every clock, dont-touch and decisive net unchanged | met: 4,507 nets after two passes | met: 961 nets in one pass |
| Engine against the judge, worst 1% of cells and of macros within 5% | met: within 0.04% (cells) and 0.31% (macros) on the final block | met |
| Release run from a clean checkout | met: `make linkctl` and `make augment BLOCK=linkctl` from an empty build folder gave the same start DEF, the same change list, augmented DEF and tool report byte for byte, and signoff figures all equal to run D's (60 of the judge, 55 of the start record) ([runs/linkctl_release.md](runs/linkctl_release.md)) | not run |
| List made final by verify | yes, in round 2 | yes, in round 1 |
| Plan step on the full block | 170 s and 1.59 GB for the first round's list, 72 s and 1.84 GB for the final round's ([runs/linkctl_plan_time.md](runs/linkctl_plan_time.md)), against 15 minutes and 8 GB | |
| Engine tests and Tcl layer tests | 154 pass (`make test`: 48 in ctest, 106 in `tests/tcl/run.sh`), no listed miss | |
| Planted faults caught | 6 of 6 active faults (`tests/faults/faults.tsv`) | |
| Protocol models (`make model`) | pass: 3 runs and 11 variants that must fail (not run again for this release) | |
| CI time | 1,238 s (21 minutes) for `.ci/run` in a clean clone of commit 51ba8ec on 15 cores with nothing else running: stock flow of `linkctl_mini` 683 s with the tests beside it, then the tool's run with the planted faults beside it, every bar of the block met (31.32% and 32.40%), 154 tests pass, 6 of 6 faults caught. Four such runs in this release took 1,030 to 1,287 s ([runs/ci_time.md](runs/ci_time.md)) | |

### Items of release 2.0

The following is on main and tested (`make test`: 229 pass at commit d134a5c, 227 at cc07fa6, no listed miss).

| Item | State |
|---|---|
| CI fails on a missed bar | `ci-blocks` runs with `AUGMENT_MISSED=fail`. A planted keep-out 40 um wider than the extractor's reach left `linkctl_mini` at 23.79% and 23.93% and `make ci` exited 1 ([runs/ci_missed_bar.md](runs/ci_missed_bar.md)) |
| Reach charge | every budgeted net is charged from the extractor's rules on its pixel grid. The calibration on the full link controller charges none of the 7,914 changed nets zero (1,140 with the coupling table) and gives extracted over charged of 0.92, 1.00 and 1.01 at the 10th, 50th and 90th percentile. On the encryption engine's second revision's start it charges none of 6,420 zero, at 0.90, 0.99 and 1.02, and on the third's none of 7,657, at 0.93, 1.00 and 1.01 ([runs/reach_calibration.md](runs/reach_calibration.md), tables committed) |
| Path window | every path of an endpoint within its budget of its worst is listed and charged, with a fan-in cone row for an endpoint cut short. On the full link controller the table has 106,728 rows, 100 MB, and export takes 202 s and 1.85 GB. On the encryption engine's start it has 49,840 rows, 127.6 MB, in 209 s ([runs/path_table_size.md](runs/path_table_size.md)) |
| Link controller with both | `make augment BLOCK=linkctl` at commit e1d506f: round 1 passes verify, judged 29.65% (func) and 29.38% (loopback), every timing figure at slow and fast equal to the unedited rerun, current density at most 0.268 of its limit, frozen, supply shapes, DRC and LVS pass ([runs/linkctl_augment_r2.md](runs/linkctl_augment_r2.md)). Release 1.0's first round missed bar 3 by 0.12 ps on this block |
| Rounds and protections | a round short of the drop raises the next target by the shortfall and protects nothing, a plan with no legal candidate left skips the rest (`rounds_case`); a list carries its protected nets and reading it protects them again (`engine_protect_list`); `-release` gives back old additions with reasons (`release_case`) |
| Candidate kinds | Metal4 vertical straps, strap pieces and further side stacks, under the reach keep-out (`engine_kinds_reach`), and two rule checks made independent of the order of shapes ([runs/linkctl_mini_target10.md](runs/linkctl_mini_target10.md)) |
| Link controller netlist drop | revision `linkctl_r2`, frozen with its own manifest: 185 cells added, 174 reconnected, none removed, 118 of 359 changed cells within 100 um of the core clock's lower-left buffers, proved equivalent, the proof fails on a swapped-bit patch, 72 dont-touch synchronizer nets ([runs/linkctl_r2_patch.md](runs/linkctl_r2_patch.md)). Revision `linkctl_r3`, frozen likewise: the receive counters saturate, 315 cells added, 224 reconnected, on paths with 6.6 ns of slack or more, proved equivalent, the proof fails on a swapped-bit patch, bench passes and fails the first revision's receiver ([runs/linkctl_r3_patch.md](runs/linkctl_r3_patch.md)) |
| ECO flow | `make eco BLOCK=NAME` runs end to end on `linkctl_mini` ([runs/linkctl_mini_eco.md](runs/linkctl_mini_eco.md)) and on the link controller after its netlist drop ([runs/linkctl_r2_eco.md](runs/linkctl_r2_eco.md)). At full size the route kept all 30,911 unchanged nets exactly and left 10 router violations of the change. The plan gave back 112 old additions for the new wires and 211 in all, and kept every timing figure equal. Bars 2, 3 and 4 are met against the ECO's start: worst element 0.286 of its limit, every timing figure equal, frozen and supply shapes pass. The judged cut was 23.03% (func) and 22.93% (loopback), so bar 1 is missed (known issue 19). The ECO's start itself has 10 router violations, 1 DRC error and 5 LVS shorts, which the augmented block has alike (known issue 22). With the old list in place the same change detoured 4 nets and left 6 in violation, and the two additions in their way are among those given back. On the third revision's drop (commit 5ec429c, with 20 legalizing passes) the route left no violation of the change, the plan gave back 85 old additions, 38 for the new wires, and every bar is met: 28.90% and 28.91% judged, timing equal, DRC and LVS pass on the ECO's start and the augmented block; with the old list in place the change detoured 22 nets, and the two additions named in their way are among those given back ([runs/linkctl_r3_eco.md](runs/linkctl_r3_eco.md)) |
| Encryption engine, second revision | `aead_r2` is frozen and routed, and its power-density map shows the hot region: 124 tiles, 48.4% of the core, at 1.92 times the rest's density, with the 20 worst instances of the drop inside. The tool met bars 2 to 4, DRC and LVS on it, and missed bar 1 at 18.63% and 18.64%, because the start is 21 ns short of its clock (known issue 18; [runs/aead_r2_flow.md](runs/aead_r2_flow.md), [runs/aead_r2_augment.md](runs/aead_r2_augment.md)) |
| Encryption engine, third revision | `aead_r3` routes with no violation and is 1.70 ns short of its clock at slow in signoff (229 of 1,499 endpoints). `make augment BLOCK=aead_r3` at commit d156371: round 1 passed verify and was made final, judged 28.31% (encrypt) and 28.07% (decrypt); worst element 0.121 of its limit; every timing figure at slow and fast equal to the unedited rerun; frozen, supply shapes, DRC and LVS pass. Its power-density map gives the rounds' tiles 51.2% of the core at 1.35 times the rest's density, so it does not show the hot region (known issue 18; [runs/aead_r3_flow.md](runs/aead_r3_flow.md), [runs/aead_r3_augment.md](runs/aead_r3_augment.md)) |
| CI | `.ci/run` in a clean clone of commit d134a5c with an empty HOME passed in 850 s on 15 cores, beside a full-size ECO run: 229 tests, every bar of `linkctl_mini` met (31.46% and 32.51%), 6 of 6 planted faults caught, the six manifests checked. One of e548d73 passed in 959 s, beside a full-size run, and one of 0db911e in 807 s: 227 tests, every bar of `linkctl_mini` met (31.46% and 32.51%), 6 of 6 planted faults caught, the five manifests checked ([runs/release2.md](runs/release2.md)). Earlier runs in this release took 754 to 1,109 s |
| Review table | rows T1 to T5 of the second release's plan, each with its tests and its full-size run |

### Encryption engine

The encryption engine was frozen after its stock flow, its start recorded ([runs/aead_start.md](runs/aead_start.md)), and the tool run on it once with no setting changed for it (`make augment BLOCK=aead` at commit a71fc25, whose engine and flow are those of 44e719a; [runs/aead_augment.md](runs/aead_augment.md)). Round 1's list of 1,834 additions was made final.

| Item | `aead` |
|---|---|
| Start judged by signoff | bench, coverage (99.37% of lines, 98.86% of branches), mutants, gate-level simulation, equivalence, structure and crossings pass; drop 2.279 mV (encrypt) and 2.294 mV (decrypt); current density at most 0.145 of its limit; setup -0.204 ns at slow, hold and electrical pass; DRC and LVS clean |
| Bar 1 | met: 34.62% (2.279 to 1.490 mV) and 35.05% (2.294 to 1.490 mV) |
| Bar 2 | met: worst 0.130 of its limit (0.145 at the start), every row accounted for |
| Bar 3 | met: every slack figure at slow and fast in both modes, setup TNS and the slew and capacitance counts equal to the unedited rerun; routing, DRC and LVS pass |
| Bar 4 | met: frozen passes with VDD and VSS excepted, supply shapes exactly the start's plus the list |

## Known issues

Each item below is unmet, failing or not built, with its reason.

1. **Coupling charge of budgeted nets.** The engine keeps guarded nets (clock, dont-touch, decisive paths and their side inputs, nets near a limit) out of the extractor's reach, and the guard checks them exactly. Every other net is charged from the reach table's rules for the change that the extractor makes where an added wire becomes its nearest neighbour or its nearest layer above or below. On the full-size start this charge, which follows the extractor's pixel grid, is zero on none of the 7,914 nets that probe straps changed, where the coupling table's charge was zero on 1,140, and the extracted change is 1.00 times the charge at the median and 1.01 times at the 90th percentile (the reach calibration record). On the encryption engine's start it is zero on none of the 6,420 changed nets, at 0.90, 0.99 and 1.02 times the charge at the 10th percentile, the median and the 90th (tables committed). Some nets still gain more than they were charged, 45 of them by more than 30% and one (a Metal5 net 1.04 um from a Metal5 strap) by 0.29 fF, and verify holds their paths. The link controller's run at commit e1d506f used the charge as it stood before it followed the pixel grid, and its round 1 passed verify with every timing figure equal to the unedited rerun ([runs/linkctl_augment_r2.md](runs/linkctl_augment_r2.md)). The charge that follows the pixel grid has been planned on the full start (29.6% func, 29.4% loopback, as before) but not applied and verified there. Inside the reach of a kept-clear net the engine now admits a wire where the extractor's model, with every addition left out, changes that net by exactly zero (item 31 and the design review's U1); such a wire is still refused as `critical path reach of NET (charged)` where it would change the net.
2. **Extractor model.** The engine follows OpenRCX's first flow as the installed `openroad` runs it: via metal is not read, and only the lines along a wire's lower (or left) edge and its partners' take part. A full-geometry extractor would see the landing pads of the added stacks and their crossing arrays. `tcl/extract.tcl` takes the extractor settings (`-cc_model 10 -context_depth 5`) from the reach table, but signoff's own extraction, which judges bar 3, is not checked against them. The spacing-dependent resistance of the first flow is not compared by the guard (C11), the read line that moves when a candidate falls between a wire and its partner is not charged (C6), and the keep-out also blocks free space between read lines of non-partner shapes, which costs drop (C9). Where an added wire overlaps a longer supply wire of its layer in part, the extractor's track lists cut the longer one short, which the engine does not model; apply draws such wires clear of the start's supply wires instead (item 33). Overlaps of added wires with each other are left, since they can only hide added metal from the extractor.
3. **Guard scope.** The guard compares the slow corner's extraction, since the fast one is the same extraction scaled, and capacitance only. In the final run one clock net changed by 0.0004 fF in the first pass despite the model (a case that the read-line model misses), and the guard withdrew five additions for it.
4. **Side-input cones.** Kept-clear nets keep the inputs of their drivers clear three cells back, and protected nets eight. Slew can move a path from further back: on the full block three cells still left 14 negative endpoints 3 to 4 fs worse. Twelve cells from the protected paths kept 6,106 nets clear and planned only 13.4%. On the second revision's ECO start, with the zero-charge rule, the cones still hold about two points (a what-if plan without them reached 34.8% against 32.9%).
5. **Plan time.** The plan step takes 170 s and 1.59 GB on the full block (plan time record). Each round still generates every candidate afresh, about 17 s a round. With the zero-charge rule the plan step takes longer: 279 s of engine time for the link controller's second round and 264 s for the encryption engine's round 1 in this release's runs on a loaded machine, and 2.0 to 2.8 GB on the second revision's ECO start, within the 15 minutes and 8 GB of the budget.
6. **Clock periods of `linkctl`.** Its link clocks run at 28 ns (transmit) and 22 ns (receive), not 8 ns as in the reduced configuration, because each CRC-32 synthesizes as a chain of about 80 cells in a single-cycle path after an SRAM read. A balanced CRC and a register after the SRAM would fix it. Not done, since the block is frozen and the tool needs only a routed block near its own limit.
7. **Size of `linkctl`.** Synthesis gives about 15,800 cells and the routed block 33,037 standard cells with buffers, antenna cells and the tree, against an estimate of about 32,000. The twelve SRAMs take 0.715 mm2 against about 1 mm2, because 32-bit-wide macros fit a 128-bit flit and no metadata SRAM is needed. Neither was padded.
8. **CI time.** CI runs the smallest configuration, `linkctl_mini` (10,957 cells), which the reduced one replaced in CI. On an idle machine clean-clone runs took 17 to 21 minutes (1,030 to 1,287 s), up to a minute over the twenty aimed at, of which the stock flow took 10 to 12.5 minutes and the tool's run 7 to 9 (the CI time record). DRC and LVS are left out of CI, as before, and CI runs one tool round (`AUGMENT_ROUNDS=1`), so protection rounds run only by hand or in the full-size run. `linkctl_mini` has its own copy of the link controller's SDC with its own periods, since the frozen `linkctl.sdc` looks periods up by design name, so the two must be kept alike by hand. The constraint faults f001 and f004 stay on `linkctl_lite`'s synthesized netlist and do not test the CI block's SDC.
9. **Bar 3 comparisons.** The flow compares signoff's signed worst slack at the slow and fast corners, which is stricter than WNS, and prints the typical corner's figures without counting them, since bar 3 names the slow and fast corners.
10. **Rule approximations.** Space, notch and width are checked pairwise on rectangles with shielding and corner rules, not on true merged polygons, and MINIMUMCUT groups nearby cuts by distance. The kit's DRC deck is the backstop.
11. **Newer candidate kinds on the full block.** Metal4 vertical straps, straps cut short of or split around a keep-out, and side stacks further along the rail are in the engine. Their wires are held to the reach keep-out and charged from the reach table like those of the other kinds (engine tests `engine_far_side_stacks`, `engine_strap_pieces`, `engine_vertical_straps` and `engine_kinds_reach`). In the first round on the full link controller the engine planned 29.6% (func) and 29.3% (loopback) with them, against 28.9% (func) without. These are the engine's own figures for one round, and they were taken before a further side stack's jog stopped hiding the nearer stack and the second top cuts of its column, which added cut on the small test blocks. With the reach charge and the path window the full block's round 1 planned 1,615 additions of all kinds in 76 s, judged at 29.65% (func) and 29.38% (loopback) with timing equal ([runs/linkctl_augment_r2.md](runs/linkctl_augment_r2.md)). Each kind's share of the cut has not been measured. The largest single element of the worst instance's remaining VDD drop is a 5 nm slice of cell pin metal under a rail, which no candidate kind relieves.
12. **Design review gaps.** The withdrawal case of R6 runs plan's withdrawal and verify on a small block, not the flow's three rounds.
13. **Second test block.** The encryption engine `aead` is larger than its estimate (29,929 logic cells after synthesis and 38,947 routed, against about 24,000), since two rounds a clock take 40 S-boxes and the GHASH multiplier must keep pace; neither was cut. Signoff's setup slack at the slow corner of its start is -0.204 ns on 68 endpoints, where the flow's own report gives +0.064 ns, because signoff scales the slow corner's capacitance by 1.12. The tool has run on it once, and gate-level simulation, equivalence and crossings were run on its start and not on its augmented block, whose netlist and connectivity frozen and LVS compare with the start. The engine returns the plaintext of a decrypt before the tag is checked, so the system around it must hold that text until the tag word (the block's specification).
14. **Current density judging.** `em_check.tcl` accounts for every row of signoff's current files. A via row that vias with equally few cuts can take is charged to each of them rather than failed, which can only overstate a via's current, and rows inside cell or macro pins are counted per master but not judged (the largest seen carried 0.102 mA on Metal1).
15. **Density rule.** The technology LEF's density window (60% in 200 um) is stricter than the kit's DRC deck, which does not check density on these blocks. The engine follows the LEF, as the specification says.
16. **Flow cores.** The flow gives each of the four signoff power runs `max(2, cores / 4)` cores side by side, so `-cores 4` uses eight.
17. **Keep-out reason.** A refusal for a keep-out names its kind and what it keeps clear, for example `keep-out: critical path reach of eco_lane_hold_30` (engine test `engine_reach_vias`, seen to fail on the engine before the change). A hot spot's reason in `hotspots.tsv` is that of the refusal nearest to it, one of many, so the counts by source in `rejected.tsv` say more than the reason of one hot spot.
18. **Hot region of the encryption engine and bar 1 not met together.** The second revision `aead_r2` shows the hot region: at its start the rounds' 124 tiles, 48.4% of the core, draw 1.92 times the rest's power density, and all 20 worst instances of the drop lie in them. On it the tool met bars 2, 3 and 4, DRC and LVS, but missed bar 1 at 18.63% (encrypt) and 18.64% (decrypt), with no legal candidate left in round 1, because the start misses the 13 ns clock by 21 ns at slow: its region at 68% overflowed global routing and the routed wires came out nearly twice as long, so nearly every net of the rounds lies on a failing path and gets no coupling (runs/aead_r2_augment.md). The third revision `aead_r3` sizes the region for 50% and routes with no overflow, 1.70 ns short of its clock. On it every bar is met, 28.31% and 28.07% (runs/aead_r3_augment.md), but its map gives the rounds' tiles 51.2% of the core at 1.35 times the rest's density (1.42 over the tiles wholly inside the region's box), short of 1.5. Routed without detours, the rounds draw the same power per um2 of cells as the rest (ratio 1.00, against 1.33 on the detoured second revision), so a ratio of 1.5 needs a region about 1.5 times as full as the rest; at 68% (the second revision) and at 55% (a probe of the third, runs/aead_r3_flow.md) the region overflowed global routing at 13 ns. So three different attempts at one start with both were made, and each missed: the region at 60% (the second revision, whose start shows the region and misses bar 1 and its clock), the region at 55% (a probe from the second revision's floorplan, which overflowed global routing and gave no start), and the region at 50% (the third revision, which meets every bar at a ratio of 1.35). The best figures are 18.63% for bar 1 on the start that shows the region, and a ratio of 1.35 (1.42 inside the region's box) on the start that meets the bars. A fourth would need the rounds to draw more power per um2 of cells than the rest, which the block's own workload does not give, or a deeper pipeline, which would change the function's timing. The tool was not changed for either start.
19. **Link controller after its second revision's netlist drop.** At release 2.0 bar 1 was missed there at 23.03% and 22.93%, because the reach keep-outs of kept-clear nets held the cut where the change crosses the old list's most crowded place. What-if plans that lift one refusal source at a time on that ECO start (`runs/linkctl_r2_lift_sources.tsv`) gave 31.5% with the side-input cones lifted, 30.1% with the clock nets, 28.2% with the change's nets, and at most 23.1% for every other source. The zero-charge admission was the first attempt at that cause: on the same start it was judged at 32.86% and 32.74% with verify passing in round 1, and the ECO target with it and the new ECO stages was judged at 33.10% and 32.98% (runs/linkctl_r2_eco.md). A second rule, which kept a side input clear only where its slew can reach its cell's output, was measured on the same start with the first in place and gained nothing, so it was not merged. With the rule, the side-input cones still hold about two points there.
20. **Review rows T1 to T5.** Each row names its tests and its full-size run: T1 and T5 in the ECO run and the encryption engine's run, T2 in both full blocks' runs, T3 in the encryption engine's revision, T4 in the ECO run and its run from a clean checkout, which made the same old list (sha256 0b1dec01...) and gave back the same 112 additions for the new wires. In that run `make eco` stopped on the missed bar 1 before its own given-back check, which was run by hand and passed (runs/release2.md). The target now runs the check also when the augment run misses a bar and then keeps that failure; rerun on the kept ECO in the main checkout, it printed the check's PASS and exited 2 on bar 1.
21. **Path window.** Export lists every path of an endpoint within its budget of its worst, every decisive path to 10 ps behind its endpoint's worst, and a row of the whole fan-in cone for each endpoint cut short by the cone room or the count. On the full link controller the table has 106,728 rows (100 MB), and export takes 202 s and 1.85 GB, against 119,502 rows, 173 s and 1.39 GB before ([runs/path_table_size.md](runs/path_table_size.md)). With it the link controller's round 1 passed verify and was judged at 29.65% and 29.38% ([runs/linkctl_augment_r2.md](runs/linkctl_augment_r2.md)), with the reach charge of commit e1d506f. On the encryption engine's second revision the table has 49,840 rows (127.6 MB), and export took 209 s within its tool run on a loaded machine; its peak memory was not measured there (runs/aead_r2_augment.md). A cone row charges the sum over its whole cone, so it can refuse candidates that the endpoint's paths alone would take, most of all for an endpoint cut at the count. Each net pays from its own slack down to the guard only, not to the floor of the path that sets that slack, and every charge keeps the coupling budget's linear stage-delay model.
22. **ECO route.** The route marks every other net's wire fixed for the router and gives each back after checking its geometry, and gives back the wires that the antenna repair's incremental global route takes. Only violations that name a changed or released net or touch a new cell hold it. Between sessions a kept signal net in such a violation is released to the router, listed with its reason, and the new cell moves instead where the kept wire is a clock, supply or dont-touch net. On the second revision's drop the first session left 20 violations of the change, the clearing released 5 signal nets, and the second left none; signoff's routing, DRC and LVS pass on that ECO's start (runs/linkctl_r2_eco.md). No cell has been moved at full size; the move is covered by the Tcl route tests on a small block only. The repair's legalizing still left 36 of 362 added cells with a pin under a kept wire after 20 passes there, which the route then cleared. The router counts 95 to 285 violations in untouched wiring on the link controller's ECOs (190 on the third revision's), between kept clock, delay and supply wires, which signoff's routing, DRC and LVS checks do not find. A release can cascade, bounded only by the route's pass count.
23. **ECO stages.** The repair stage runs the stock flow's repair after global routing on the change, with global-route parasitics, after its repair on placement parasitics, and every ECO stage reads the changed block's constraints after the start's. Of the stock global route only the block's own hooks are left out, since they are not limited to the change. The repair's line that gives the change's endpoints' worst setup slack disagrees with signoff: on the second revision's drop it printed 6.016 ns before and after, where signoff reads the ECO's start at -2.219 ns on a path through a new cell, 0.34 ns worse than the start of release 2.0 (-1.882 ns); neither was traced. Bar 3 compares with the ECO's start, so no bar fails on it. OpenROAD's incremental global route gave no guide to a net in a fresh session, so the repair stage takes up the changed nets' wires before its global route, and the route stage routes the whole block globally and keeps the guides of the nets that it routes.
24. **Path table order.** The timer returns paths of equal slack in no fixed order, so the export's path table listed tied rows in an order that differed between runs: in the encryption engine's clean-checkout run at cc07fa6 two rows of one endpoint stood ten lines from where the kept run had them, and the change list's header, which records the table's hash, differed, though the additions and every figure were the same (runs/release2.md). The export now sorts the table by endpoint, mode, corner, check, slack and nets (Tcl test `window_case_paths_sorted`, which fails on the export before the change). `make augment BLOCK=aead_r3` run again with the sorted export at commit e548d73 wrote the same additions, the same augmented DEF and the same bars as before. On the link controller, `make augment BLOCK=linkctl_r3` at commit c09ab85, which makes the old list of the third revision's ECO from the frozen start, wrote the same 1,523 additions as the release run and the same bars (28.90% and 28.89%, worst element 0.266 of its limit); only the change list's header, with the path table's hash, differs, so the old list's sha256 is now 2bd4e36c... instead of 0b1dec01... (runs/linkctl_r3_eco.md).
25. **Where the third revision's drop meets the old list.** Its 38 additions given back for new wires all lie at x = 800 um or more, around the receive counters. The old list is densest at x = 400 to 800 um, near the core clock's root buffers, and the change crosses none of its additions there (23 of its 539 changed cells lie within 100 um of those buffers, against 118 of 359 for the second revision). So the case with every bar met shows the give-back and the replan on the full block, but not at the old list's most crowded place, which the second revision's drop crosses and where it misses bar 1 (item 19).
26. **Benches of the link controller's revisions.** The third revision's saturation test presets the receiver's counters from the testbench, so it runs on the RTL only, and netlist simulations (signoff's power runs) leave it out. `linkctl-r2-bench` resolves the build folder's link when it names the first revision's copy, so with `build/` a link its output lands outside `build/`; the second revision is frozen, so its target was left as it is, and `linkctl-r3-bench` keeps the link.
27. **ECO stage keys.** The ECO stages are keyed on their inputs and settings, the core count included, so running `flows/eco.tcl` into a folder with another core count than the one it was made with starts its stages again and deletes their folders. Run a second ECO command, such as the crosscheck, into a folder of its own or with the same core count.
28. **Encryption engine's third revision with the zero-charge rule.** Its judged cut fell from 28.31% and 28.07% (release 2.0) to 28.08% and 27.79%, still above 27%. Planned by hand on the same export, the engine before the rule gives 28.3% and 28.1% with 1,351 additions, and the engine with the rule 28.1% and 27.8% with 1,612, 354 of them admitted at zero charge, both with no legal candidate left; the grid roles change nothing there (runs/release21.md). The rounds take candidates greedily, so an admitted wire taken early can stand where a better one would later break a spacing rule. That is the likely cause; it was not traced further.
29. **Filter bank, the block that the tool was never tuned on.** The block, its bench, its own grid and the tool's settings are on main, frozen before the tool ran (`blocks/firbank/manifest.sha256`), and the settings were written from the user guide alone (runs/firbank_setup.md). Its own grid drops 2.912 and 2.037 mV at the start against 3.221 and 2.263 mV on the platform's grid (runs/firbank_start.md). Bar 1 is missed after three attempts, at best 23.76% (filter) and 23.51% (test) with a list that kept timing (runs/firbank_augment.md). The first run, never tuned, was judged at 18.65% and 18.80% and also missed bar 3, because pads overlapping Metal5 stripes made the extractor drop the stripes (item 33). The second, with apply drawing added wires clear of the stripes, kept every guarded net and timing figure and reached 21.67% and 21.45%. The third, with mesh side stacks beside the rails' stacks to the Metal4 stripes (commit 38d193c), reached 23.76% and 23.51%. What holds it is one place: the row of rails at y = 642.6 um that ends at the delay memory's lower left corner, fed from one side, with four clock buffers on it. There the rails' 1 by 3 stacks still carry 0.6 mV of the worst instance's 1.3 mV of VSS bounce. The plan names the reach keep-outs of nets on paths that miss the 10.5 ns clock by up to 2 ns as the reason, but what-if plans on the third run's export (`runs/firbank_v4_lift_sources.tsv`) show that they hold only its VDD side: lifting the decisive paths alone gives 25.5% and 25.3% by the engine, every source lifted together 30.3% and 30.1%, and in none of them does that instance's VSS bounce fall below 1.27 mV, because the stacks there are then refused for spacing and blocked stack layers by the signal wiring on Metal2 and Metal3. The clock is not near its limit on this revision: signoff reads it about 2.1 ns short at 8.5 and 10.5 ns (runs/firbank_flow.md). Its second revision (item 34) has the same RTL, floorplan and grid with a clock near its limit, and meets every bar; its start has no such hot spot at that corner, so it does not show whether closing the clock alone frees it.
30. **Grid roles.** The engine takes the layers of rails, upper straps and top straps from the block's own mesh, and refuses a mesh with vertical top straps over horizontal ones with an error. A grid whose layers change from region to region is not considered, and candidates are still sought within 150 um of the target cells, two of the platform's tiles. On the link controller's ECO start the change list and every report table are byte for byte those of the engine before the change.
31. **Zero-charge calibration.** The calibration placed 222 admitted probes beside 1,164 kept-clear nets on the second revision's ECO start and found none of those nets changed at a threshold of 0 fF, but only the slow corner was extracted, no pair tested a full shadow on another layer, and in one of six pairs across a Metal3 wire the charge (0.0026 fF) and the extraction (-0.00045 fF) differ; that row was not traced. The threshold is bounded by the six digits that the SPEF prints. The guard's exact comparison and verify remain the backstop, and passed on every run of this release.
32. **Resuming an augment run.** A signoff run that ends without its report, as when a run is stopped, leaves an empty `report.json`, and the next `make augment` in that folder stops on it with a JSON parse error instead of running that signoff again. Remove the folder of that run first.
33. **Added wires over the start's stripes.** A landing pad or strap piece that overlapped a stripe of its own net in part and reached past its edge made OpenRCX drop that stripe from the pad to the stripe's far end, so signal wires along it lost their coupling to it hundreds of um away. On the filter bank this changed 16 guarded nets, the mission clock among them. Apply now draws each added wire as its parts outside the start's wires of its net and layer (commits a809e09 and c10f0b4; specification, Extractor reach, rule 6; script test `overlap_case`), and `supply_diff.tcl` expects the wires so drawn. The change lists are unchanged, and the rerun link controller and encryption engine were judged as before. The rule was found by probes on one block and one stripe geometry; the test's small block reproduces it, but the extractor's exact condition (which track lists two wires share) was not derived from its source, so drawing clear is applied to every partial overlap.
34. **Filter bank, second revision.** Its clock is near its limit: signoff reads the routed start 0.42 ns short of 11.5 ns (3.7% of the period) on one endpoint of 2,464, hold clean, after the flow's repairs were given signoff's capacitance scales at each corner (1.12 at slow, 0.88 at fast) and setup and hold margins of 2.0 and 0.2 ns (runs/firbank_r2_flow.md). Three settings were run; the start is the first. Signoff's slew, capacitance and clock-slew checks still fail on 109, 119 and 4 pins at their worst corner, as on the first revision, because detailed routing detours around the SRAM pairs after the last repair. The tool's run on it met every bar in round 1 (27.77% and 28.11%, runs/firbank_r2_augment.md), but the engine's mesh side stacks were written for the first revision's grid, which it shares, so that run is not a never-tuned figure. The revision's start and run were repeated from a clean checkout (runs/release3.md).
35. **Mesh side stacks.** They are offered at every crossing of a rail with a vertical stripe between the rails and the upper straps, where the start's metal on the layer under the stripe covers the rail and holds the tied node (specification, Candidates; engine test `mesh_side_stacks`). They join the stock stack's pad and share its top cut (Via3 under Metal4), so they halve at most the lower cuts of the stack. A grid whose stripe layer has no horizontal layer under it above the rail gets none. Platform grids have no such layer, and the link controller's and the encryption engine's lists are unchanged by them.
