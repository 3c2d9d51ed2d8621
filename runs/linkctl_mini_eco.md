# Smallest link controller, ECO after a netlist drop

The ECO flow ran on `linkctl_mini` with the parity-register patch `tests/cases/eco/linkctl_mini.patch` (23 XOR gates and a flip-flop over the outputs of the 24 flip-flops nearest to (125, 400) um, where the old list has Metal4 and Metal5 straps and via stacks). The command was

    make eco BLOCK=linkctl_mini BUILD=build AUGMENT_ROUNDS=1 AUGMENT_DECKS= AUGMENT_CORES=4 \
      ECO_ROUTE_PASSES=8 ECO_CROSSCHECK=1 ECO_NETLIST=tests/tcl/eco_netlist_standin.tcl

at commit 4b35d6f (run 2), on a machine shared with other runs, after `make linkctl-mini` (10 minutes on 4 cores) had built the start into an empty build folder. `flows/eco_netlist.tcl` is not on this branch, so the patch was applied by the stand-in `tests/tcl/eco_netlist_standin.tcl`, which keeps its interface. The augmentation runs used one round and no DRC or LVS deck, as CI does. Four signoff power runs side by side take two cores each whatever `AUGMENT_CORES` says, so those minutes used eight. Run 1, at commit a167e08, differs only in the place stage and is given below where it differs.

## Old list

`make augment BLOCK=linkctl_mini` made the old list from the frozen start with the current engine: 1,849 additions, judged cuts of 31.44% (func) and 32.51% (loopback), verify passed in round 1. The ECO keeps it as `build/eco_mini/old/changes.def`:

    4c176108377bfd7c973fb38a85b52c40eabb2d47bfa1087ff5ee95fd53de7629  changes.def

## Stages

| Stage | Time (s) | Result |
|---|---|---|
| remove | 1 | 1,849 additions out, DEF equal to export's but for unused generated vias |
| netlist | 0 | 24 cells added, 50 nets changed |
| place | 5 | 11,182 fillers out, 24 cells legalized; 9, 6, 3 and then 0 cells with a signal pin under a kept wire |
| repair | 4 | no setup violation, 1 hold violation (eco_parity_q/D, -0.046 ns), 2 hold buffers, 4 nets changed |
| route | 335 | 52 nets routed in 8 passes, 51 router violations: 3 of the change, 48 in untouched wiring |
| fill | 1 | fillers back |
| dump | 4 | 6_final.odb, .def, .v, .sdc, .gds |

    eco: wires: wire_check: PASS: 10704 unchanged nets (10696 routed) keep their connections and wires exactly
    eco_outputs: 26 of 26 new cells placed
    eco_outputs: 11158 filler cells
    eco_outputs: 52 of 52 changed nets routed or with a single pin
    eco_outputs: PASS: every stage's results are present and agree

## Router violations

The router finds 48 violations on the stock block itself when it reads it in a fresh session: 40 Metal1 spacing between clock nets (`delaynet_*_tx_clk`, `clknet_*`) and VDD inside delay buffers, and 8 Metal2 spacing between unchanged nets. A control run on the unedited `6_final.odb` that rerouted one net (`_00100_`) for two passes gave exactly these 48, at the same places. The stock flow's own route reported none, and signoff's DRC deck passed on this block's start in its augmentation record. They cannot be repaired without ripping up nets that the ECO must keep, so a single router run keeps working on them up to the stock flow's 64 passes: one attempt was stopped in its ninth pass after 14 minutes with the count at 63, its stubborn-tile passes taking about 6 minutes each. The route stage therefore runs in sessions of eight passes and stops once no violation is the change's, or when a session leaves the change's count where it was. `ECO_ROUTE_PASSES=8` gave the one session that this run had time for.

In run 1 the new cells were legalized without regard to the wires over them, and 15 violations of the change were left, every one at a new cell's pin under a kept Metal2 wire, for example

    Short Metal2 317.66 297.43  net:clknet_0_u_linkctl.rx_domain_clk net:eco_parity_n13

The place stage now gives a cell that lands with a signal pin under a kept Metal1 or Metal2 wire a blockage there and legalizes it again. In run 2 the three violations left are at the hold buffer `hold4161` that the repair stage added and legalized without that rule:

    Short Metal2 236.06 380.38  net:net3174 net:eco_parity_n20

## Wires of unchanged nets

