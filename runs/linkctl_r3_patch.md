# Link controller, third revision: netlist patch

The third revision's change (the seven receive counters saturate, see the link controller's specification, "Third revision") was written as a netlist patch of the routed first revision and checked with the revision's targets at commit c09ab85. The start was the stock flow's routed `linkctl` (`6_final.odb`, 65,289 instances and 31,262 nets).

## Why a third revision

The second revision's ECO misses bar 1 because its change lies on failing paths: it puts a hold mux in front of every bit of the transmit lane register, whose endpoints already miss their clock at the start, and nets of failing paths get no coupling budget, so the tool cannot put relief near them (runs/linkctl_r2_eco.md). The third revision is a change of the same size on paths with slack, so that its ECO tests what is given back and replanned, and not the timing of the change. The second revision and its records stay as they are, and its miss stays in the known issues.

## Result

| Figure | Value | Target |
|---|---|---|
| edits in the patch | 2,149: 315 `add_cell`, 315 `add_net`, 1,295 `connect`, 224 `disconnect` | `linkctl-r3-patch` |
| cells added | 315 (224 `sg13g2_or2_1`, 70 `sg13g2_and4_1`, 7 `sg13g2_and2_1`, 14 `sg13g2_buf_2`) | `linkctl-r3-netlist` |
| cells reconnected, removed | 224 counter bits, none | `linkctl-r3-netlist` |
| changed cells, changed nets | 539, 763 | `linkctl-r3-netlist` |
| changed cells within 50, 100, 150 and 200 um of `clkbuf_4_0_0_core_clk` or `clkbuf_4_1_0_core_clk` | 0, 23, 58 and 83 of 539 (0, 13, 32 and 47 of the 315 added) | `linkctl-r3-region` (100 um); the others with `LINKCTL_R3_RADIUS` |
| changed nets whose pins span a box reaching within 50, 100, 150 and 200 um of those buffers | 1, 42, 89 and 129 of 763 | `linkctl-r3-region` |
| worst setup slack at the counters' D pins at the start, slow corner | +6.636 ns in either mode, from the path table of the tool's export of the start | by hand |
| proof against the resynthesized revision | equivalent at 12,269 outputs over 4,741 inputs | `linkctl-r3-proof` |
| proof on the patch with bits 3 and 4 of `bad_frames` swapped | not equivalent, naming exactly `R:u_rx.bad_frames[3].D` and `[4].D` | `linkctl-r3-wrong-patch` |
| signoff `equiv` and `rtl` on the patched netlist | pass, 6 of 6 items each (18 s and 94 s) | `linkctl-r3-judge` |
| dont-touch synchronizer paths | 36 over 72 nets, none changed by the patch; the check fails on the first revision's constraints | `linkctl-r3-dont-touch` |
| bench | 12 of 12 runs pass; on the first revision's receiver the saturation run fails and no other | `linkctl-r3-bench` |

    eco_netlist: applied 315 add_cell, 315 add_net, 1295 connect, 224 disconnect, 0 remove_cell, 0 remove_net
    eco_netlist: wrote build/linkctl_r3/netlist/netlist.odb, netlist.v, 763 changed nets and 539 changed cells
    eco_region: 23 of 539 changed cells lie within 100 um of the references (13 of the 315 added cells, placed by their neighbours)
    eco_region: 42 of 763 changed nets span a box that reaches within 100 um of the references
    netlist_equiv: PASS: the netlists are equivalent at 12269 outputs over 4741 inputs
    netlist_equiv: FAIL: the netlists are not equivalent: 2 outputs differ, such as R:u_rx.bad_frames[3].D, R:u_rx.bad_frames[4].D; see build/linkctl_r3/wrong/proof/abc.log
    PASS  equiv        6 of 6 items passed, 18 s
    PASS  rtl          6 of 6 items passed, 94 s
    run_bench: test=saturate,seed=10 FAIL in .102989374 s: BENCH FAIL 176961000 ns: saturate: accepted frames reads 00000bf6, expected ffffffff after 3067 events from fffffffb

The counters lie at x = 708 to 1,634 um, most of them around x = 1,150 um, to the right of the region where the first list crowds around the core clock's buffers (`clkbuf_4_0_0_core_clk` at 697.7, 240.0 um). The change reaches into that region less than the second revision's (118 of 359 changed cells within 100 um), through the low bits of `event_drops`, `overflows`, `duplicate_frames` and `nak_requests` and the AND trees and buffers placed beside them. Whether its new wires cross old additions is decided by the ECO's given-back check, not here.

## What failed on the way

The first patch named each AND gate and its output net alike, and the netlist editor refused it (`an instance is named eco_sat_accepted_frames_and_0_0, and a Verilog netlist cannot hold both`). The gates now take the net's name with `_and` added.

The region count then stopped at the second level of each AND tree (`added cell eco_sat_accepted_frames_all_1_0_and has no placed neighbour to be placed by`), since that gate's nets hold only added cells. `scripts/eco_region.tcl` now places added cells in passes, each by the cells placed before it (Tcl test `eco_region_chain`, which fails on the script before the change). On the second revision it gives the same counts as before.

## Not checked

- Timing of the patched netlist is not estimated here. The ECO's repair and signoff time it.
- No gate-level simulation of the patched netlist was run, since both proofs decided.
- The bench's `BENCH FAIL` lines print the time in picoseconds with an `ns` label, as the first revision's bench does.
