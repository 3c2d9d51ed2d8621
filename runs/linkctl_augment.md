# Link controller, augmentation runs

The tool was run end to end on the frozen full-size link controller (run 6 of its stock flow, recorded in the start record) with `flows/augment.tcl`, the flow behind `make augment BLOCK=linkctl`, on 8 cores. The start's signoff runs (drop and current density per mode and corner, and routing, timing, DRC and LVS) were made once and kept, since their inputs did not change. Every figure below was judged by signoff in fresh processes, unless it is marked as the engine's, the guard's or verify's.

## Final run

The final run (run D) used the engine and flow of commit 44e719a with the default three rounds. Round 1 failed verify on setup TNS by 0.05 ps, round 2 kept timing, so verify made round 2's list final. Its judging ran beside the drop runs in the kept folder `build/augment`.

| Bar | Figure | Start | Augmented | Verdict |
|---|---|---|---|---|
| 1 | worst VDD plus VSS, func, judged (engine) | 4.155 mV (4.155) | 2.972 mV (2.971) | met, 28.47% cut |
| 1 | worst VDD plus VSS, loopback, judged (engine) | 4.074 mV (4.074) | 2.923 mV (2.923) | met, 28.25% cut |
| 2 | worst element against its limit, slow / fast corner, func | 0.249 / 0.316 | 0.210 / 0.267 | met |
| 2 | worst element against its limit, slow / fast corner, loopback | 0.252 / 0.323 | 0.207 / 0.263 | met, nothing over its limit in any mode or corner, every row accounted for |
| 3 | setup WNS and TNS at slow, func (verify) | -1.119538 ns, -17.448524 ns | equal | met |
| 3 | setup WNS and TNS at slow, loopback (verify) | -0.748013 ns, -16.328986 ns | equal | met |
| 3 | worst setup slack at fast, both modes (signoff) | 2.034953 ns | equal | met |
| 3 | worst hold slack at slow and at fast, hold TNS (signoff, verify) | 0.109882 and 0.016671 ns, 0 | equal | met |
| 3 | slew and capacitance violations at slow and fast (verify) | 29 and 36 pins at slow, 1 capacitance pin at fast | equal | met |
| 3 | reference pins of the port delays (verify) | 1,326 (func) and 976 (loopback) | none moved | met |
| 3 | routing, DRC (862 KLayout rules) and LVS (signoff) | pass, pass, pass | pass, pass, pass | met |
| 4 | frozen with VDD and VSS excepted (signoff) | | pass, 14 of 14 items | met |
| 4 | supply shapes missing or unexplained against the start plus the list | | 0 of 16,089 (VDD) and 16,583 (VSS) | met |

Every other item of signoff's timing check (clocks, corners, parasitics, constraints, exceptions, SDC) passes as at the start. Its slack and electrical checks fail on both blocks alike, with the same 40 of 42 and 9 of 19 items passing, because the start misses its setup target at slow and carries 29 slew and 36 capacitance violations.

    augment: round2, guard pass 2: PASS: the extracted capacitance of all 4507 guarded nets is unchanged
    verify: PASS: no mode or corner is worse than the unedited rerun
    augment: the change list of round2 keeps timing
    worst_drop: PASS: worst sum 2.972 mV against 4.155 mV at the start, a cut of 28.47% (bar 27%)
    worst_drop: PASS: worst sum 2.923 mV against 4.074 mV at the start, a cut of 28.25% (bar 27%)
    supply_diff: PASS: the shapes of VDD and VSS are exactly the start's plus the change list's
    augment: signoff drc in judge: pass
    augment: signoff lvs in judge: pass
    augment: signoff frozen in judge: pass
    augment: setup_slack_func_fast_1p32V_m40C_ns: 2.034953 at the start, 2.034953 augmented
    augment: setup_slack_ns: -1.119538 at the start, -1.119538 augmented
    augment: hold_slack_ns: 0.016671 at the start, 0.016671 augmented

The engine agrees with the judge on the augmented block within 0.04% for the worst 1% of cells and 0.31% for the SRAMs, in both modes and on both nets. The worst instance is still the core clock's buffer clkbuf_4_0_0_core_clk, at 2.972 mV against 4.155 mV.

### Additions and each kind's share

The final list holds 1,187 additions: 718 via stacks, 402 crossing upgrades (2 by 2 TopVia2 arrays), 56 straps in free signal tracks, 2 TopMetal1 straps and 9 Metal5 straps over SRAM supply pins. Round 2 planned 1,192 and stopped with `no legal candidate left`, and the guard withdrew five near one clock net. Each kind's share comes from the engine (`analyze_grid` at the slow corner) with the list cut down to one kind, and with one kind left out, in func (start 4.155 mV, whole list 2.971 mV):

