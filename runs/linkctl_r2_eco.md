# Link controller after its netlist drop: the ECO at full size

`make eco BLOCK=linkctl_r2 ECO_CROSSCHECK=1` ran on the full link controller with the second revision's patch (runs/linkctl_r2_patch.md). It made the old list from the frozen start, applied the patch to the bare block, placed, repaired and routed the change, and planned again from the ECO's start with the old list released. The final run of the ECO stages was at commit 6d9455e, after the failed attempts listed below. The same commands as the target's were then run by hand in two parts side by side, the route with the old list in place (`flows/eco.tcl ... -crosscheck 1`) and `make augment` from the ECO's start, to save half an hour. Stages already run with unchanged inputs were skipped, as the target skips them. The machine ran the encryption engine's flow and tool runs at the same time, so the times below are long.

Bar 1 is missed after the drop: judged 23.03% (func) and 22.93% (loopback) against 25%. Round 1 kept every timing figure and its plan had no legal candidate left, so the flow skipped rounds 2 and 3. Bars 2, 3 and 4 are met against the ECO's start. Its start has 10 router violations of the change, 1 DRC error and 5 LVS shorts, which the augmented block has alike (known issue 22).

| Bar | func | loopback |
|---|---|---|
| 1, judged worst VDD plus VSS at slow | 4.151 to 3.195 mV, cut 23.03%: missed | 4.069 to 3.136 mV, cut 22.93%: missed |
| 2, worst element against its limit, start and augmented (slow, fast) | 0.249 to 0.215, 0.316 to 0.274 | 0.255 to 0.223, 0.326 to 0.286 |
| 3, timing against the ECO's unedited rerun | equal in every figure below | equal in every figure below |
| 4, frozen with VDD and VSS excepted, supply shapes | pass, exactly the ECO start's plus the new list | |
| routing, DRC, LVS | the same 10 router violations, 1 DRC error (M2.b at 2513.76, 394.62) and 5 LVS shorts as the ECO's start | |

The worst instance is the core clock's root buffer `clkbuf_4_0_0_core_clk` before and after, in both modes (3.195 mV in func: VDD 1.563, VSS 1.632). Before the drop the old list had taken the stock start from 4.155 to 2.954 mV (28.90%).

Verify's timing of the ECO's start and of the augmented block (equal to the last digit):

| Mode, corner | Setup WNS (ns) | Setup TNS (ns) | Worst hold (ns) | Hold TNS | Slew, cap violations |
|---|---|---|---|---|---|
| func, slow | -1.881691 | -48.416393 | 0.110173 | 0 | 29, 35 |
| func, fast | 0 (worst +2.058095) | 0 | 0.016804 | 0 | 0, 1 |
| loopback, slow | -1.881691 | -47.041731 | 0.110173 | 0 | 29, 35 |
| loopback, fast | 0 (worst +2.058095) | 0 | 0.016804 | 0 | 0, 1 |

Signoff's record of the ECO's start and its judge of the augmented block give the same setup and hold slack at every corner in both modes. The change itself took the slow corner's worst setup slack from -1.120 ns (the stock start) to -1.882 ns, on its own new paths. That is the ECO's start, which the tool must keep and does.

## Old list

