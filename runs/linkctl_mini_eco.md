# Smallest link controller, ECO after a netlist drop

The ECO flow ran on `linkctl_mini` with the parity-register patch `tests/cases/eco/linkctl_mini.patch` (23 XOR gates and a flip-flop over the outputs of the 24 flip-flops nearest to (125, 400) um, where the old list has Metal4 and Metal5 straps and via stacks). The command was

    make eco BLOCK=linkctl_mini BUILD=build AUGMENT_ROUNDS=1 AUGMENT_DECKS= AUGMENT_CORES=4 \
      ECO_ROUTE_PASSES=8 ECO_NETLIST=tests/tcl/eco_netlist_standin.tcl

at commit a167e08, on a machine shared with other runs, after `make linkctl-mini` (10 minutes on 4 cores) had built the start into an empty build folder. `flows/eco_netlist.tcl` is not on this branch, so the patch was applied by the stand-in `tests/tcl/eco_netlist_standin.tcl`, which keeps its interface. The augmentation runs used one round and no DRC or LVS deck, as CI does. Note that four signoff power runs side by side take two cores each whatever `AUGMENT_CORES` says, so those minutes used eight.

## Old list

`make augment BLOCK=linkctl_mini` made the old list from the frozen start with the current engine: 1,849 additions, judged cuts of 31.44% (func) and 32.51% (loopback), verify passed in round 1. The ECO keeps it as `build/eco_mini/old/changes.def`:

    4c176108377bfd7c973fb38a85b52c40eabb2d47bfa1087ff5ee95fd53de7629  changes.def

## Stages

| Stage | Time (s) | Result |
|---|---|---|
| remove | 1 | 1,849 additions out, DEF equal to export's but for unused generated vias |
| netlist | 0 | 24 cells added, 50 nets changed |
| place | 2 | 11,182 fillers out, 24 cells legalized, largest move 28.6 um |
| repair | 6 | no setup violation, 1 hold violation (eco_parity_q/D, -0.046 ns), 2 hold buffers, 4 nets changed |
| route | 450 | 52 nets routed in 8 passes, 63 router violations: 15 of the change, 48 in untouched wiring |
| fill | 2 | fillers back |
| dump | 5 | 6_final.odb, .def, .v, .sdc, .gds |

    eco: wires: wire_check: PASS: 10704 unchanged nets (10696 routed) keep their connections and wires exactly

The check of the stage outputs (`scripts/eco_outputs.tcl`, added after this run and run by hand on its folder) found every new cell placed, every changed net routed and the filler cells back:

    eco_outputs: 26 of 26 new cells placed
    eco_outputs: 11158 filler cells
    eco_outputs: 52 of 52 changed nets routed or with a single pin
    eco_outputs: PASS: every stage's results are present and agree

## Router violations

The router finds 48 violations on the stock block itself when it reads it in a fresh session: 40 Metal1 spacing between clock nets (`delaynet_*_tx_clk`, `clknet_*`) and VDD inside delay buffers, and 8 Metal2 spacing between unchanged nets. A control run on the unedited `6_final.odb` that rerouted one net (`_00100_`) for two passes gave exactly these 48, at the same places. The stock flow's own route reported none, and signoff's DRC deck passed on this block's start in its augmentation record. They cannot be repaired without ripping up nets that the ECO must keep, so a single router run keeps working on them up to the stock flow's 64 passes: one attempt was stopped in its ninth pass after 14 minutes with the count at 63, its stubborn-tile passes taking about 6 minutes each. The route stage therefore runs in sessions of eight passes and stops once no violation is the change's, or when a session leaves the change's count where it was. `ECO_ROUTE_PASSES=8` gave the one session that this run had time for.

The 15 violations of the change are Metal2 shorts and spacing between new nets and unchanged ones at the pins of new cells, for example

    Short Metal2 236.06 380.80  net:net3174 net:eco_parity_n20
    Short Metal2 317.66 297.43  net:clknet_0_u_linkctl.rx_domain_clk net:eco_parity_n13

and six shorts between two unchanged nets next to a new cell (near 172 to 190, 410 um). The new cells are legalized without regard to the wires over them, so a pin can sit under a kept Metal2 wire that the router may not move. This is not fixed.

## Wires of unchanged nets

