# azmidi-pdn

`pdnaug` adds supply straps and vias in the free tracks of a routed block, so that the worst static drop falls with no grid segment or via over the kit's current-density limit, no change in timing, no new DRC or LVS error and no signal wire moved. It runs after detailed routing and extraction on IHP SG13G2 blocks built with OpenROAD-flow-scripts, and writes a replayable change list of DEF special wires and vias with a report that gives every remaining hot spot and over-limit element a reason. It is a C++17 engine with an embedded Tcl 8.6 shell (`engine/`) and a Tcl layer that runs inside `openroad` (`tcl/`).

The [specification](doc/specification.rst) gives the tool's inputs, formats, commands and the four bars it is judged by, and the [design review](doc/design_review.rst) the faults found in its plan and what covers each. The [user guide](doc/user_guide.rst) takes you through a run on a block of your own. The [release notes](doc/release_notes.rst) keep the earlier releases and give each known issue in full.

## Building and testing

You need the installed OpenROAD, Yosys, OpenROAD-flow-scripts (`$FLOW_HOME`) and the IHP SG13G2 kit (`$PDK_ROOT`), plus the Debian packages that `.ci/run` installs (cmake, g++, Tcl 8.6 headers, Eigen, Boost, tcllib). The test command is `make ci`, which `.ci/run` calls. `make model` and the targets below it run outside CI, apart from the flow and tool run of `linkctl_mini`, which `make ci` includes.

| Command | What it does |
|---|---|
| `make engine` | builds `build/engine/pdnaug` |
| `make test` | the engine's unit and script tests (ctest) and the Tcl layer's tests, held to the listed misses in `tests/expected_misses.txt` |
| `make ci` | `make test`, the planted faults, the manifests, `linkctl_mini` through the stock flow from an empty build folder, and the tool end to end on it with its judging scripts and signoff checks |
| `make model` | the Murphi models of the link protocol |
| `make linkctl`, `linkctl-lite`, `linkctl-mini`, `aead`, `aead-r2`, `aead-r3`, `firbank`, `firbank-r2`, `pswitch`, `pswitch-quarter` | the block through the stock flow into `build/` under its block name (`build/linkctl_lite/`) |
| `make pswitch-start`, `pswitch-quarter-start` | records the packet switch's routed start: signoff's whole run, `make augment-start`, the platform grid's drop in both modes and both grids' drop region by region |
| `make firbank-platform-grid`, `firbank-r2-platform-grid`, `pswitch-platform-grid`, `pswitch-quarter-platform-grid` | the same netlist and floorplan on the platform's grid, into the block's folder name with `_platform_grid` appended |
| `make reset-crossings` | each block's RTL checked for a reset that reaches, through logic, state that it does not clear, with the block's waivers (`make test` runs it too) |
| `make firbank-bench`, `make pswitch-bench` | the block's bench, then a copy of its RTL with one planted fault, which every run must report |
| `make augment BLOCK=NAME` | the tool end to end with its judging on `linkctl`, `linkctl_lite`, `linkctl_mini`, `aead`, `aead_r2`, `aead_r3`, `firbank`, `firbank_r2`, `pswitch` or `pswitch_quarter`. `AUGMENT_ROUNDS=1` goes from a failed first round straight to the withdrawal and the judging. `make augment-start BLOCK=NAME` judges the start alone, and a later `make augment` takes those runs by their keys |
| `make linkctl-r2-layout` | the second revision through the stock flow from its RTL with the first revision's settings, into `build/linkctl_r2_layout/` |
| `make eco BLOCK=linkctl_r2`, `BLOCK=linkctl_r3` | the revision's netlist drop end to end: the old list on the frozen start, the ECO's place, repair and route on the bare block, the plan with the old list released, and its judging (`make linkctl` first) |
| `make linkctl-r2-proof`, `linkctl-r3-proof` | writes the revision's netlist patch from the routed start, applies it and proves the result equal to its synthesized RTL. `-bench`, `-wrong-patch`, `-judge`, `-region` and `-dont-touch` in place of `-proof` run its bench, the proof on a wrong patch, signoff's equivalence checks, the changed cells near the core clock's buffers and the dont-touch check |