| Kind | Additions | That kind alone | Whole list without it |
|---|---|---|---|
| via stack | 718 | 3.602 mV (13.3% cut) | 3.645 mV (0.674 mV lost) |
| crossing upgrade | 402 | 3.645 mV (12.3%) | 3.602 mV (0.631 mV lost) |
| signal-layer strap | 56 | 4.154 mV (none) | 2.971 mV (none) |
| TopMetal1 strap | 2 | | 2.971 mV (none) |
| strap over SRAM pins | 9 | | 2.971 mV (none) |

The stacks and the crossing arrays do the work together, as in the earlier run. The straps add nothing at the worst instance, since straps are the only kind the keep-out still holds near the clock buffers: every addition there that the extractor reads is a wire, and the stacks and arrays are via metal.

The picture `runs/linkctl_additions.png` (made by `tools/additions_picture.tcl` from the final block) marks every addition at least 10 um wide over the placement: via stacks as Metal2 squares, crossing arrays as TopMetal1 squares, straps on their own layer. The additions crowd around the core clock's root buffers at the lower left, where the drop is worst.

### Stage times and memory

| Step | Time | Note |
|---|---|---|
| export | kept from run C (964 s in run A on a loaded machine) | |
| plan, round 1 | 96 s | 1,289 additions, guarded 2,954 nets |
| guard pass 1, round 1 (apply, extraction, compare) and withdrawal | 31 + 63 + 33 s | 1 of 2,954 guarded nets changed by 0.0004 fF, 5 additions withdrawn |
| verify, round 1 | 598 s (kept from run C) | setup TNS at slow 0.05 ps worse in both modes, 196 nets protected |
| plan, round 2 | 174 s in the flow; 72 s wall, 81 s user and 1.84 GB peak when run again alone | same list, byte for byte |
| guard, round 2 (two passes) and withdrawal | 31 + 53 + 35 + 15 + 33 s | 1 of 4,507 guarded nets changed, 5 withdrawn, then clean |
| verify, round 2 | 575 s | pass |
| signoff power and ir of the augmented block, four side by side | 277 to 285 s | |
| calibration of the augmented block | 27 s | |
| final signoff record (routing, frozen, timing, DRC, LVS) | 3,173 s, of which DRC 3,171 s and LVS 779 s side by side | |
| whole flow | 4,248 s | with the start, export and round 1 kept |

The plan time record gives the plan step's profile; the plan stays far below the 15 minutes and 8 GB of design review R10.

### Not checked in the final run

- The kit's DRC deck does not check density on this block; density rests on the engine's check against the technology LEF.
- The typical corner that signoff also times is printed and not counted, since bar 3 names the slow and fast corners.
- The guard compares the slow corner's extraction only, which the fast corner's scales, and capacitance only.
- The reach calibration (its own record) was run with the engine before the reach model was built, so its figures describe the coupling table's charge, which budgeted nets still get, and not the keep-out of guarded nets.

## Runs of the guard and the extractor's reach

Four full-size runs decided the final model, each on the kept start and judged as far as it went.

| Run | Engine | Planned cut, func | What happened | Fix that followed |
|---|---|---|---|---|
| A | e34c2e8: reach table with read lines, clock nets out of reach, side inputs one cell back | 30.6% | guard pass 1 found 1 of 1,779 guarded nets changed by 0.0004 fF and withdrew 5 additions, pass 2 clean; verify kept every reference pin but setup TNS at slow lost 0.267 ps, on 17 negative endpoints of the transmit lane register (u_tx.lane_data) by 3 to 32 fs each, whose path nets were all unchanged; verify protected nothing, since no endpoint passed its 1 ps floor | side inputs followed three cells back |
| B | 9c4ce71: side inputs three cells back | 28.9% | the same guard passes; setup TNS at slow lost 0.050 ps, the same endpoints by 3 to 4 fs | verify protects the paths of endpoints that lose any slack behind a worse summary figure; protected cones followed further back |
| C | 175fc3e: protected cones twelve cells back | 28.9%, then 13.4% in round 2 | round 2 protected the 196 nets of the 14 paths, and twelve cells back took 6,106 nets into the keep-out, the hot region among them; stopped before its verify ended | cones of protected nets eight cells back (4,507 nets, 28.5%) |
| D | 44e719a | 28.9%, then 28.5% | final (above) | |

