# Link controller after its third revision's netlist drop: the ECO at full size

`make eco BLOCK=linkctl_r3` ran on the full link controller with the third revision's patch (runs/linkctl_r3_patch.md), in the main checkout. It made the old list from the frozen start, applied the patch to the bare block, placed, repaired and routed the change, and planned again from the ECO's start with the old list released. The run that gave the figures below used the engine and flow of commit 5ec429c and the bench of commit c10bd03. The route with the old list in place was run by hand beside the plan, with the target's own command (`flows/eco.tcl ... -crosscheck 1`) in a folder of its own (`build/eco_linkctl_r3_cross`), which rebuilt the ECO's stages first and gave the same routed DEF byte for byte.

Every bar is met after the drop. Round 1 passed verify and was made final, judged at 28.90% (func) and 28.91% (loopback). The ECO's start and the augmented block both pass routing, DRC and LVS in signoff.

| Bar | func | loopback |
|---|---|---|
| 1, judged worst VDD plus VSS at slow | 4.159 to 2.957 mV, cut 28.90%: met | 4.078 to 2.899 mV, cut 28.91%: met |
| 2, worst element against its limit, start and augmented (slow, fast) | 0.249 to 0.210, 0.317 to 0.266 | 0.252 to 0.207, 0.323 to 0.263 |
| 3, timing against the ECO's unedited rerun | equal in every figure below | equal in every figure below |
| 4, frozen with VDD and VSS excepted, supply shapes | pass, exactly the ECO start's plus the new list | |
| routing, DRC, LVS | pass on the ECO's start (signoff's record) and on the augmented block (its judge) | |

At the start the worst instance is the core clock's root buffer `clkbuf_4_0_0_core_clk` in both modes (4.159 mV in func: VDD 2.064, VSS 2.095). After the plan it is `u_rx_status_mailbox.dst_data[140]` in func (2.957 mV: VDD 1.581, VSS 1.376) and still the root buffer in loopback (2.899 mV: VDD 1.505, VSS 1.394). Before the drop the old list had taken the stock start from 4.155 to 2.954 mV (28.90%).

Verify's timing of the ECO's start and of the augmented block (equal to the last digit):

| Mode, corner | Setup WNS (ns) | Setup TNS (ns) | Worst hold (ns) | Hold TNS | Slew, cap violations |
|---|---|---|---|---|---|
| func, slow | -1.260473 | -18.119966 | 0.126716 | 0 | 29, 36 |
| func, fast | 0 (worst +2.018142) | 0 | 0.022954 | 0 | 0, 1 |
| loopback, slow | -0.741537 | -16.859493 | 0.126716 | 0 | 29, 36 |
| loopback, fast | 0 (worst +2.018142) | 0 | 0.022954 | 0 | 0, 1 |