The first complete run failed the wire check on all 36 clock nets, which carry the tree's non-default rule:

    eco: wires: wire_check: FAIL: 36 of 10704 unchanged nets differ

The router writes back every net that it read with a non-default rule with its taper moved from the pin paths to the patches, which widens those paths, although it moves nothing. The route stage now records those nets before routing, checks after routing that their geometry is the same, and writes their own encoding back. The rerun above passed.

## Plan from the ECO's start

`make augment` then ran from the dumped block with the old list released:

    augment: round 1: offered 1801 of 1849 additions of .../eco_mini/old/changes.def, 48 given back for the block's wires
    plan_grid: 1787 of 1801 earlier additions kept
    augment: round 1: gave back 62 additions of .../eco_mini/old/changes.def in all

| Reason in `given_back.tsv` | Additions |
|---|---|
| conflict with a wire of net N on Metal2 | 25 |
| conflict with a wire of net N on Metal4 | 13 |
| conflict with a wire of net N on Metal3 | 3 |
| spacing to a wire of net N on Metal2 | 6 |
| spacing to a wire of net N on Metal3 | 1 |
| keep-out (the reach of a clock net of a decisive path) | 14 |

Every net named in a conflict or spacing reason is one of the changed nets. The given-back additions are 44 via stacks, 17 signal-layer straps and 1 top strap. The final list has 1,823 additions, 1,787 of them old ones under their old numbers.

| Figure | Old list on the stock start | New list on the ECO's start |
|---|---|---|
| worst VDD plus VSS, func, start to augmented | 3.547 to 2.432 mV, 31.44% | 3.557 to 2.432 mV, 31.63% |
| worst VDD plus VSS, loopback | 3.602 to 2.431 mV, 32.51% | 3.603 to 2.432 mV, 32.50% |
| worst element against its limit, fast | | 0.235 (func), 0.232 (loopback) |
| setup and hold slack, slow and fast, both modes | | equal to the ECO's start (setup 0.503280 and 2.276513 ns, hold 0.247298 and 0.046747 ns) |
| frozen, supply shapes | pass | pass |
| plan step | | 11.8 s in `plan_grid`, whole run 313 s |

    eco: PASS: 48 old additions given back for a conflict or spacing with a new wire

## Cross-check with the old list in place

`make eco ... ECO_CROSSCHECK=1` then routed the same change once more on the augmented block, with the 1,849 old additions still in place (the same 8 passes), and compared each of the 52 routed nets with its route on the bare block:

    eco: route with the old list: 69 violations, 19 of the change, 50 in untouched wiring
    eco: crosscheck: 44 nets same
    eco: crosscheck: 8 nets violation

No net failed and none took a detour of more than 10% and 2 um. Eight nets end in a violation there (`eco_parity_n7`, `n8`, `n13`, `n14`, `n20` and three `r1_frame` outputs), against 15 violations of the change on the bare block, so the old additions did not add failures that this comparison can see. The table `crosscheck.tsv` names 47 additions with metal within spacing of a net's wires on the bare block. 42 of them stand in `given_back.tsv`. The other 5 are kept in the final list: `pdnaug_1352`, a crossing upgrade whose metal lies only on TopMetal1 and TopMetal2, is a misnaming by the cross-check, which names an addition by the box that holds a shape's centre, and the four via stacks `pdnaug_209`, `pdnaug_406`, `pdnaug_696` and `pdnaug_1754` were not examined.

## Not done or not checked

- The route of the change ends with 15 violations of the change after 8 passes. The full 64 passes were not run to the end, and the pin conflicts behind them need placement that sees the kept wires.
- The repair stage times the change with placement parasitics for every net, as the stock flow does after placement. The stock flow's repair after global routing, with global-route parasitics, is not repeated.
- OpenROAD's incremental global route gave no net a guide in a fresh session (in a trial with 38 nets to route, the 18 that had guides kept the same ones after `global_route -end_incremental` and the other 20 got none), so the route stage routes the whole block globally and keeps only the changed nets' guides.
- DRC and LVS decks were not run on the ECO's start or its augmented block.
- The patch was applied by the stand-in, not by `flows/eco_netlist.tcl`.
- The cross-check names additions by box, not by the shapes of each addition, so its list is approximate (one misnaming found), and the four kept via stacks that it names were not examined.
