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
| `make augment BLOCK=linkctl` | the tool end to end on the full-size block, with its judging (outside CI); `AUGMENT_ROUNDS=1` goes from a failed first round straight to the withdrawal and the judging |

`build/` may be a link to a folder elsewhere. Each flow stage keeps its database there, and a stage is redone only when the hash of its inputs changes.

## Using the tool

A run has four steps, each a script:

1. `tcl/export.tcl` (openroad) writes the block DEF before any extraction, SPEF at the slow and fast corners, and the net and path budget tables, and checks the power tables of each mode and corner.
2. `tcl/plan.tcl` (pdnaug) reads the LEFs, DEF, power, budgets, the coupling table `kit/sg13g2_coupling.tsv` and the kit rules `kit/sg13g2_rules.tcl`, calibrates against the judge's start voltages, plans, and writes `changes.def` and the report.
3. `tcl/apply.tcl` (openroad) replays the change list into the database and writes the augmented database, DEF and GDS. `tcl/remove.tcl` takes the additions out again.
4. `tcl/verify.tcl` (openroad) times the augmented block against the unedited rerun, and the flow (`flows/augment.tcl`) judges the drop and current density with signoff in fresh processes.

The judging scripts are `scripts/worst_drop.tcl`, `scripts/em_check.tcl` and `scripts/supply_diff.tcl`.

The [user guide](doc/user_guide.rst) takes you through a run on a block of your own: preparing the inputs, each step and its options, reading the report, and what to do when verify fails or a bar is missed.

## Test blocks

| Block | Function | Size | Status |
|---|---|---|---|
| `linkctl` | link controller: framing, CRC-32, sequence numbers, ACK/NAK, replay with timer, credits, loopback mode ([doc/linkctl.rst](doc/linkctl.rst), [doc/link_protocol.rst](doc/link_protocol.rst)) | 33,037 standard cells, twelve SRAMs (0.715 mm2), die 1.757 mm2 | frozen; routed; start recorded; tool run and judged |
| `linkctl_lite` | reduced configuration of `linkctl` for CI | 12,899 cells, two SRAMs, die 0.426 mm2 | routed clean in CI, tool end to end in CI |
| `aead` | AES-128-GCM engine | about 24,000 cells | not built |

## Status

The reduced block's figures come from a run at commit 77230e2 on a layout that `.ci/run` built from an empty folder, the full block's from commit e67a8f4 with the engine of d1d2e9e. The run records in `runs/` give the reports behind them. Every bar is judged by signoff in fresh processes.

| Item | Reduced block (`linkctl_lite`) | Full block (`linkctl`) |
|---|---|---|
| Stock flow, routed | met: no router or antenna violation ([runs/linkctl_flow.md](runs/linkctl_flow.md)) | met: no router or antenna violation, setup -0.078 ns at 22 ns in the flow's own timing (run 6) |
| Start judged by signoff | met | met: drop per mode, current density, timing with TNS, DRC and LVS clean ([runs/linkctl_start.md](runs/linkctl_start.md)) |
| Bar 1, judged drop cut of 25% per mode | missed in func: 24.89% (4.717 to 3.543 mV), met in loopback: 25.33% ([runs/linkctl_lite_augment.md](runs/linkctl_lite_augment.md)) | met: 27.63% (4.155 to 3.007 mV) and 27.15% (4.074 to 2.968 mV) ([runs/linkctl_augment.md](runs/linkctl_augment.md)) |
| Bar 2, no element over its current-density limit | met: worst 0.289 of its limit (0.308 at the start) | met: worst 0.297 of its limit (0.323 at the start) |
| Bar 3, timing no worse, no new DRC or LVS error | met on routing and the timing group: every slack figure at slow and fast equal or better. DRC and LVS are left to the full-size run | missed by 0.12 ps: setup WNS and TNS at slow, hold, slew and capacitance counts are equal or better, routing, DRC and LVS pass, but the worst setup slack at the fast corner fell from 2.034953 to 2.034832 ns, so verify did not make the list final |
| Bar 4, no signal wire moved, supply shapes exactly start plus list | met | met: frozen passes with VDD and VSS excepted, supply shapes exactly the start's plus the list |
| Engine against the judge, worst 1% of cells and of macros within 5% | met: within 0.05% (cells) and 0.29% (macros) | met: within 0.06% (cells) and 0.18% (macros) |
| List made final by verify | yes, in round 1 | no: judged for the record only |
| Engine tests and Tcl layer tests | 61 of 61 pass (`make test`: 34 in ctest, 27 in `tests/tcl/run.sh`) | |
| Planted faults caught by CI | 6 of 6 active faults (`tests/faults/faults.tsv`) | |
| Protocol models (`make model`) | pass: 3 runs and 11 variants that must fail | |
| CI time | 37 minutes (2,235 s) in a clean clone at commit daa36d6 and 52 minutes (3,135 s) at commit e67a8f4, both while full-size runs shared the machine, against the 20 minutes aimed at | |