Signoff's record of the ECO's start and its judge of the augmented block give the same setup and hold slack at every corner in both modes. The ECO's start is 0.141 ns worse than the stock start at slow in func (-1.120 ns), on the receiver's frame check (`u_rx.r2_good`), which is not a path of the change, and 44 endpoints miss in func against 40. None of that path's nets is a changed one, but in the slow extraction of the ECO's start several of them carry more capacitance than at the stock start, up to 6.7 fF more on `_10688_` and 6.2 fF on the receive clock net `clknet_1_0_2_rx_domain_clk_regs`, from new wires routed beside them (compared by hand on the two exports' SPEF). The tool keeps that start's timing, as it must.

## Old list

`make augment BLOCK=linkctl_r3` made the old list from the frozen start (`build/augment_linkctl_r3_old`) with the current engine, in 2,184 s. As in the second revision's ECO, round 1 failed verify, round 2 protected 196 nets and was made final at 28.90% (func) and 28.89% (loopback), with worst element 0.266 of its limit and DRC, LVS, frozen and supply shapes passing. Its 1,523 additions are those of the second revision's old list line for line; only the header differs, which records the hash of the path table, now sorted (README known issue 24):

    eco: old list .../augment_linkctl_r3_old/final/changes.def, sha256 2bd4e36c9565e53fb05a3f6344b6f0d8c285cf0629af4f8c284f934b521c9d51, 1523 additions

## The change

| Stage | Time (s) | Result |
|---|---|---|
| remove | 2 | the 1,523 additions out |
| netlist | 1 | 315 cells added (224 `sg13g2_or2_1`, 70 `sg13g2_and4_1`, 7 `sg13g2_and2_1`, 14 `sg13g2_buf_2`), 224 reconnected, none removed: 763 nets changed |
| place | 15 | 32,240 fillers out; the 315 new cells legalized with every other cell locked, 97, 47, 26, 10, 7, 2, 1 and then none of them with a signal pin under a kept wire after each of eight passes |
| repair | 30 | 34 buffers added in 14 nets by the stock flow's repair, 48 nets changed; no cell of the start resized; the 34 legalized clear of kept wires (12, 3, 3, 3, 1, 0) |
| route | 730 | 797 nets routed in one session of eight passes; antenna repair found 15 violations and added 19 diodes; no violation of the change left |
| fill, dump | 8 | fillers back, `6_final.odb`, `.def`, `.v`, `.sdc`, `.gds` |

    eco: route: after 8 passes, 0 violations of the change and 190 in untouched wiring
    eco: wires: wire_check: PASS: 30812 unchanged nets (30812 routed) keep their connections and wires exactly

The 190 violations that the router counts in untouched wiring are Metal1 and Metal2 spacing and shorts between kept clock, delay and supply wires, which the router finds when it reads the whole block in a fresh session. In the second revision's ECO they were gone from the router's count after its second session. Here the first session left no violation of the change, so no second session ran. Signoff's routing, DRC (the kit's deck) and LVS checks pass on the ECO's start, so the count is the router's own view and not an error of the layout.

## What failed on the way

| Attempt | What happened | Fix |
|---|---|---|
| 1 | The route left 19 violations of the change after 24 passes, Metal2 shorts at the pins of new AND gates and repair buffers under kept wires (for example `clknet_3_5_2_rx_domain_clk_regs` against `eco_sat_bad_frames_all_0_6`). The place stage had left 7 of 315 new cells with a pin under a kept wire after its five passes, and the repair 1 of 34. | The legalizing loop runs up to 20 passes (commit 5ec429c). It then cleared every new cell in eight passes and every repair buffer in six, and the route left no violation of the change. |
| 2 | The plan's first step stopped: signoff's power run of the ECO's start could not build the bench, since its saturation test presets `dut.u_rx` registers and the netlist has no such scope. | The bench leaves that test out of netlist simulations (commit c10bd03, with the reason in the revision's manifest). |
| 3 | A hand run of the crosscheck with 4 cores in the ECO's own folder found its stage keys changed (the core count is part of them), started the stages again and deleted the route folder of the kept run, whose dump and plan were not touched. | It was stopped, and the crosscheck ran in a folder of its own. The route's logs above are from that folder, whose routed DEF is the same as the kept run's. |

## Plan from the ECO's start

`make augment` ran from the dumped block with the old list released, the revision's design description (`signoff/augmented_linkctl_r3.toml`) and its constraints (`blocks/linkctl_r3/linkctl_r3.sdc`, whose 72 synchronizer nets are dont-touch). The list's 196 protected nets were protected again before planning:

    read_changes: .../eco_linkctl_r3/old/changes.def: 1523 additions offered for reuse, 196 nets protected, 0 protected nets no longer in the block
    plan: offered 1485 of 1523 additions of .../eco_linkctl_r3/old/changes.def, 38 given back for the block's wires
    plan_grid: 1438 of 1485 earlier additions kept
    plan: gave back 85 additions of .../eco_linkctl_r3/old/changes.def in all