`build/` may be a link to a folder elsewhere. Each flow stage keeps its database there, and a stage is redone only when the hash of its inputs changes.

A run has five steps, each a script in `tcl/` (export, plan, apply, guard and verify). `flows/augment.tcl` runs them and judges drop and current density with the scripts in `scripts/` and signoff, in fresh processes. The user guide describes each step and the tools in `tools/` that measure what holds the cut. The others generate the kit tables, compare the engine's coupling with extraction and draw the additions over the placement.

## Test blocks

| Block | Function | Size | Status |
|---|---|---|---|
| `linkctl` | link controller with CRC-32, ACK/NAK, replay, credits and a loopback mode ([specification](doc/linkctl.rst), [protocol](doc/link_protocol.rst)) | 33,361 standard cells, twelve SRAMs (0.715 mm2), die 1.757 mm2 | frozen again with its reset mend and its control-register read fix, and laid out again ([control read](runs/control_read.md)); signoff passes all but slack (0.96 ns short at slow in mission mode, 0.47 ns in loopback, hold 0.017 ns short at fast on 3 SRAM data inputs) and electrical; tool run and judged |
| `linkctl_lite` | reduced configuration | 13,026 cells, two SRAMs, die 0.426 mm2 | laid out again with the control-register read fix, signed off (every check passes) |
| `linkctl_mini` | smallest configuration, for CI ([start](runs/linkctl_mini_start.md)) | 11,001 cells, two SRAMs, die 0.399 mm2 | laid out again with the control-register read fix, signed off (every check passes), flow and tool run in CI |
| `linkctl_r2` | an idle lane word repeats the last frame with its valid bit low ([patch](runs/linkctl_r2_patch.md)) | netlist patch, 185 cells added, 174 reconnected | bench passes, and the patch applies to the link controller's current start and is proved; the ECO routes there with no violation, but its output check stops the run (known issues 22 and 44), so the revision is laid out from its RTL (`make linkctl-r2-layout`, 33,896 cells), where signoff fails slack and electrical ([control read](runs/control_read.md)) |
| `linkctl_r3` | the seven receive counters saturate instead of wrapping ([patch](runs/linkctl_r3_patch.md)) | netlist patch, 315 cells added, 224 reconnected | bench passes, and on the link controller's current start the patch is proved and the ECO routed, its start judged by signoff (routing, DRC, LVS pass; slack and electrical fail as the start's do) ([control read](runs/control_read.md)) |
| `firbank` | FIR filter bank, 16 channels of 256 taps, a test mode on its own clock ([specification](doc/firbank.rst), [flow](runs/firbank_flow.md)) | 28,507 cells routed, four 512x64 SRAMs, its owner's grid | frozen again with its reset mend and laid out again with no violation ([reset mend](runs/reset_mend.md)); 2.35 ns short of its 10.5 ns clock in signoff, which fails slack and electrical alone |
| `firbank_r2` | the same with signoff's capacitance in the repairs and an 11.5 ns clock ([flow](runs/firbank_r2_flow.md)) | 29,657 standard cells routed | laid out again with the first revision's reset mend, no violation, +0.25 ns of setup slack at 11.5 ns; signoff fails electrical and the port-register skew alone ([reset mend](runs/reset_mend.md)) |
| `aead` | AES-128-GCM engine, two AES rounds and 32 bits of GHASH a clock at 13.0 ns ([specification](doc/aead.rst), [flow](runs/aead_flow.md)) | 38,947 cells routed (29,929 after synthesis), no SRAM, die 0.786 mm2 | frozen, start recorded, tool run and judged once |
| `aead_r2` | seven wide registers clock-gated, the rounds placed in one region at the core's centre, the same 13.0 ns clock ([flow](runs/aead_r2_flow.md)) | 440,593 um2 of cells, 63% of the same core | frozen, routed with no violation but 21 ns short of its clock, hot region shown |
| `aead_r3` | the region sized for a 50% fill, the stock repairs at global routing back on ([flow](runs/aead_r3_flow.md)) | 37,200 instances, 450,898 um2 of cells | frozen, routed with no violation, 1.70 ns short of its clock in signoff, density ratio 1.35 against the hot region's 1.5 |
| `pswitch` | packet switch, 16 ports, a queue per output in one SRAM per input, crossbar, loopback test mode ([specification](doc/pswitch.rst), [flow](runs/pswitch_flow.md)) | 137,498 logic cells after synthesis, sixteen SRAMs, die 7.15 mm2, its own grid | frozen with the quarter size; global routing of runs 14 and 15 did not converge, and run 16 starts from synthesis on a wider, lower core; not yet routed, and the tool has not run on it (known issue 36) |
| `pswitch_quarter` | the packet switch with 8 ports | 48,658 logic cells after synthesis (71,738 routed, fill aside), eight SRAMs, die 2.77 mm2, its own grid | frozen at c60c382, start recorded ([start](runs/pswitch_quarter_start.md)): 4.6% short of its 10.0 ns clock, hold clean, DRC and LVS clean, its grid no worse than the platform's in any region; the tool's never-tuned run met every bar ([run](runs/pswitch_quarter_augment.md)) |