## Known issues

Each item below is unmet, failing or not built, with its reason.

1. **Bar 3 on the full block.** The worst setup slack at the fast corner is 0.12 ps worse than the unedited rerun's (2.034953 to 2.034832 ns, in both modes), on a port path timed from the core clock's reference register. The core clock's port net runs 1.1 mm on Metal3 and gained 0.077 fF from Metal5 straps 4.4 um away, just outside the keep-out of ten tracks. Every other figure of bar 3 is equal or better. So no list was made final, and the figures above are of the judged first list. Widening the keep-out to 15 tracks planned only 20.2% (see item 3).
2. **Bar 1 on the reduced block.** The judged cut in func is 24.89%, 0.11 points short, with timing kept. Four runs have been made. The first two (18.7% and 21.3%) were held by clock nets without any budget. The third cut 34.90% and 35.29% once clock nets paid through their paths, but lost 0.014 ps of setup slack at the fast corner on a port path. The fourth keeps clear of the clock path of each port delay's reference register, which runs past the block's hottest cells, and keeps timing at 24.89%. The target stays listed as missed with that figure. Metal4 vertical straps and straps cut short of a decisive net are the candidates not yet built.
3. **Extractor reach.** The keep-out around decisive nets spans ten tracks of the wire's own layer, and a measurement on the full block showed a Metal4 or Metal5 strap 4.4 um beside a Metal3 wire (10.5 tracks) still coupling to it. Widening it to 15 tracks is the next fix, not yet judged, and it costs drop (see the full-size record).
4. **Plan time.** On the full block `plan_grid` took 2,024 s on a loaded machine and the plan step 1,049 s in an earlier run, against the 15 minutes of design review R10. The engine's resident memory was 1.4 GB.
5. **Clock periods of `linkctl`.** Its link clocks run at 28 ns (transmit) and 22 ns (receive), not 8 ns as in the reduced configuration, because each CRC-32 synthesizes as a chain of about 80 cells in a single-cycle path after an SRAM read. A balanced CRC and a register after the SRAM would fix it. Not done, since the block is frozen and the tool needs only a routed block near its own limit.
6. **Size of `linkctl`.** Synthesis gives about 15,800 cells and the routed block 33,037 standard cells with buffers, antenna cells and the tree, against an estimate of about 32,000. The twelve SRAMs take 0.715 mm2 against about 1 mm2, because 32-bit-wide macros fit a 128-bit flit and no metadata SRAM is needed. Neither was padded.
7. **CI time.** CI took 37 and 52 minutes in its last two clean-clone runs, both on a machine shared with full-size runs, against the 20 aimed at. The reduced block's stock flow takes about 17 minutes of it, and its settings are frozen with the block. The tool's run on it takes about 20 minutes with its signoff runs side by side. DRC and LVS run only in the full-size run.
8. **Port delay references.** The block's SDC takes each port delay from the register nearest the mean clock arrival of the built tree. If additions moved that mean enough to choose another register, every port path would move. Nothing guards against it, and it did not happen in these runs.
9. **Bar 3 comparisons.** The flow compares signoff's signed worst slack at the slow and fast corners, which is stricter than WNS, and prints the typical corner's figures without counting them, since bar 3 names the slow and fast corners.
10. **Rule approximations.** Space, notch and width are checked pairwise on rectangles with shielding and corner rules, not on true merged polygons, and MINIMUMCUT groups nearby cuts by distance. The kit's DRC deck is the backstop.
11. **Metal4 vertical straps** are not generated.
12. **Design review gaps.** The ECO of the second release is not built (R5, S4). The withdrawal case of R6 runs plan's withdrawal and verify on a small block, not the flow's three rounds.
13. **Second test block.** The encryption engine (`aead`) is not built.
14. **`em_check.tcl` coverage.** Rows of signoff's current file whose ends lie on cell pin metal rather than on supply wires are not judged (6,514 of 18,657 rows on a small block), and via rows are matched to the nearest via array within 25 um.
15. **Coupling table.** `kit/sg13g2_coupling.tsv` is derived from the platform's extraction rules by the engine's own model (neighbour coupling plus half the fringe change, overlap from fringe over a plane), and has not been compared with an extraction that has a strap in place.
16. **Density rule.** The technology LEF's density window (60% in 200 um) is stricter than the kit's DRC deck, which does not check density on these blocks. The engine follows the LEF, as the specification says.
17. **Side inputs.** The keep-out covers the nets on the other inputs of each cell that drives a decisive net, one level deep. A slew change further up such a side input's cone is not guarded.
