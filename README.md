# azmidi-pdn

`pdnaug` adds supply straps and vias in the free tracks of a routed block, so that the worst static drop falls with no grid segment or via over the kit's current-density limit, no change in timing, no new DRC or LVS error and no signal wire moved. It runs after detailed routing and extraction on IHP SG13G2 blocks built with OpenROAD-flow-scripts, and writes a replayable change list of DEF special wires and vias together with a report that gives every remaining hot spot and over-limit element a reason.

The tool is a C++17 engine with an embedded Tcl 8.6 shell (`engine/`) and a Tcl layer that runs inside `openroad` (`tcl/`). What it does, its inputs, formats, commands and the four bars it is judged by are in [doc/specification.rst](doc/specification.rst). The faults found in its plan, and what covers each, are in [doc/design_review.rst](doc/design_review.rst).

## Building and testing

You need the installed OpenROAD, Yosys, OpenROAD-flow-scripts (`$FLOW_HOME`) and the IHP SG13G2 kit (`$PDK_ROOT`), plus the Debian packages that `.ci/run` installs (cmake, g++, Tcl 8.6 headers, Eigen, Boost, tcllib).

| Command | What it does |
|---|---|
| `make engine` | builds `build/engine/pdnaug` |
| `make test` | the engine's unit and script tests (ctest) and the Tcl layer's tests, held to the listed misses in `tests/expected_misses.txt` |
| `make ci` | the test command of CI: `make test`, the reduced link controller through the stock flow from an empty build folder, the planted faults, and the tool end to end on the reduced block with its judging scripts and signoff checks |
| `make model` | the Murphi models of the link protocol (outside CI) |
| `make linkctl` | the full-size link controller through the stock flow into `build/linkctl/` (outside CI) |
| `make augment BLOCK=linkctl` | the tool end to end on the full-size block, with its judging (outside CI) |

`build/` may be a link to a folder elsewhere. Each flow stage keeps its database there, and a stage is redone only when the hash of its inputs changes.

## Using the tool

A run has four steps, each a script:

1. `tcl/export.tcl` (openroad) writes the block DEF before any extraction, SPEF at the slow and fast corners, and the net and path budget tables, and checks the power tables of each mode and corner.
2. `tcl/plan.tcl` (pdnaug) reads the LEFs, DEF, power, budgets, the coupling table `kit/sg13g2_coupling.tsv` and the kit rules `kit/sg13g2_rules.tcl`, calibrates against the judge's start voltages, plans, and writes `changes.def` and the report.
3. `tcl/apply.tcl` (openroad) replays the change list into the database and writes the augmented database, DEF and GDS. `tcl/remove.tcl` takes the additions out again.
4. `tcl/verify.tcl` (openroad) times the augmented block against the unedited rerun, and the flow (`flows/augment.tcl`) judges the drop and current density with signoff in fresh processes.

The judging scripts are `scripts/worst_drop.tcl`, `scripts/em_check.tcl` and `scripts/supply_diff.tcl`.

## Test blocks

| Block | Function | Size | Status |
|---|---|---|---|
| `linkctl` | link controller: framing, CRC-32, sequence numbers, ACK/NAK, replay with timer, credits, loopback mode ([doc/linkctl.rst](doc/linkctl.rst), [doc/link_protocol.rst](doc/link_protocol.rst)) | 33,424 cells, twelve SRAMs (0.715 mm2), die 1.757 mm2 | frozen; routed; start figures open |
| `linkctl_lite` | reduced configuration of `linkctl` for CI | 12,899 cells, two SRAMs, die 0.426 mm2 | routed clean in CI, tool end to end in CI |
| `aead` | AES-128-GCM engine | about 24,000 cells | not built |

## Status