## Status

### Release 4.0 (in progress)

The fourth release adds the packet switch at full size (`pswitch`, 16 ports, 137,498 logic cells after synthesis, sixteen SRAMs, die 3400.32 x 2101.68 um since run 16, 14.0 ns) and at a third of that (`pswitch_quarter`, 8 ports, 48,658 cells, eight SRAMs, die 2419.68 x 1145.34 um, 10.0 ns), each with a grid of its own whose TopMetal1 pitch is 60.48 um over the crossbar band and 120.96 um over the SRAM columns ([specification](doc/pswitch.rst), [flow record](runs/pswitch_flow.md)). Both sizes were frozen at commit c60c382, after the quarter size's start was recorded and before the tool ran on either.

Every figure is judged by signoff in fresh processes in both modes of its block. The filter bank's rows are runs on its layouts made after the reset mend, at commit 4101d6c, and the link controller's on its layout made after the control-register read fix (below), at commit ace7789. Both use the engine of commit 39af9fe. The encryption engine's rows use the engine and flow of commit 12ea086 ([release 4.0 runs](runs/release4.md)), and the packet switch's figure is its never-tuned run at c60c382.

| Case and run | Bar 1, judged cut (25% needed, verify asks 27%) | Bar 2, worst element against its limit | Bar 3, timing, DRC, LVS | Bar 4 | List made final | Release 3.0 |
|---|---|---|---|---|---|---|
| Packet switch, quarter size, never tuned on, `make augment BLOCK=pswitch_quarter` ([run](runs/pswitch_quarter_augment.md)) | met: 32.45% (switch), 28.48% (loopback) | met: 0.223 | met | met | round 1, 6,576 additions | new |
| Encryption engine, third revision, `make augment BLOCK=aead_r3` | met: 28.54% (encrypt), 28.25% (decrypt) | met: 0.119 | met | met | round 1, 1,557 additions | 28.08%, 27.79%, 1,612 additions |
| Filter bank, second revision, `make augment BLOCK=firbank_r2` | met: 27.47% (filter), 26.91% (test) | met: 0.165 | met | met | round 1, 2,667 additions | layout before the mend: 27.77%, 28.11%, 3,677 additions (0f91659) |
| Filter bank, `make augment BLOCK=firbank` | missed: 21.82%, 22.00% (known issue 29) | met: 0.166 | met | met | round 1, no legal candidate left, 3,373 additions | layout before the mend: 23.76%, 23.51%, 3,822 additions (0f91659) |
| Link controller, `make augment BLOCK=linkctl` ([run](runs/control_read.md)) | missed: 26.27% (func), 24.55% (loopback) (known issue 42) | met: 0.273 | met | met | round 1, no legal candidate left, 1,897 additions | layout before the reset mend: 34.10%, 34.00%, 1,615 additions (0f91659) |
| Link controller after its third revision's drop, `make eco BLOCK=linkctl_r3` ([run](runs/control_read.md)) | missed: 26.29% (func), 24.55% (loopback) (known issue 42) | met: 0.275 | met | met | round 1, no legal candidate left, 1,653 additions, 253 old ones given back | layout before the reset mend: 33.97%, 33.86% (70b4073) |
| Link controller after its second revision's drop, `make eco BLOCK=linkctl_r2` | the ECO routes with no violation on the current start, and its output check then stops the run on the route's empty DRC report (known issues 22 and 44) | | | | | layout before the reset mend: 33.10%, 32.98% (70b4073) |
| Encryption engine, second revision | missed: 18.63%, 18.64% (known issue 18) | met: 0.147 | met | met | round 1, no legal candidate left | release 2.0 (b4d5d44), not run again |
| Packet switch, full size | not yet routed (known issue 36) | | | | | new |