Before these, two runs showed why clock nets must keep their parasitics. With clock nets paying through their paths, the judged list of run 4 (below) added 10.7 fF to 200 of 953 clock nets, and the reference register of every port delay moved in every mode and corner, which verify now catches. Keeping every wire out of the whole reach of every clock and decisive wire, vias exempt, planned only 12.3%, because the stacks' joining pieces are wires and the whole reach covered most of the hot region. Withdrawing after the fact cost as much: taking the 357 additions next to the 198 changed clock nets out of run 4's list left an engine cut of 13.5%.

## Earlier judged run (run 4)

### Result

The judged run used the engine of commit d1d2e9e and the flow of commit e67a8f4 with `-rounds 1`. Its one list failed verify by 0.12 ps of setup slack at the fast corner, the withdrawal took nothing out, so the list was judged for the record and not made final.

| Bar | Figure | Start | Augmented | Verdict |
|---|---|---|---|---|
| 1 | worst VDD plus VSS, func, judged (engine) | 4.155 mV (4.155) | 3.007 mV (3.008) | met, 27.63% cut |
| 1 | worst VDD plus VSS, loopback, judged (engine) | 4.074 mV (4.074) | 2.968 mV (2.969) | met, 27.15% cut |
| 2 | worst element against its limit, fast corner, func / loopback | 0.316 / 0.323 | 0.297 / 0.295 | met, nothing over its limit in any mode or corner |
| 3 | setup WNS and TNS at slow, func (verify) | -1.119538 ns, -17.448524 ns | -1.119510 ns, -17.447492 ns | met |
| 3 | setup WNS and TNS at slow, loopback (verify) | -0.748013 ns, -16.328986 ns | -0.747953 ns, -16.327983 ns | met |
| 3 | worst hold slack at slow and at fast (signoff) | 0.109882 and 0.016671 ns | equal | met |
| 3 | worst setup slack at fast, both modes (signoff) | 2.034953 ns | 2.034832 ns | MISSED, 0.12 ps worse |
| 3 | slew and capacitance violations at slow and fast (signoff) | 29 and 36 pins at slow, 1 capacitance pin at fast | equal | met |
| 3 | routing, DRC (862 KLayout rules) and LVS | pass, pass, pass | pass, pass, pass | met |
| 4 | frozen with VDD and VSS excepted | | pass, 14 of 14 items | met |
| 4 | supply shapes missing or unexplained against the start plus the list | | 0 of 17,289 (VDD) and 18,056 (VSS) | met |

    worst_drop: PASS: worst sum 3.007 mV against 4.155 mV at the start, a cut of 27.63% (bar 27%)
    worst_drop: PASS: worst sum 2.968 mV against 4.074 mV at the start, a cut of 27.15% (bar 27%)
    em_check: PASS: no element over its limit but those listed, worst VDD/Metal1/51463 at 0.297 of its limit
    supply_diff: PASS: the shapes of VDD and VSS are exactly the start's plus the change list's

The engine agrees with the judge. For the worst 1% of cells it was within 0.03% on the start and 0.06% on the augmented block, and for the SRAMs within 0.15% and 0.18%, in both modes and on both nets.

### Current density, every row accounted for

The four augmented runs of round 1 (`build/augment/round1/MODE_CORNER`) were judged again by the check that accounts for every row of signoff's current files, as the start's runs were (see the start record). It ran by hand with the kit's technology, cell and two SRAM LEFs, four runs side by side. With the check of commit ab8e0fa it failed in every mode and corner on 293 via rows:

    em_check: unaccounted: .../round1/func_fast/ir/VDD.current.csv line 168932: two vias with the fewest cuts (2) can take it, pdnaug_TopVia1_1x2 at (529.000 94.620) and via5_6_2200_2000_1_2_840_840 at (529.000 95.460)
    em_check: FAIL: 293 rows lie neither on the grid nor in a pin