| Reason in `given_back.tsv` | Additions |
|---|---|
| conflict with a wire of net N on Metal2, Metal3, Metal4, Metal5 | 9, 7, 10, 1 |
| spacing to a wire of net N on Metal3, Metal4, Metal5 | 1, 1, 9 |
| keep-out: critical path reach | 40 |
| coupling budget: slack below the guard, a clock net, a dont-touch net | 3, 2, 2 |
| in all | 85 (65 via stacks, 19 signal straps, 1 top strap) |

Every one of the 31 nets named in a conflict or spacing reason is a changed net or one that the repair changed. Two old signal straps were given back for the dont-touch synchronizer nets `net15643` and `net15644`, so the revision's dont-touch constraint is exercised on the full block. The 40 given back for reach stand beside nets of decisive paths in the ECO's timing, such as `core_rst_n` and `net13167` at the right of the die.

The plan kept 1,438 old additions under their old numbers and added 25 new ones (11 side stacks, 7 further side stacks, 2 second top cuts, 2 vertical straps, 2 strap pieces and 1 signal strap), 1,463 in all: 902 via stacks, 402 crossing upgrades, 137 signal straps, 13 top straps and 9 macro straps. It stopped with no legal candidate left at 28.9% in both modes by its own figures, within 0.01 mV of the judge.

| Plan on the ECO's start | Wall time | Peak memory | Additions | Engine's cut (func, loopback) |
|---|---|---|---|---|
| the old list's kept additions alone (`-target_pct 99`, so that nothing is added) | 6 s of planning | | 1,438 | 28.9%, 28.9% (2.957, 2.899 mV) |
| with the old list released (the flow's round 1) | 37 s | 1.92 GB | 1,463 | 28.9%, 28.9% (2.957, 2.899 mV) |
| from scratch, the same command without `-release` | 65 s | 1.81 GB | 1,601 | 28.9%, 28.9% (2.956, 2.898 mV) |

The three were run by hand on the flow's own inputs, the last two timed with `/usr/bin/time -v`. The released plan wrote the same list as the flow's round 1, byte for byte. The replay alone already gives the final plan's worst figures, and the 25 new additions relieve other instances over the target. The plan from scratch reaches the same cut with 138 more additions and takes 1.8 times as long.

## Where the change meets the old list

All 38 additions given back for a new wire lie at x = 800 um or more, around the counters and their AND trees. None lies within 100 um of the core clock's buffers at the lower left, and 6 of all 85 given back lie within 200 um of them. The old list is densest at x = 400 to 800 um (546 of its 1,523 additions), and the change crosses none of them there. So this drop shows the give-back and the replan on the full block, but not at the old list's most crowded place, which the second revision's drop crosses (112 given back there) and where it misses bar 1 for its own failing paths (runs/linkctl_r2_eco.md).

## Cross-check with the old list in place

The same change routed once with the old list in place (`build/eco_linkctl_r3_cross/crosscheck`, route 1,118 s, one session of eight passes, no violation of the change) was compared with the route on the bare block, net by net:

    eco: crosscheck: 10837 shapes of 1523 old additions
    eco: crosscheck: 775 nets same
    eco: crosscheck: 22 nets detour

No net failed or ended in a violation. 22 of the 797 nets detoured by more than 10% and 2 um (for example `eco_sat_accepted_frames_28`, 224.2 um on the bare block and 301.9 um with the old list). The check names two additions in their way, `pdnaug_632` and `pdnaug_723`, and both are among those given back. For the other 20 detours it names none, since it names an addition only where one of its shapes lies on the net's route on the bare block.

## Picture

`runs/linkctl_r3_eco_additions.png` (made by `tools/additions_picture.tcl` with `PDNAUG_BOXES` from the final report's tables, halved with `convert -resize 50% -colors 64`) draws the old additions kept in cyan (TopMetal1), the 85 given back in yellow-green (Metal4) and the 25 new ones in red (Metal2) over the ECO's placement.

## Not checked

- The ECO's start was judged by signoff only as the plan's unedited rerun (its record), not by a full `signoff run` of the revision.
- The repair stage times the change with placement parasitics (README known issue 23).
- The second revision's ECO, run again with the 20 legalizing passes outside its record, is summarized in the README's known issue 22 only.