Where bar 3 reads "met", every timing figure at slow and fast is equal to the unedited rerun (for `make eco`, to the ECO's start), and routing, DRC and LVS pass. On the current layouts the link controller and its third revision's ECO meet bar 1 in mission mode and miss it in loopback, where the layouts before the reset mend met it in both, and the filter bank misses it by more than before (known issues 42 and 29).

**Reset mend.** The link controller's core reset and the filter bank's reset reached, through logic, state that they do not clear (the FIFO pointers and storage, the configuration mailbox and the read data, and the coefficient memory), and the link controller's crossings were bounded to the receiving clock's period. The core reset and the filter bank's reset are now sampled by two-flop synchronizers and act at clock edges, the counters' read register is cleared by the link reset too, and each crossing is bounded to the shorter of its periods again (22.0 ns at most). `make reset-crossings` and the script tests check every block's RTL for such paths and fail on the two blocks' RTL before the mend, and a constraints check fails on the eased bound. Both filter banks were laid out again and judged by signoff's whole run, and fail only the slack, electrical or port-skew checks that their earlier layouts failed ([reset mend](runs/reset_mend.md)).

**Control register read.** The mend's read-data register, which the link reset clears, also carried the read of `CONTROL`, so `CONTROL` read 0 for as long as a link reset lasted and for two edges after it. `CONTROL` now has a read register of its own that only the core reset clears, and `csr_rdata` is the OR of it and the counters' read register. The bench reads `CONTROL` at every `core_clk` edge of transmit and receive resets and fails on the RTL before the fix, and the reset-crossing check names a read register that samples the counters without the link reset's clear. Every link controller configuration was laid out again from this RTL and judged by signoff's whole run: `linkctl_lite` and `linkctl_mini` are signed off, and `linkctl` and the second revision's own layout fail only slack and electrical, as their earlier layouts did. The third revision's drop was routed by ECO on the new start. Every crossing bound is met on signoff's extraction with at least 0.68 ns to spare ([control read](runs/control_read.md)).

**Packet switch.** The quarter size's start ([start record](runs/pswitch_quarter_start.md)) is 0.465 ns (4.6%) short of 10.0 ns in signoff with hold clean, passes DRC, LVS and every functional check, and drops 4.284 mV (switch) and 2.644 mV (loopback) against 6.171 and 3.814 mV on the platform's grid, with no region worse on the owner's grid. Its slew, capacitance and clock-slew failures each have their cause in the record. In the never-tuned run the crossing arrays alone give 26.84% and 22.69%, which would meet bar 1 in the switching mode with no metal beside a signal wire (known issue 40). The full size is not routed: its global routing did not converge, first with the floorplan's layer adjustment and then, with the platform's, at about 4,000 overflows after 30 iterations, where the router began its iterations again for a clock net's routing rule (known issue 36, [flow record](runs/pswitch_flow.md), runs 14 and 15).

**Capacity.** Export and verify run their extraction and timing sessions side by side (`PDNAUG_SESSIONS`), and verify times the unedited start once per run (commit 97777be): on the filter bank's second revision export went from 225 to 76 s and verify from 161 to 55 s, and its plan from 299 to 164 s with the single-net zero-charge judgement (commit 8294fc7). The plan reads the path table a row at a time and keeps each path's nets once (commit 39af9fe), with the same change lists: its peak on the packet switch's quarter size fell from 4.8 to 3.3 GB. A signoff run stopped part way is made again by the next `make augment` (known issue 32). The capacity table of the quarter size's never-tuned run is in its record; none has been taken alone on the machine or on the full size (known issue 38).

CI: `.ci/run` in a clean clone of commit 90c2bfc with an empty HOME passed in 1,102 s on 15 cores, with nothing else running: 74 engine tests and 268 Tcl checks (342 tests, the reset-crossing, crossing-bound and link controller bench checks among them), `linkctl_mini` on its new layout at 38.70% and 38.24% with all five start runs taken again and a stopped signoff run made again alone on resuming, 6 of 6 planted faults, nine manifests. Later commits change only records and documents.

## Known issues

Each item is unmet, failing, not built or a limit of the method. The release notes give each in full (Release 3.0, Known issues at release 3.0). Closed items keep their numbers, which run records cite.

1. **Coupling charge of budgeted nets.** Nets that are not guarded are charged from the reach table's model of the extractor. On the full link controller 45 nets gain more than 30% over their charge, one by 0.29 fF, and verify holds their paths ([reach calibration](runs/reach_calibration.md)).
2. **Extractor model.** The engine follows OpenRCX's first flow, which reads no via metal, so a full-geometry extractor would see the added pads and crossing arrays. Signoff's own extraction is not checked against the reach table's settings, and the design review's C6, C9 and C11 are not modelled.
3. **Guard scope.** The guard compares capacitance at the slow corner only, since the fast one is the same extraction scaled. A clock net that changed by 0.0004 fF in release 1.0's final run shows a case that the read-line model misses.
4. **Side-input cones.** Drivers' inputs are kept clear three cells back (eight for protected nets), but slew can move a path from further back. The cones still hold about two points on the second revision's ECO start.
5. **Plan time.** 170 s and 1.59 GB on the full block ([plan time](runs/linkctl_plan_time.md)), and with the zero-charge rule 279 s for the link controller's second round and 2.0 to 2.8 GB on an ECO start, within the budget of 15 minutes and 8 GB.
6. **Clock periods of `linkctl`.** 28 ns (transmit) and 22 ns (receive), not 8 ns, because each CRC-32 is a chain of about 80 cells after an SRAM read. Not fixed, since the block is frozen and the tool needs only a block near its own limit.
7. **Size of `linkctl`.** 33,361 routed cells with buffers, antenna cells and the tree, and 0.715 mm2 of SRAM, against estimates of about 32,000 cells and 1 mm2, because 32-bit macros fit a 128-bit flit with no metadata SRAM. Neither was padded.
8. **CI time.** 17 to 21 minutes on an idle machine (1,030 to 1,287 s), up to a minute over the twenty aimed at ([CI time](runs/ci_time.md)). CI leaves out DRC, LVS and the protection rounds, and the constraint faults f001 and f004 do not test the CI block's SDC.
9. **Bar 3 comparisons.** Signoff's signed worst slack at slow and fast is compared, which is stricter than WNS. The typical corner is printed, not counted.
10. **Rule approximations.** Space, notch and width are checked pairwise on rectangles, and MINIMUMCUT groups cuts by distance. The kit's DRC deck is the backstop.
11. **Newer candidate kinds on the full block.** Metal4 vertical straps, strap pieces and further side stacks are held to the reach keep-out and charged like the other kinds. Each kind's share of the cut is measured on the filter bank only (design review, U5). A 5 nm slice of cell pin metal under a rail, which no kind relieves, is the largest element of the link controller's remaining worst VDD drop.
12. **Design review gaps.** R6's withdrawal case runs on a small block, not through the flow's three rounds.
13. **Second test block.** `aead` is larger than its estimate of about 24,000 cells, since two rounds a clock take 40 S-boxes. Signoff reads its start at -0.204 ns where the flow reads +0.064 ns, because it scales the slow corner's capacitance by 1.12. A decrypt's plaintext leaves before its tag is checked, so the system must hold it until the tag word ([specification](doc/aead.rst)).
14. **Current density judging.** A via row that several vias can take is charged to each, which can only overstate. Rows inside pins are counted per master but not judged (largest 0.102 mA on Metal1).
15. **Density rule.** The engine follows the LEF's window (60% in 200 um), which is stricter than the kit's DRC deck.
16. **Flow cores.** The four signoff power runs get `max(2, cores / 4)` cores each, so `-cores 4` uses eight.
17. **Keep-out reason.** A hot spot's reason is that of the nearest refusal, so the counts by source in `rejected.tsv` say more.
18. **Encryption engine: hot region and bar 1 not met together.** After three attempts, the start that shows the hot region (1.92 times the rest's density) misses bar 1 at 18.63%, because it misses its clock by 21 ns, and the start that meets every bar reaches a density ratio of 1.35 against 1.5 ([second](runs/aead_r2_augment.md) and [third revision](runs/aead_r3_flow.md)).
19. **Link controller after its second revision's netlist drop.** Closed at release 2.1, met at 33.10% and 32.98% ([ECO record](runs/linkctl_r2_eco.md)).
20. **Review rows T1 to T5.** Closed at release 2.0: each row names its tests and its full-size run.
21. **Path window.** A cone row charges its whole cone and can refuse candidates that the endpoint's paths alone would take. The table has 106,728 rows (100 MB) on the full link controller, exported in 202 s ([path table size](runs/path_table_size.md)).
22. **ECO route.** At release 2.0 the second revision's ECO start kept 10 router violations, 1 DRC error and 5 LVS shorts of the change. Since release 2.1 the route clears them by releasing kept signal nets (5 there), or by moving a new cell where the kept wire is a clock, supply or dont-touch net. After 20 legalizing passes 36 of 362 added cells still had a pin under a kept wire, which the route cleared. On the link controller's layout made just after the reset mend, the second revision's ECO stopped in its route: it released 5 nets, 2 added cells had a pin under a kept wire, one still had after 20 legalizing passes, and the placement check then failed on an antenna cell out of its row (DPL-0033). On the current layout, made after the control-register read fix, the route released 5 nets, moved 1 cell and ended with no violation after 24 passes, and the run then stopped in its output check (item 44). So that revision is also laid out from its RTL, and `make eco BLOCK=linkctl_r2` runs through at commit 70b4073, on the layout before the reset mend. The router counts 95 to 285 violations in untouched wiring that signoff does not find ([ECO record](runs/linkctl_r2_eco.md), [reset mend](runs/reset_mend.md), [control read](runs/control_read.md)).
23. **ECO stages.** The repair stage repairs on placement parasitics and then on global-route parasitics. It printed 6.016 ns of setup slack where signoff reads the ECO's start at -2.219 ns, untraced. Bar 3 compares with the ECO's start, so no bar fails on it ([ECO record](runs/linkctl_r2_eco.md)).
24. **Path table order.** Closed at release 2.0: the export sorts the path table (commit e548d73).
25. **Where the third revision's drop meets the old list.** Closed at release 2.1 by item 19.
26. **Benches of the link controller's revisions.** The third revision's saturation test runs on the RTL only, and `linkctl-r2-bench` writes outside `build/` when `build/` is a link.
27. **ECO stage keys.** Stages are keyed on the core count too, so another core count in the same folder starts them again. Give a second ECO command its own folder.
28. **Encryption engine's third revision with the zero-charge rule.** Traced and fixed: first-round rows beside crossings kept out their second arrays. With the fix (commit 0ff3e64) the run was judged at 28.54% and 28.25%, against 28.08% and 27.79% with the rule and 28.31% and 28.07% before it. It stays open until every block is rerun with this engine ([record](runs/aead_r3_zero_charge.md)).
29. **Filter bank, the block that the tool was never tuned on.** Bar 1 is missed after three attempts, at best 23.76% and 23.51% on the layout before the reset mend. It was held by one row of rails at the delay memory's corner, where Metal2 and Metal3 wiring leaves no room for stacks ([run record](runs/firbank_augment.md)). On the layout made after the mend the first round reaches 21.82% and 22.00% and finds no legal candidate left, so no later round runs; its hot spots were not traced.
30. **Grid roles.** A grid whose layers change from region to region is not considered, and candidates are sought within 150 um of the target cells.
31. **Zero-charge calibration.** 222 probes beside 1,164 kept-clear nets changed none at 0 fF, but only the slow corner was extracted, and one pair of six across a Metal3 wire disagrees, untraced ([reach calibration](runs/reach_calibration.md)).
32. **Resuming an augment run.** Closed: a stopped signoff run left an empty `report.json` on which the next run stopped. The flow now counts an empty or cut report as none and makes that run again, which CI checks on `linkctl_mini` (`scripts/stopped_signoff.sh`, `scripts/resumed.sh`, the latter seen failing on the flow before the fix).
33. **Added wires over the start's stripes.** A pad overlapping a stripe in part made the extractor drop the stripe, which changed 16 guarded nets of the filter bank. Apply draws every partial overlap clear (specification, Extractor reach, rule 6), since the extractor's exact condition was not derived.
34. **Filter bank, second revision.** On the layout made after the reset mend, signoff's slew and capacitance checks fail on 171 and 129 pins at the slow corner, and 12 port registers' clocks arrive up to 0.571 ns from the mean, over the 0.5 ns allowed (the earlier layout failed on 109, 119 and 4 clock-slew pins). Its run uses side stacks written for the first revision's grid ([flow](runs/firbank_r2_flow.md), [reset mend](runs/reset_mend.md)).
35. **Mesh side stacks.** They share the stock stack's top cut, so they halve at most its lower cuts, and platform grids get none (specification, Candidates).
36. **Packet switch, full size, not yet routed.** Both sizes are frozen and the quarter's start is recorded. The full size's flow took 2 h 26 min to the end of its tree, over the 2.5 hours allowed for the whole flow: each setup-repair pass retimes the whole block (about 16 s, against under 0.6 s on the quarter size), and the tree's repair gained 0.03 ns in its last 265 of 447 passes. Its global routing did not converge with the floorplan's layer adjustment (166,975 overflows in a probe), nor with the platform's (run 15 held at about 4,000 overflows through 30 iterations and then began again for a clock net's routing rule), so its floorplan must give the crossbar band more room, and its routing, start record and the tool's run on it are still to come. A wider, lower core of the same area routed globally with no overflow in a probe, and run 16 on it was in its tree step at the end of the session, with its repairs capped at 200 setup passes. Its placement picture could not be drawn from run 16 (the picture tool drew no standard cell), so the committed one is run 14's. The platform grid's quarter-size run, used only for its drop, ends with a hold miss of -1.29 ns on port 7's SRAM address pins, because a tree buffer below that SRAM pair feeds its clock pin on the pair's far edge over 2,431 um of wire, which slows the clock slew and raises the SRAM's hold time to 1.18 ns ([flow record](runs/pswitch_flow.md), [quarter start](runs/pswitch_quarter_start.md)).
37. **Packet switch sizes.** The quarter configuration has about a third of the full size's cells (48,658 against 137,498), not a quarter, because the queues, counters and SRAM ports grow with the ports and only the crossbar and the allocator with their square (specification, Size and timing).
38. **Capacity at size.** On the packet switch's quarter size the plan's first round took 187 s and 4.7 GB, and export and verify, then running their sessions one after another, 582 s and 505 s. Export and verify now run them side by side and verify keeps the start's timing across rounds (commit 97777be; on the filter bank's second revision export 225 to 76 s, verify 161 to 55 s), and the plan reads the path table a row at a time (commit 39af9fe; the quarter's plan peak 4.8 to 3.3 GB, the same lists). No capacity table has yet been taken alone on the machine or on the full size, and the plan still generates every candidate afresh each round ([quarter run](runs/pswitch_quarter_augment.md), [release 4.0 runs](runs/release4.md)).
39. **Flow against signoff on long wires.** On the packet switch's quarter size the flow's final setup slack was +0.720 ns where signoff read -0.955 ns on the statistics path, and signoff's slew and capacitance failures lie on wires that the repairs after global routing saw shorter. Not traced to the router's detours.
40. **Crossing arrays alone on the packet switch.** On the quarter size's never-tuned list the crossing arrays, which have no shape on a signal layer, give 26.84% in the switching mode, enough for bar 1 there, and 22.69% in loopback, where the via stacks beside the signal wiring are needed ([run record](runs/pswitch_quarter_augment.md)). Bar 1 is therefore met on that mode by via metal that the extractor does not read (item 2).
41. **Packet switch grid script at some core widths.** `blocks/pswitch/flow/pdn.tcl` steps its TopMetal1 pairs while the next lattice point fits, so a core width that leaves less than a sparse pair's 63.48 um after the last point stops the grid with PDN-0185 (seen on a probe core 3652.32 um wide). Both sizes' cores are clear of it, and the script is frozen, so it is not changed.
42. **Link controller after the reset mend.** On the layout made after the control-register read fix the tool meets bar 1 in mission mode at 26.27% and misses it in loopback at 24.55%, where it met 34.10% and 34.00% on the layout before the reset mend (and reached 23.21% and 22.63% on the layout made just after it). Round 1 keeps timing and stops with no legal candidate left, so no later round runs, and 44 instances stay over the target. 24 of them are refused by the critical-path reach of one logic net (`_05900_`) and 10 by that of a core clock leaf net, at the core's right edge. The third revision's ECO on the same start reaches 26.29% and 24.55%, with 52 instances over the target at the same spot, held mostly by the reach of a buffer net there (`net12813`, 29) and of a core clock net (15). Not traced further, and the tool was not changed for it ([control read](runs/control_read.md), [reset mend](runs/reset_mend.md)).
43. **Reset-crossing check.** It reads the RTL synthesized to generic cells, not the flow's netlist, and does not read clock domains, so it also lists crossings between domains. Its waivers rest on the reasons they give, which the benches test but no proof covers.
44. **ECO output check on a clean route.** `scripts/eco_outputs.tcl` requires a non-empty `route/route_drc.rpt`, but the router leaves that report empty when no violation is left, as in the second revision's ECO on the current link controller layout (24 passes, no violation). The check takes the empty report for a missing one and fails the ECO before its plan and judging. It should accept an empty report where the route log's last pass counts no violation. Not fixed, since the change that found it was limited to the control-register read ([control read](runs/control_read.md)).