Figures come from runs at commit ccf415f (reduced block, run of CI's flow from an empty build folder) and the full block's start at the same commit unless a row names another. The run records in `runs/` give the reports behind them.

| Item | Reduced block (`linkctl_lite`) | Full block (`linkctl`) |
|---|---|---|
| Stock flow, routed | met: no router or antenna violation, setup +0.63 ns and hold +0.14 ns at slow ([runs/linkctl_flow.md](runs/linkctl_flow.md)) | met: no router or antenna violation, setup -0.078 ns at 22 ns in the flow's own timing (run 6) |
| Start judged by signoff (drop per mode, current density, timing, DRC, LVS) | met ([runs/linkctl_lite_augment.md](runs/linkctl_lite_augment.md)) | partly: drop per mode (worst sum 4.155 mV func, 4.074 mV loopback), current density (worst 0.323 of its limit) and timing (setup WNS -1.12 ns at slow) recorded in [runs/linkctl_start.md](runs/linkctl_start.md); TNS, DRC and LVS not yet |
| Bar 1, judged drop cut of 25% per mode | missed: judged cut 21.3% (func, 4.717 to 3.714 mV) and 21.6% (loopback) | open: the tool has not run on the full block |
| Bar 2, no element over its current-density limit | met: worst element at 0.278 of its limit at the fast corner (0.308 at the start) | open |
| Bar 3, timing no worse, no new DRC or LVS error | missed: routing, DRC, LVS, slack and electrical pass on both blocks, but setup slack at slow is 0.21 ps worse (0.495332 to 0.495119 ns) and hold 0.02 ps worse | open |
| Bar 4, no signal wire moved, supply shapes exactly start plus list | met: frozen passes with VDD and VSS excepted, and the supply shapes are exactly the start's plus the list | open |
| Engine against the judge, worst 1% of cells and of macros within 5% | met: within 0.03% (cells) and 0.20% (macros), start and augmented | open |
| Engine tests and Tcl layer tests | 50 of 50 pass (`make test`) | |
| Planted faults caught by CI | 6 of 6 active faults (`tests/faults/faults.tsv`) | |
| Protocol models (`make model`) | pass: 3 runs and 11 variants that must fail | |
| CI time | about 50 minutes (17 for the reduced block's flow, 28 for the tool's run with signoff, DRC and LVS, 3 for the planted faults) against the 20 minutes aimed at | |

## Known issues

Each item below is unmet, failing or not built, with its reason.

1. **Full-size run of the tool.** `make augment BLOCK=linkctl` ran the start's signoff, the export and a first plan on the routed full block (engine cut 10.4% and 10.6% against its 33% target, `no legal candidate left`, 654 s). Verify found timing worse and the run had not finished its later rounds, so none of the four bars is judged on `linkctl` yet. The start lacks TNS, DRC and LVS figures.
2. **Bar 3 on the reduced block.** Every signoff check passes on the augmented block, but its worst setup slack is 0.21 ps worse than the unedited rerun's and its worst hold slack 0.02 ps worse (an earlier run: 0.026 ps). No list kept timing in verify, so none was made final. Extraction couples an addition to wires up to ten tracks aside and five layers apart, while the engine's neighbour model stops at three pitches and at the wires that an addition crosses. The planned fix keeps every addition outside the extractor's reach of each net on the worst setup and hold paths, clock paths included (design review F3). Not built.
3. **Bar 1.** On the reduced block the judged cut is 21.3% (func) and 21.6% (loopback), and on the full block the engine planned only 10.4%. A first run cut 18.7%, held by the zero budget of clock nets, since nearly every tile has a clock leaf under its straps. The engine now chooses stack columns and straps clear of such nets and adds side stacks, second TopVia1 rows and rail bypasses. That planned 36.1% on the earlier layout of the reduced block, but 21.3% on the layout that CI builds from the committed files, where the planner again stops with `no legal candidate left`. Two of the three attempts that the requirements ask for before a target is declared missed have been made; the breakdown of the remaining drop (stock Via1 to Via4 stacks about 46%, rails, TopVia2) points at Metal4 straps and at straps cut short of clock wires, neither built yet.
4. **Clock periods of `linkctl`.** Its link clocks run at 28 ns (transmit) and 22 ns (receive), not 8 ns as in the reduced configuration, because each CRC-32 synthesizes as a chain of about 80 cells in a single-cycle path after an SRAM read. A balanced CRC and a register after the SRAM would fix it. Not done, since the block is frozen and the tool needs only a routed block near its own limit.
5. **Size of `linkctl`.** Synthesis gives about 15,800 cells and the routed block 33,037 standard cells with buffers, antenna cells and the tree, against an estimate of about 32,000. The twelve SRAMs take 0.715 mm2 against about 1 mm2, because 32-bit-wide macros fit a 128-bit flit and no metadata SRAM is needed. Neither was padded.
6. **CI time.** CI takes about 50 minutes (17 for the reduced block's flow, 28 for the tool's run with signoff, DRC and LVS, 3 for the planted faults), against the 20 minutes aimed at: the reduced block's stock flow takes about 17 minutes and the tool's end-to-end run with signoff, DRC and LVS most of the rest.
7. **Verify's own timing differs from signoff's.** On the reduced start, `tcl/verify.tcl` reads hold WNS -0.525 ns where signoff reads +0.230 ns. Both blocks are timed alike, so its comparison holds, but bar 3 rests on signoff's figures.
8. **Rule approximations.** Space, notch and width are checked pairwise on rectangles with shielding and corner rules, not on true merged polygons, and MINIMUMCUT groups nearby cuts by distance. The kit's DRC deck is the backstop and passed on the reduced block.
9. **Metal4 vertical straps** are not generated.
10. **Design review gaps.** No test yet shows that the exported DEF holds every router patch (R9), no reduced-block case forces a strap beside a critical net for verify to withdraw (R6), and the ECO of the second release is not built (R5, S4).
11. **Second test block.** The encryption engine (`aead`) is not built.
12. **`em_check.tcl` coverage.** Rows of signoff's current file whose ends lie on cell pin metal rather than on supply wires are not judged (6,514 of 18,657 rows on a small block), and via rows are matched to the nearest via array within 25 um.
13. **Coupling table.** `kit/sg13g2_coupling.tsv` is derived from the platform's extraction rules by the engine's own model (neighbour coupling plus half the fringe change, overlap from fringe over a plane), and has not been compared with an extraction that has a strap in place.
14. **Density rule.** The technology LEF's density window (60% in 200 um) is stricter than the kit's DRC deck, and the engine follows the LEF, as the specification says.