Each of the 293 rows can be taken by either of two TopVia1 arrays of two cuts, in 196 pairs. In 192 pairs a via stack's array stands 0.84 um from a stock array and is joined to it by a Metal5 piece, and in 4 two of the tool's arrays stand 1.68 um apart. Both arrays of a pair lie on one Metal5 and one TopMetal1 shape, within TopMetal1's snapping of 5 um, so the solver's nodes cannot tell which array carries a row. The check now charges such a row to each of the vias that can take it, which no split between them can undercut, and with that rule (commit ac103df) every row is accounted for and the round passes in every mode and corner:

    em_check: VDD: 179998 rows, 139695 on supply metal, 15961 through 14677 of 14789 vias (111 charged to each of two or more vias), 24342 in the pins of instances (65301 pins on the net), 0 unaccounted
    em_check: VSS: 163552 rows, 127054 on supply metal, 16636 through 15229 of 15336 vias (182 charged to each of two or more vias), 19862 in the pins of instances (65289 pins on the net), 0 unaccounted
    em_check: PASS: no element over its limit but those listed, worst VDD/Metal1/51463 at 0.297 of its limit

Every other row is accounted for, and no judged element is over its limit. The pin rows fall on the same 43 masters as at the start, with one row more on sg13g2_buf_16.

| Mode | Corner | Worst element | Share of its limit | Check time |
|---|---|---|---|---|
| func | slow | VDD Metal1 rail piece | 0.233 | 110 s |
| func | fast | VDD Metal1 rail piece | 0.297 | 113 s |
| loopback | slow | VDD Metal1 rail piece | 0.231 | 108 s |
| loopback | fast | VSS Metal1 rail piece | 0.295 | 80 s |

The tied rows carry at most 0.086 mA for a pair, 0.031 of what two TopVia1 cuts may carry (func at the fast corner, from a copy of the check that listed every unaccounted row). The 2 by 2 TopVia2 arrays of the crossing upgrades, 219 of the 222, stand within 5 um of the stock cut that they upgrade, so their rows go to the stock one-cut via, which is judged with the current of both against one cut. The worst TopVia2 then reaches 0.072 of its limit at the fast corner in func, against 0.058 with the earlier check.

### Additions

The list holds 1,399 additions: 971 via stacks, 222 crossing upgrades (2 by 2 TopVia2 arrays), 190 straps in free Metal5 and Metal3 tracks, 7 TopMetal1 straps between the stock ones and 9 Metal5 straps over SRAM supply pins. The planner stopped with `no legal candidate left` after eight rounds, at an engine cut of 27.6% (func) and 27.1% (loopback) against its 33% target. 74 instances stay over the target, and 39,445 rejections near them keep their reasons in the report.

What each kind contributed was taken from the engine (`analyze_grid` at the slow corner) with the list cut down to one kind, and with one kind left out. The worst instance is the core clock's buffer clkbuf_4_0_0_core_clk in every case. Figures are for func, where the start is 4.155 mV and the whole list gives 3.008 mV.

| Kind | Additions | That kind alone | Whole list without it |
|---|---|---|---|
| via stack | 971 | 3.426 mV (17.5% cut) | 3.666 mV (0.658 mV lost) |
| crossing upgrade | 222 | 3.802 mV (8.5%) | 3.371 mV (0.363 mV lost) |
| Metal5 and Metal3 strap | 190 | 4.028 mV (3.1%) | 3.054 mV (0.046 mV lost) |
| TopMetal1 strap | 7 | 4.149 mV (0.1%) | 3.010 mV (0.002 mV lost) |
| strap over SRAM pins | 9 | 4.155 mV (none) | 3.008 mV (none) |

The stacks and the crossing upgrades do the work and reinforce each other: stacks relieve the Via1 to Via4 path under the hot spot, and the TopVia2 arrays the crossings that feed it. The straps over the SRAMs serve the SRAMs' own drop, which is far below the worst instance.

### Engine time and memory

| Step | Time | Note |
|---|---|---|
| export (DEF, SPEF at two corners, budgets of two modes at two corners) | 363 s | |
| plan, round 1 | 2,443 s, of which `plan_grid` 2,024 s | the machine also ran CI and DRC; the same step took 1,049 s in the run before |
| apply | 11 s | |
| verify | 462 s | |
| withdrawal | 507 s | |
| calibration of the augmented block | 469 s | |
| signoff power and ir on the augmented block, four side by side | 231 to 246 s | |

The engine's resident memory was 1.4 GB in the withdrawal step, which loads and solves the same block as plan. Peak memory of the plan step was not measured.

### How the runs got here

Five runs of the flow on this block decided something. Each failed in verify, and each failure changed the engine or the Tcl layer before the next.

