# Link controller, second revision: netlist patch

The second revision's change (idle lane words repeat the last frame, see the link controller's specification, "Second revision") was written as a netlist patch of the routed first revision and checked with the revision's targets at commit c204e31. The start was the stock flow's routed `linkctl` (`6_final.odb`, 65,289 instances and 31,262 nets), given to the targets as `LINKCTL_START`. Each target ran once from an empty `build/linkctl_r2`, one after the other, on a machine shared with place-and-route runs.

## Result

| Figure | Value | Target |
|---|---|---|
| edits in the patch | 1,436: 185 `add_cell`, 185 `add_net`, 892 `connect`, 174 `disconnect` | `linkctl-r2-patch` |
| cells added | 185 (174 `sg13g2_mux2_1`, 11 `sg13g2_buf_2`) | `linkctl-r2-netlist` |
| cells reconnected, removed | 174 lane register bits, none | `linkctl-r2-netlist` |
| nets new, reconnected | 185, 349 (534 in `changed_nets.txt`) | `linkctl-r2-netlist` |
| changed cells within 50, 100 and 200 um of `clkbuf_4_0_0_core_clk` or `clkbuf_4_1_0_core_clk` | 33, 118 and 141 of 359 (16, 64 and 76 of the 185 added) | `linkctl-r2-region` (100 um); 50 and 200 um by hand with `REGION_RADIUS` |
| changed nets whose pins span a box reaching within 100 um of those buffers | 185 of 534 | `linkctl-r2-region` at commit b3aae55 |
| proof against the resynthesized revision | equivalent at 12,269 outputs over 4,741 inputs, 4,024 registers and 12 SRAMs matched by name | `linkctl-r2-proof` |
| proof on the patch with bits 40 and 41 swapped | not equivalent; a SAT counterexample names exactly `R:u_tx.lane_data[40].D` and `[41].D` (5 min 16 s, at commit 53405f0) | `linkctl-r2-wrong-patch` |
| signoff `equiv` and `rtl` on the patched netlist | pass, 6 of 6 items each | `linkctl-r2-judge` |
| dont-touch synchronizer paths on the start | 36 over 72 nets, none changed by the patch; the first revision's constraints mark none | `linkctl-r2-dont-touch` |
| bench | 11 of 11 runs pass; on the first revision's transmitter the workload run fails on the first idle word | `linkctl-r2-bench` |
| signoff `design`, `bench` and `coverage` of the revision | pass; 100% of lines and 98.06% of branches (101 of 103), the two left being the receiver's unreachable arms of the first revision | by hand, `--only design,bench` and `--only coverage` |

    eco_netlist: applied 185 add_cell, 185 add_net, 892 connect, 174 disconnect, 0 remove_cell, 0 remove_net
    eco_region: 118 of 359 changed cells lie within 100 um of the references (64 of the 185 added cells, placed by their neighbours)
    netlist_equiv: PASS: the netlists are equivalent at 12269 outputs over 4741 inputs
    netlist_equiv: FAIL: Networks are NOT EQUIVALENT.  Time =     0.01 sec; see build/linkctl_r2/wrong/proof/abc.log
    PASS  equiv        6 of 6 items passed, 14 s
    PASS  rtl          6 of 6 items passed, 80 s
    dont_touch_check: 36 register-to-register paths over 72 dont-touch nets
    BENCH FAIL 1078000 ns: idle lane word 00000000000000000000000000000000000000000000 after 6fff200000000000000000000000000000004f173b8a

| Target | Time |
|---|---|
| `linkctl-r2-bench` (two Verilator builds, 22 runs) | 60 s |
| `linkctl-r2-proof` (patch, netlist, synthesis of the revision, proof) | 59 s |
| `linkctl-r2-wrong-patch` | 26 s at commit c204e31; 316 s from commit 53405f0, which names the differing outputs |
| `linkctl-r2-judge` | 83 s |
| `linkctl-r2-region`, `linkctl-r2-dont-touch` | 4 s, 7 s |

Signoff's `rtl` check compares the patched netlist with the revision's RTL itself and proved every one of its 4,032 registers' next states, clocks and resets and 1,856 SRAM inputs, with no point left to random runs. On the netlist of the wrong patch, `equiv` and `rtl` each failed on exactly the two swapped registers (`u_tx.lane_data[40]` and `[41]`, run by hand with `-D eco=` on that netlist).

The same configuration judged the patched netlist further, run by hand with `-D eco=build/linkctl_r2/judge` and the start linked at `build/linkctl`. `frozen` (placement, clock tree, pins, pin order and outline against the start) passed 5 of 5 items with `cells_added=185`, `cells_removed=0`, `cells_resized=0`, `cells_moved=0` and `nets_rerouted=0`. `structure`, `crossings` (with the revision's constraints) and `size` passed 6 of 6, 9 of 9 and 2 of 2.

The lane register spreads over x = 585 to 2,662 um of the core. Its bits at the left end, and the muxes that are placed beside them, lie in the region at the lower left where the tool's additions crowd around the core clock's buffers (`clkbuf_4_0_0_core_clk` at 697.7, 240.0 um).

## Timing on estimated wires

`blocks/linkctl_r2/flow/estimate_timing.tcl` puts each added cell at the median place of its neighbours and times the start and the patched netlist on placement-estimated parasitics at the slow corner, run by hand in each mode. This is an estimate for the ECO flow, not a judged figure.

| Mode | Lane register worst setup slack, start | Patched | Lane register worst hold slack, start | Patched |
|---|---|---|---|---|
| func | 0.873 ns | 0.652 ns | 0.408 ns | 0.453 ns |
| loopback | 0.873 ns | 0.652 ns | 0.408 ns | 0.453 ns |

The mux costs about 0.22 ns on the transmit path from the replay SRAM through the CRC, which already sets the link clock's period.

## What failed on the way

The first dont-touch check of the routed start failed:

    dont_touch_check: FAIL: dont-touch net u_config_mailbox.u_acknowledge_sync.stage has 1 flip-flop drivers and 0 flip-flop data loads

The stock flow's hold repair had put a delay cell (`sg13g2_dlygate4sd3_1`) between the two stages of every one of the 36 synchronizers, so the net named in the RTL reaches only the delay cell. The constraints now take the net at both flops, and the check follows each path through buffers and requires every net on it to be dont-touch.

The first proof compared the patched netlist with a generic synthesis of the revision (no ABC, flip-flops mapped to the kit). Eight register names did not match: where a Gray pointer's top bit equals the binary pointer's, synthesis keeps one register of the two, and the generic run kept `rd_ptr[2]` where the stock flow had kept `rd_gray[2]`. The reference is now the stock flow's own synthesis of the revision, whose names match the start's, and signoff's `rtl` check covers the step from the RTL.

Yosys's `equiv_simple` proved the unpatched start equal to its own synthesized netlist, but took 16.5 minutes, since it matched and proved 26,484 internal nets one by one. The proof now builds one miter of the two cut netlists and hands it to ABC's combinational check, which takes about 25 s.

## Not checked

- The ECO itself (placement and routing of the new cells and the changed nets) is not part of this run, so nothing here is routed, extracted, timed by signoff or judged for drop.
- Timing is only estimated, on placement parasitics with the added cells overlapping others.
- No gate-level simulation of the patched netlist was run, since both proofs decided.
- The 11 select buffers hang on `u_tx.t3_valid`, whose loads then span about 2 mm; the ECO flow's repair is left to buffer that net.