The first complete run failed the wire check on all 36 clock nets, which carry the tree's non-default rule:

    eco: wires: wire_check: FAIL: 36 of 10704 unchanged nets differ

The router writes back every net that it read with a non-default rule with its taper moved from the pin paths to the patches, which widens those paths, although it moves nothing. The route stage now records those nets before routing, checks after routing that their geometry is the same, and writes their own encoding back. Runs 1 and 2 passed.

## Plan from the ECO's start

`make augment` then ran from the dumped block with the old list released:

    augment: round 1: offered 1810 of 1849 additions of .../eco_mini/old/changes.def, 39 given back for the block's wires
    plan_grid: 1804 of 1810 earlier additions kept
    augment: round 1: gave back 45 additions of .../eco_mini/old/changes.def in all

| Reason in `given_back.tsv` | Run 2 | Run 1 |
|---|---|---|
| conflict with a wire of net N on Metal2 | 23 | 25 |
| conflict with a wire of net N on Metal4 | 6 | 13 |
| conflict with a wire of net N on Metal3 | 5 | 3 |
| spacing to a wire of net N on Metal2 | 3 | 6 |
| spacing to a wire of net N on Metal3 or Metal4 | 2 | 1 |
| keep-out (the reach of a clock net of a decisive path) | 6 | 14 |
| in all | 45 | 62 |

In both runs every net named in a conflict or spacing reason is one of the changed nets (19 nets in run 2). In run 2 the given-back additions are 29 via stacks, 15 signal-layer straps and 1 top strap, and the final list has 1,833 additions, 1,804 of them old ones under their old numbers.

| Figure | Old list on the stock start | New list on the ECO's start (run 2) |
|---|---|---|
| worst VDD plus VSS, func, start to augmented | 3.547 to 2.432 mV, 31.44% | 3.560 to 2.437 mV, 31.54% |
| worst VDD plus VSS, loopback | 3.602 to 2.431 mV, 32.51% | 3.603 to 2.438 mV, 32.33% |
| worst element against its limit, fast | | 0.235 (func), 0.232 (loopback) |
| setup and hold slack, slow and fast, both modes | | equal to the ECO's start (setup 0.503269 and 2.276513 ns, hold 0.247536 and 0.046815 ns in func) |
| frozen, supply shapes | pass | pass |
| plan step | | 10.9 s in `plan_grid`, whole augmentation run 264 s |

    eco: PASS: 39 old additions given back for a conflict or spacing with a new wire

## Cross-check with the old list in place

With `ECO_CROSSCHECK=1` the same change was routed once more on the augmented block, with the 1,849 old additions still in place (the same 8 passes), and each of the 52 routed nets was compared with its route on the bare block:

    eco: route with the old list: 53 violations, 3 of the change, 50 in untouched wiring
    eco: crosscheck: 51 nets same
    eco: crosscheck: 1 nets violation

No net failed and none took a detour of more than 10% and 2 um. `eco_parity_n20` ends in a violation there, as it does on the bare block. The table `crosscheck.tsv` names 37 additions with metal within spacing of a net's wires on the bare block, and 33 of them stand in `given_back.tsv`. Of the 4 kept, `pdnaug_1352` is a crossing upgrade whose metal lies only on TopMetal1 and TopMetal2, so the cross-check misnamed it (it names an addition by the box that holds a shape's centre), and the via stacks `pdnaug_209`, `pdnaug_696` and `pdnaug_1754` were not examined. In run 1 the figures were 8 nets in violation and 42 of 47 named additions given back.

## Not done or not checked

- The route of the change ends with 3 violations of the change after 8 passes, at a hold buffer that the repair stage legalizes without the rule that keeps pins from under kept wires. The full 64 passes were not run.
- The repair stage times the change with placement parasitics for every net, as the stock flow does after placement. The stock flow's repair after global routing, with global-route parasitics, is not repeated.
- OpenROAD's incremental global route gave no net a guide in a fresh session (in a trial with 38 nets to route, the 18 that had guides kept the same ones after `global_route -end_incremental` and the other 20 got none), so the route stage routes the whole block globally and keeps only the changed nets' guides.
- DRC and LVS decks were not run on the ECO's start or its augmented block.
- The patch was applied by the stand-in, not by `flows/eco_netlist.tcl`.
- The cross-check names additions by box, not by the shapes of each addition, so its list is approximate (one misnaming found), and the three kept via stacks that it names were not examined.