`make augment BLOCK=linkctl_r2` made the old list from the frozen link controller's start (`build/augment_linkctl_r2_old`) with the current engine and the first revision's constraints. Round 1 (1,635 additions, 29.6% and 29.4% by the engine's figures) failed verify: setup TNS at slow in func went from -17.448524 to -17.448574 ns, 50 fs worse. So round 2 protected 196 nets and planned 1,523 additions. It passed verify and was judged at 28.90% (func) and 28.89% (loopback), with every timing figure equal to the start's, no element over its limit (worst 0.316 of it, fast), and DRC, LVS, frozen and the supply shapes passing. The ECO keeps this list as `build/eco_linkctl_r2/old/changes.def`:

    eco: old list .../augment_linkctl_r2_old/final/changes.def, sha256 0b1dec01c028e58d9ce74e240db24199e8a7252abd9d90bcc2f929a110e47196, 1523 additions

It has 947 via stacks, 402 crossing upgrades, 151 signal straps, 14 top straps and 9 macro straps, and it carries the 196 protected nets.

## The change

| Stage | Time (s) | Result |
|---|---|---|
| remove | 2 | the 1,523 additions out |
| netlist | 2 | 185 cells added (174 `sg13g2_mux2_1`, 11 `sg13g2_buf_2`), 174 reconnected, none removed: 185 nets added, 892 connects and 174 disconnects, 534 nets changed |
| place | 12 | 32,240 fillers out; the 185 new cells legalized with every other cell locked, 93, 54, 37, 16 and then 10 of them with a signal pin under a kept wire after each of five passes |
| repair | 27 | 29 cells added and 41 nets changed by the stock flow's repair; 2 cells of the start that it resized given their own masters back; the 29 legalized clear of kept wires (10, 1, 0) |
| route | 1,794 | 563 nets routed in three sessions of eight passes; antenna repair found 47 violations and added 140 diodes, then 1 more; 10 violations left, all of the change, none in untouched wiring |
| fill, dump | 8 | fillers back, `6_final.odb`, `.def`, `.v`, `.sdc`, `.gds` |

    eco: route: after 8 passes, 51 violations of the change and 279 in untouched wiring
    eco: route: after 16 passes, 10 violations of the change and 0 in untouched wiring
    eco: route: after 24 passes, 10 violations of the change and 0 in untouched wiring
    eco: wires: wire_check: PASS: 30911 unchanged nets (30911 routed) keep their connections and wires exactly

The 10 violations left are Metal2 shorts and one spacing between a new net and a kept wire at a new cell's or diode's pin, for example

    Short	Metal2	535.1000	368.1600	535.3000	368.4500	net:u_rx.r1_frame\[42\] net:net16395	change

## What failed on the way

| Attempt | What happened | Fix |
|---|---|---|
| 1 | The place stage stopped: `new cell ... is placed already`. The real patcher lists the reconnected cells as changed, where the stand-in listed only new ones. | The place stage places only the changed cells that are unplaced and writes them to `new_cells.txt`. |
| 2 | The repair stopped with `RSZ-3006 Failed to insert buffer before loads for net u_tx.t3_valid`, because a load of that changed net was held dont-touch. | The cells on a changed net stay free; any cell of the start that the repair resizes gets its own master back (2 here), and the stage fails if the repair removed one. Cells added by the repair are legalized clear of kept wires, as new cells are. |
| 3 and 4 | The route ended with 392 unchanged nets open (`design_is_routed`), none of them changed and most in the band of the change. | The stage now keeps the block and names the open nets. |
| 5 | Every other net's wire was marked fixed for the router, and 392 were still open. | A count after each router step showed that the router had lost none: the antenna repair's incremental global route took the wires of 375 unchanged nets near its diodes. |
| 6 | `can't read "held"` in the antenna step. | Programming fault, fixed. |
| 7 | Routed as above. | The wires that the antenna repair takes are given back, fixed, before the router runs again, and every other net gets its own wire and encoding back after the router, once its geometry is seen to be the same. |

## Plan from the ECO's start

`make augment` ran from the dumped block with the old list released, the revision's design description (`signoff/augmented_linkctl_r2.toml`) and its constraints (`blocks/linkctl_r2/linkctl_r2.sdc`, whose 72 synchronizer nets are dont-touch). The list's 196 protected nets were protected again before planning:

    read_changes: .../eco_linkctl_r2/old/changes.def: 1523 additions offered for reuse, 196 nets protected, 0 protected nets no longer in the block
    augment: round 1: offered 1411 of 1523 additions of .../eco_linkctl_r2/old/changes.def, 112 given back for the block's wires
    augment: round 1: gave back 211 additions of .../eco_linkctl_r2/old/changes.def in all

| Reason in `given_back.tsv` | Additions |
|---|---|
| conflict with a wire of net N on Metal2, Metal3, Metal4, Metal5 | 36, 24, 26, 5 |
| spacing to a wire of net N on Metal2, Metal4, Metal5 | 4, 5, 12 |
| keep-out: the reach of a net of a decisive path | 63 |
| coupling budget: slack below the guard | 33 |
| coupling budget: a protected net, a dont-touch net, a clock net | 1, 1, 1 |
| in all | 211 (166 via stacks, 44 signal straps, 1 top strap) |

Every one of the 74 nets named in a conflict or spacing reason is a changed net or one that the repair changed. One old signal strap was given back for the dont-touch synchronizer net `net15644`, so the revision's dont-touch constraint is exercised on the full block.

The plan kept 1,312 old additions under their old numbers and added 56 new ones, 1,368 in all, and stopped with no legal candidate left at 23.0% (func) and 22.9% (loopback) by its own figures. Its worst instance is the core clock's root buffer `clkbuf_4_0_0_core_clk`, refused for keep-out.

| Plan on the ECO's start | Wall time | Peak memory | Additions | Engine's cut (func, loopback) |
|---|---|---|---|---|
| with the old list released (the flow's round 1) | 53 s | 1.90 GB | 1,368 | 23.0%, 22.9% |
| from scratch, the same command without `-release` | 87 s | 1.82 GB | 1,510 | 23.6%, 23.5% |

Both were timed with `/usr/bin/time -v` by hand on the flow's own inputs. The released plan wrote the same list as the flow's round 1, byte for byte. A plan from scratch also stops near 23.6%, so it is the ECO's start, not the replay, that limits the cut. The change's 214 new cells, 141 diodes and 563 rerouted nets take the room near the core clock's root buffers at the lower left, where the old list had crowded and where the worst instance is. The change also made its own paths fail: the ECO's worst path at slow runs from a replay SRAM's output (`u_tx.u_replay_buffer...u_macro/A_DOUT[28]`) through a new hold mux to `u_tx.lane_data[23]`, at -1.882 ns, and 38 of 4,541 endpoints miss. The nets of failing paths get no coupling budget, and their reach is kept clear, so these paths take room from the plan too. Which keep-outs refused the candidates is traced in the next section.

## Which keep-outs hold the cut

Once the report named each keep-out's kind and source (commit 90996a8), the flow's round-1 plan was run again by hand on the same export, with the same arguments and `-release` of the old list (`build/engine/pdnaug tcl/plan.tcl ... -target_pct 67`, 50 s). It wrote the same 1,368 additions and stopped at the same 23.0% (func) and 22.9% (loopback). Its 36,642 refusals near the hot spots were:

| Reason | Refusals |
|---|---|
| blocked stack layer | 16,851 |
| keep-out: critical path reach (501 distinct nets) | 13,710 |
| critical neighbour | 4,198 |
| occupied track | 826 |
| spacing | 770 |
| no candidate | 266 |
| keep-out: pin corridor | 21 |

Of the 13,710 reach refusals, 1,393 are for the 563 nets that the change routed. Within about 40 um of the worst instance (`clkbuf_4_0_0_core_clk` at 691.7, 238.1 um) the keep-outs are those of the core clock's tree (`clknet_5_3_0_core_clk`, `clknet_leaf_0_core_clk` and its neighbours, `clknet_4_0_0_core_clk`), of the receive clock's tree, and of guarded signal nets such as `_05953_`. Clock nets are held clear on any start, so near the root buffer the reach keep-out is not new.

The difference from the stock start lies to the left of the worst instance. In the final list of the stock start, that buffer ended at 1.521 mV of VDD drop and 1.423 mV of VSS bounce; after the ECO's plan it ends at 1.563 and 1.632 mV, so most of the loss is on VSS. Of the 211 old additions given back, 78 are VSS additions between x 400 and 600 um and y 200 and 400 um, where the change's hold muxes and their nets run; among them a Metal5 VSS strap and two VSS stacks on the row at y 238 um, on the track of the new net `eco_lane_hold_30`.

The change's own failing paths were then taken out of the guard in a probe, to measure what they hold. In copies of the export's `paths.tsv` and `nets.tsv`, every setup path row that runs through a changed net with a slack below +0.2 ns (78 rows, 64 endpoints of the transmit lane register) and every such changed net (64) were given a slack of +0.2 ns; nothing else changed. The same plan then guarded 4,512 nets instead of 4,703 and reached 28.2% (func) and 28.0% (loopback) by its own figures. So the change's failing paths alone hold about five points of the cut.

Those paths cannot be given a budget by a repair. The same lane register's endpoints miss by 0.64 to 0.75 ns on the stock start already (`u_tx.lane_data[13]`, `[11]`, `[23]`), and by 1.0 to 1.88 ns after the change, which puts a hold mux into each of them. A repair after routing could take back some of the 1.1 ns that the change added, but not bring the endpoints to a positive slack, and bar 3 allows no failing path to get worse, so their nets would still be guarded and their reach kept clear. A repair after routing was therefore not run. Known issue 23 keeps the repair stage's use of placement parasitics as a difference from the stock flow.

The probe's tables were written by hand and are not kept. Its figures are the engine's own, not judged by signoff.

## What holds the cut, one source at a time

The refusal counts above do not say which refusals hold the cut, since the ones that held about five points were 4% of them. So the flow's round-1 plan was run again on the same export with one refusal source lifted at a time (`tools/lift_sources.tcl`, commit 0ee6b02, engine of that commit, four plans side by side). A lifted source of kept-clear nets leaves its nets neither kept clear nor charged (`plan_grid -lift`). The change's nets are the 563 that the netlist and repair stages changed. The side-input cones were lifted with `-side_depth 0 -protect_depth 0`. A lifted stack or track refusal leaves the start's signal wires out of the short and spacing checks of stacks or straps. Each of these plans is a what-if, and its list (`whatif_changes.def`) cannot be read back. The table is `runs/linkctl_r2_lift_sources.tsv`.

    lift_sources: none: 23.0% and 22.9%, 1368 additions, 4703 guarded nets
    lift_sources: side_cones: 31.5% and 31.5%, 1545 additions, 1516 guarded nets

| Source lifted | Engine's cut, func and loopback | Additions | Guarded nets | Worst instance at func, VDD and VSS (mV) |
|---|---|---|---|---|
| none (the flow's round 1) | 23.0%, 22.9% | 1,368 | 4,703 | `clkbuf_4_0_0_core_clk`, 1.563, 1.632 |
| side-input cones | 31.5%, 31.5% | 1,545 | 1,516 | a receive mailbox register, 1.462, 1.380 |
| clock nets | 30.1%, 29.7% | 1,573 | 3,750 | `clkbuf_4_0_0_core_clk`, 1.512, 1.392 |
| nets of decisive paths | 28.2%, 28.0% | 1,647 | 1,453 | the same, 1.561, 1.420 |
| the change's nets | 28.2%, 28.0% | 1,432 | 4,575 | the same, 1.562, 1.420 |
| protected nets (196) | 23.1%, 23.0% | 1,488 | 2,645 | the same, 1.563, 1.632 |
| nets near a capacitance or slew limit | 23.0%, 23.0% | 1,540 | 4,543 | the same, 1.563, 1.632 |
| dont-touch nets | 23.0%, 22.9% | 1,386 | 4,484 | the same, 1.563, 1.632 |
| coupling budgets (critical neighbour) | 23.0%, 22.9% | 1,397 | 4,703 | the same, 1.563, 1.632 |
| signal wires at stack layers | 23.0%, 22.9% | 1,364 | 4,703 | the same, 1.563, 1.632 |
| signal wires at strap tracks | 23.0%, 22.9% | 1,368 | 4,703 | the same, 1.563, 1.632 |

The cut is held by the reach keep-outs of kept-clear nets and by nothing else: the side-input cones, the clock nets and the change's nets on its failing paths. The change's nets hold the whole of what the decisive paths hold, and lifting them takes the worst instance's VSS bounce from 1.632 to 1.420 mV, the figure of the old list on the stock start (1.423 mV), while its VDD drop stays. Coupling budgets, blocked stacks and occupied tracks hold nothing here, although they gave 21,875 of the 36,642 refusals counted near the hot spots. Lifting signal wires at stack layers still left 13,322 stack refusals, against cell pins, the other supply net's metal and places where no stack fits.

The worst loads as signoff judged them, at the ECO's start and after the flow's round 1 (`worst_drop.tcl -list`), in func:

| Load | Start: sum, VDD, VSS (mV) | Round 1: sum, VDD, VSS (mV) |
|---|---|---|
| `clkbuf_4_0_0_core_clk` | 4.151, 2.063, 2.088 | 3.195, 1.563, 1.632 |
| `_35089_` | 4.148, 2.059, 2.089 | 3.191, 1.555, 1.636 |
| `u_payload_fifo.storage[2][21]$_DFFE_PP_` | 4.130, 2.041, 2.089 | 3.179, 1.522, 1.657 |
| `_32508_` | 4.130, 2.040, 2.090 | 3.176, 1.521, 1.655 |

In loopback the same loads lead, `clkbuf_4_0_0_core_clk` at 4.069 (2.029, 2.040) and 3.136 mV (1.541, 1.595). The plan takes about as much off VDD (0.50 mV) as off VSS (0.46 mV) at the worst load, and VSS is left the larger part.

## Zero-charge admission on the same start

Inside the reach of a kept-clear net, the engine now admits a wire where the extractor's model, on its pixel grid and with every addition left out, changes that net by exactly zero, because a signal wire or stock grid shape of the block stands nearer or the wire is neither the net's nearest neighbour nor its nearest layer above or below (commit 3327738, merged at 10bbde0). This is the first attempt at what the table above measured, run on the same ECO start with the same old list and the same command as the flow's round 1 (`make augment BLOCK=linkctl_r2` with the ECO's dump as start, into `build/eco_linkctl_r2_u1/augment`, engine of commit 25fafdb). The zero-charge calibration on this start had not finished when the run started, so the guard's exact comparison and verify were the only checks of the rule in this run.

    augment: round 1: additions 1661 added 1661 withdrawn 0 zero_charge_in_reach 297 rounds 10 elements_over_limit 0 stop {no legal candidate left} seconds 140.4
    augment: round1, guard pass 1: PASS: the extracted capacitance of all 4703 guarded nets is unchanged
    verify: PASS: no mode or corner is worse than the unedited rerun
    augment: round: round1	67	1661	no legal candidate left	kept	func 32.86, loopback 32.74	verify passed

| Figure | Before (the flow's round 1) | With the zero-charge admission |
|---|---|---|
| engine's cut, func and loopback | 23.0%, 22.9% | 32.9%, 32.7% |
| judged cut (bar 1), func and loopback | 23.03%, 22.93% | 32.86%, 32.74% |
| worst load at func, judged (sum, VDD, VSS) | `clkbuf_4_0_0_core_clk` 3.195, 1.563, 1.632 mV | 2.787 mV |
| worst load at loopback, judged | `clkbuf_4_0_0_core_clk` 3.136 mV | `clkbuf_5_13_0_core_clk` 2.737, 1.513, 1.224 mV |
| additions, of them admitted by the rule | 1,368 | 1,661, 297 |
| old additions kept, given back | 1,312, 211 | 1,356, 167 |
| plan time, peak memory | 40.7 s, 1.81 GB | 140.4 s (124 s wall by hand), 2.47 GB |
| worst element against its limit (bar 2) | 0.286 | 0.261 (fast, loopback) |

Every timing figure at slow and fast in both modes is equal to the ECO's start, frozen and the supply shapes pass, and the augmented block has the same routing violations, DRC error (M2.b at 2513.76, 394.62) and 5 LVS shorts as the ECO's start, which are those of its route (known issue of the ECO route). So on this start bar 1 is met, by a list that verify made final in round 1, with bars 2 to 4 met against the ECO's start. The old list here is the one made before the rule; the run of the ECO target with the rule in both plans is recorded below.

Of the 167 additions given back, 91 conflict with a new wire, 21 are too close to one, 36 are over a coupling budget and 19 lie in a keep-out that the rule does not lift. The final list (sha256 93c33c2e...) has 1,070 via stacks, 402 crossing upgrades, 167 signal straps, 13 top straps and 9 macro straps.

With the rule in place, the side-input cones still hold about two points (a what-if with `-side_depth 0 -protect_depth 0` planned 34.8% and 34.6%). A second rule was built outside the project and measured on the same start: it kept a side input clear only where its arc's output slew, read from the timer's delay calculation at every mode, corner and transition, comes within the slew change that the net's budget allows (times the steepest output-to-input slew slope of the kit's Liberty tables, 0.589) of the slew that the timer keeps at the cell's output. It kept 3,572 nets clear instead of 4,703 and planned the same 32.9% and 32.7%, because the input that blocks relief at the new worst load (`net14499`, input A of a `sg13g2_nand2_1`) sets that cell's falling output slew itself. It was not merged, since it gained nothing here and its export adds about 28 s to every timing session.

## The ECO target with the rule and the new ECO stages

`make eco BLOCK=linkctl_r2 ECO_DIR=build/eco_r2_v21 AUGMENT_DIR=build/augment_r2_old_v21 ECO_CROSSCHECK=1` then ran end to end with the engine and flow of commit 70b4073: the zero-charge rule in both plans, and the ECO stages with the stock repair after global routing, the revision's constraints read in every stage, and the route that clears the change's violations. Every bar is met, and the ECO's start and the augmented block pass signoff's routing, DRC and LVS. This run replaces the ECO start of the sections above as the case's record (the release 2.1 runs record the other cases of the README).

| Figure | Release 2.0 target (the sections above) | This run |
|---|---|---|
| old list | 1,523 additions (sha256 0b1dec01...) | 1,638 additions (sha256 0a46b9cd...), round 2 of the frozen start, 609 at zero charge |
| router violations of the change after the route | 10 | 0, after 16 passes, with 5 kept signal nets released |
| routing, DRC, LVS on the ECO's start | 10 violations, 1 DRC error, 5 LVS shorts | pass |
| ECO's start, worst setup slack at slow (signoff) | -1.881691 ns | -2.219313 ns |
| old additions given back, for new wires | 211, 112 | 193, 116 |
| judged cut after replay alone, by the engine | | 33.1%, 32.9% (1,445 additions) |
| bar 1, judged cut, func and loopback | 23.03%, 22.93% | 33.10%, 32.98% |
| bar 2, worst element, start and augmented | 0.316 to 0.286 | 0.327 to 0.297 (loopback, fast) |
| bar 3, against the ECO's start | every timing figure equal | every timing figure equal |
| routing, DRC, LVS on the augmented block | as the start's | pass |
| bar 4 | met | met |
| list made final | round 1, 1,368 additions | round 1, 1,568 additions, 581 at zero charge, 123 new |

    eco: route: after 8 passes, 20 violations of the change and 285 in untouched wiring
    eco: route: clearing after 8 passes: 5 nets released, 0 cells moved, 0 violations left to the router
    eco: route: after 16 passes, 0 violations of the change and 95 in untouched wiring
    eco: wires: wire_check: PASS: 30906 unchanged nets (30906 routed) keep their connections and wires exactly
    augment: round: round1	67	1568	no legal candidate left	kept	func 33.10, loopback 32.98	verify passed
    eco: PASS: 116 old additions given back for a conflict or spacing with a new wire

| Stage | Time (s) | Result |
|---|---|---|
| old list (`make augment` on the frozen start) | 2,416 | round 1 worse by 50 fs of setup TNS, as in release 2.0; round 2 kept timing, judged 34.10% and 34.00% |
| remove, netlist, place | 20 | 185 cells added, 174 reconnected, 534 nets changed |
| repair | 103 | 177 cells added and 92 nets changed by the placement repair and the repair after global routing (antenna diodes included); 36 of 362 added cells still had a pin under a kept wire after 20 legalizing passes |
| route | 1,060 | two sessions of 8 passes, 5 nets released, none of them clock, supply or dont-touch |
| cross-check route | 991 and 324 | with the old list replayed: no violation of the change, 565 nets the same, 2 detours |
| augment from the ECO's start | 2,312 | as above |

The released nets, each named with its violation in `route/released_nets.tsv` and in the wire check's output, are `_13645_`, `_12352_`, `_14668_`, `net16030` and `lane_rx_data[143]`, each in a Metal2 short or spacing with a changed net. The cross-check's two detours (`_00095_`, 57.42 against 49.86 um, and `eco_lane_hold_40`, 200.64 against 159.66 um) name no addition in their way, as the bare route's wires of those nets cross no old shape.

Plans on the same export, by hand with `/usr/bin/time -v`: with the old list released 63 s and 2.01 GB (the same list as the flow's round 1, byte for byte), from scratch 156 s and 2.79 GB, 33.3% and 33.1% with 1,599 additions, and the replay alone 16 s, 33.1% and 32.9%. With the rule the replayed list alone keeps the margin, where before it lost ten points at the crowded place.

The worst loads at func before and after the plan, judged (`worst_drop.tcl -list`): the worst load moves from `clkbuf_4_0_0_core_clk` (4.154 mV; VDD 2.064, VSS 2.090) to `clkbuf_5_13_0_core_clk`, which goes from 3.629 mV (1.920, 1.709) to 2.779 mV (1.499, 1.280). VSS is now the smaller part at the worst load.

Two findings stand. The ECO's start is 0.34 ns worse at slow than the earlier start on the change's own path (`u_tx.u_replay_buffer...u_macro/A_DOUT[28]` to `u_tx.lane_data[23]`), 37 endpoints miss, and the repair after global routing did not recover it. Its own line says

    eco repair: change endpoints worst setup slack before global-route repair 6.016 ns, after 6.016 ns

which disagrees with signoff's -2.219 ns on an endpoint of the change's fan-out, so that measure of the repair stage does not time these paths as signoff does; this was not traced. Since bar 3 compares with the ECO's start, it does not fail a bar, and the tool kept every figure of this start. The picture `runs/linkctl_r2_eco_additions_v21.png` (`tools/additions_picture.tcl` with `PDNAUG_BOXES` from the final report's tables, halved with `convert -resize 50% -colors 64`) draws the 1,445 old additions kept in cyan (TopMetal1), the 193 given back in yellow-green (Metal4) and the 123 new ones in red (Metal2) over the ECO's placement.

## Cross-check with the old list in place

The same change was routed once more on the augmented block with the old list in place (`build/eco_linkctl_r2/crosscheck`), through the same netlist, place, repair and route stages. Of the 563 nets, 553 took the same length as on the bare block, 4 detoured (`net4122` 768.96 against 614.46 um, `net4200` 746.64 against 665.82, `eco_lane_hold_40` and `_59`), and 6 ended in a violation. The route again left 10 violations, all of the change. The two additions that lay where the bare block's route put a changed net's wires are both given back:

| Net | With the old list | Addition in the way | Given back as |
|---|---|---|---|
| `_00096_` | violation, 2 | `pdnaug_680` | spacing to a wire of net `_00096_` on Metal4 |
| `net16383` | violation, 1 | `pdnaug_648` | conflict with a wire of net `net16383` on Metal2 |

The four detours and the other four violations name no addition in the way: the bare block's route of those nets crosses none of the old shapes, so their detours and violations come from the old list's other effects on the router, such as blocked access to pins beside via stacks. The route with the old list in place gives no figure for those effects one by one.

    eco: crosscheck: 553 nets same
    eco: crosscheck: 6 nets violation
    eco: crosscheck: 4 nets detour

The target's check that some old addition is given back for a conflict with a new wire passed:

    eco: PASS: 112 old additions given back for a conflict or spacing with a new wire

The picture `runs/linkctl_r2_eco_additions.png` (made by `tools/additions_picture.tcl` with `PDNAUG_BOXES` from the final report's tables, halved with `convert -resize 50% -colors 64`) draws the old additions kept in cyan (TopMetal1), the 211 given back in yellow-green (Metal4) and the 56 new ones in red (Metal2) over the ECO's placement. The given-back additions crowd at the lower left, around the core clock's root buffers.