| Run | Engine cut (func) | What verify or signoff found | Fix that followed |
|---|---|---|---|
| 1 (commit c293b8d) | 10.4% | planning stopped early: every candidate near the hot spot refused for a `critical neighbour` | timing like signoff's, clock nets budgeted (design review F4) |
| 2 (ed942ae) | 33.3%, target met | worst hold at slow 0.011 ps worse, worst setup at fast 0.05 ps worse | paths of both checks at both corners (7ca0e68) |
| 3 (8bf3a4a, 4385a42) | 32.1% | one more capacitance violation at slow, worst setup at fast 0.055 ps worse | reference clock nets on port paths, nets at a limit kept clear (d1d2e9e) |
| 4 (d1d2e9e) | 27.6% | worst setup at fast 0.12 ps worse | judged with `-rounds 1` (this record) |

Run 1 planned only 10.4%. A breakdown of the worst register's drop over the grid (`drop_breakdown`) gave the stock Via1 to Via4 stacks 57%, the Metal1 rail 24%, TopVia1 and TopVia2 7% each and TopMetal1 4%, so the cut had to come from stacks and straps beside the hot spot, next to the core clock's root buffers. Every candidate there was refused. The export's timing read hold at the ports 0.3 to 0.5 ns worse than signoff, because it read the SDC without the built clock tree, which put 2,312 nets below the guard. Clock nets had no budget at all. With timing read as signoff reads it, the export's summary equals signoff's in every mode and corner (setup -1.119538 ns and TNS -17.45 ns at slow, hold +0.016671 ns at fast, 29 slew and 36 capacitance violations), and only 57 nets are below the guard for hold.

Run 2 met the engine's target, but verify found two figures worse by hundredths of a picosecond on paths that the path table did not list: hold at the slow corner and setup at the fast corner. A third try with those paths listed gave the same list, and a timing report of both blocks showed why. No net of the worst hold path had changed, but the receive clock mux's output slew had, through its other input:

    0.037222    0.184230    0.447711    0.861252 ^ u_rx_clk_mux/X (sg13g2_mux2_2)     start
    0.037222    0.184257    0.447711    0.861252 ^ u_rx_clk_mux/X (sg13g2_mux2_2)     augmented

The timer keeps the worst slew over a cell's inputs, so the side inputs of every cell on a decisive path are now kept clear too. Round 2 of that run also showed `protect_nets` refusing port nets, whose bus bits carry no escapes in the DEF.

Run 3 added one capacitance violation on an SRAM output already over its limit, which gained 0.04 to 0.74 fF, and moved the worst setup slack at the fast corner on a port path (csr_addr[1] to csr_rdata[20]). That path is timed from the clock arrival of the register that its input delay refers to, and those clock nets were not on the path's list.

Run 4 kept every figure but one. The worst setup slack at the fast corner, still on the same port path, moved from 2.034953 to 2.034832 ns:

    verify: FAIL func fast setup at csr_rdata[20]$_DFF_PN0_/D: 2.034953 before, 2.034832 after

The port net core_clk runs 1.1 mm on Metal3 and gained 0.077 fF, which slowed the reference register's clock. The nearest additions were Metal5 straps 4.4 um away, two layers up, just outside the keep-out of ten Metal3 tracks (4.2 um). A measurement on the start with one 100 um VSS strap placed beside that wire, extracted as verify extracts, gave these changes of its capacitance:

| Strap | Lateral distance | core_clk |
|---|---|---|
| Metal5 | 3.0 um | no change |
| Metal5 | 4.4 um | +0.010 fF |
| Metal5 | 6.0, 9.0 and 14.0 um | no change |
| Metal4 | 4.4 um | +0.071 fF |
| Metal4 | 9.0 um | no change |

The extractor therefore reaches beyond ten tracks on the layers above a wire, though not to 6 um. Fifteen tracks would cover every coupling seen here, at a price in drop:

A plan of the same block with `-reach_tracks 15` (the engine of commit d1d2e9e, run by hand into a folder of its own, not applied or judged) stopped with `no legal candidate left` at an engine cut of 20.2% (func) and 21.3% (loopback) with 1,119 additions, against 27.6% and 27.1% with ten tracks. The wider keep-out covers the core clock's trunk near the hot spot, so on this block it trades bar 1 for bar 3. Keeping the reach at ten tracks and cutting each strap short of the decisive nets that it would come near, rather than refusing it whole, is the fix to try next.

### Not checked

- The typical corner that signoff also times is printed by the flow and not counted, since bar 3 names the slow and fast corners.
- A port delay's reference register is chosen at the mean clock arrival of the built tree. If additions moved that mean enough to choose another register, every port path would move. The flow does not guard against it, and it did not happen in these runs.
- The kit's DRC deck does not check density on this block. Density rests on the engine's check against the technology LEF.
