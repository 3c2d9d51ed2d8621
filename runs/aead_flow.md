# AES-GCM engine flow runs

The AES-GCM engine goes through the stock OpenROAD-flow-scripts flow on the ihp-sg13g2 platform
with `CORNERS = slow fast`. You run it with `make aead`, which writes into `build/aead/` and skips
the flow when the hash of its inputs matches the one kept there. The settings are in
`blocks/aead/flow/config.mk`, by stage. The block has no SRAM, so it takes the platform's own
power grid and tap script, and reuses the link controller's track, global-routing and corner
slack scripts by path. Its constraints are `blocks/aead/flow/aead.sdc`.

Both runs below used the RTL of commit dff5720 at its defaults (`ROUNDS_PER_CYCLE` 2,
`GHASH_DIGIT` 32) with NUM_CORES=8, OpenROAD 26Q2 and Yosys 0.69.

## Clock period

The first estimate came from a run at 12 ns with `CORE_UTILIZATION = 55`, which was taken to
the end of the tree's repair and then stopped. Its files were a copy of the RTL made before the
commit, identical to dff5720. Synthesis gives 37,393 cells, of which 7,459 are ABC buffers that
the floorplan removes, leaving 29,931 cells and 0.363 mm2. At the slow corner the worst path
runs from the cipher's step and phase registers through the start select, which fans out to
the 256 state and key multiplexers, then through both rounds and both key expansion steps into
`u_aes.result`:

    Startpoint: phase[2]$_DFFE_PN0P_
    Endpoint: u_aes.result[101]$_DFFE_PN0P_
                                     13.63   data arrival time
                                     -2.03   slack (VIOLATED)

The repair after the tree took the worst slack from -2.20 ns to -0.93 ns in 1,355 s and
stopped with 229 endpoints short (RSZ-0062). The path needed about 12.9 ns after repair, so the
next run was set to 13.0 ns. That run also fixes the core at 836.64 x 835.38 um (0.699 mm2),
so that the cells after the tree and repairs (0.448 mm2 in that run) fill about 65% of it.

| run | period (ns) | core (mm2) | after placement | tree, before and after repair | global route, before and after repair | end |
|---|---|---|---|---|---|---|
| first estimate | 12.0 | 0.849 | -2.03 | -2.20, -0.93 | not reached | stopped |
| 1 | 13.0 | 0.699 | -1.63 | -1.84, -0.086 | -1.56, -0.94 | routed, +0.064 |

Each figure is the worst setup slack at the slow corner in nanoseconds, as the flow reports it.
At 13 ns the cipher path grew by 0.6 ns at placement (13.63 ns to 14.23 ns), since timing-driven
placement gives it less weight at a longer period. The repair after the tree then left 7
endpoints 86 ps short. Global routing's estimate read the same design 1.47 ns worse, and its
repair ran for 2,347 s to reach -0.94 ns. The extracted design at the end was 0.064 ns clear,
which puts 13.0 ns within 0.5% of the limit that the flow closes.

## Results

| figure | run 1 |
|---|---|
| die (um) | 884.64 x 888.30 (0.786 mm2) |
| core (um) | 836.64 x 835.38 (0.699 mm2) |
| standard cells, without fill | 38,947 |
| of which flip-flops | 1,494 |
| of which logic cells and inverters | 28,437 |
| of which repair and hold buffers | 8,458 |
| of which tree buffers and inverters | 472 |
| of which antenna cells | 86 |
| standard-cell area (mm2) | 0.455 |
| utilization of the core | 65.1% |
| signal wire length, vias | 1,296,865 um, 222,198 |
| router violations, antenna violations | 0, 0 |
| setup WNS and TNS, slow (ns) | +0.064, 0 |
| hold WNS, slow (ns) | +0.326 |
| setup WNS and TNS, fast (ns) | +4.891, 0 |
| hold WNS, fast (ns) | +0.106 |
| clock skew, setup (ns) | 0.42 |

The slack per corner comes from `corner_slack.tcl` on the final database, with the final
report's own extraction at both corners:

    corner slow setup 0.064 tns 0.000 hold 0.326
    corner fast setup 4.891 tns 0.000 hold 0.106

The placement picture `runs/aead_placement.png` is the flow's own `final_placement.webp.png` of run 1, halved with `convert -resize 50% -colors 64`. The pins sit on the top, bottom and right edges.

The worst path at the end is still the cipher's, from `u_aes.step[3]` to `u_aes.result[78]`.
Recovery and removal on the synchronized reset have 7.83 ns and 0.25 ns to spare.

Time per stage on 8 cores, in minutes:

| stage | run 1 |
|---|---|
| synthesis | 1.9 |
| floorplan | 0.6 |
| placement | 5.7 |
| clock tree and repair | 9.2 |
| global route and repair | 43.1 |
| detailed route | 21.2 |
| fill, GDS and final report | 1.9 |
| whole `make aead`, with the corner slack report | 84.2 |

Repair at global routing takes half of the run. It works single-threaded through about 5,300
moves on the cipher's endpoints, whose slack the estimate puts 1.5 ns below that after the
tree.

## Sign-off of the stock block

Signoff read the routed block of run 1 in fresh processes, after the design description took
the 13.0 ns period. `signoff run signoff/aead.toml --only routing,timing -j 8` failed only on
setup slack at the slow corner, the same in both modes:

    FAIL  slack        40 of 42 items passed, 64 s
            fail setup/encrypt/slow_1p08V_125C: -0.20418 ns (at least 0), u_aes.step[3]$_DFFE_PN0P_/Q to u_aes.result[78]$_DFFE_PN0P_/D; 68 of 1492 endpoints miss, by 5.778 ns in all
    figures: wire_length_um=1.2969e+06 period_ns=13 setup_slack_ns=-0.20418 hold_slack_ns=0.10031

| figure | slow | typical | fast |
|---|---|---|---|
| setup WNS (ns) | -0.204 | +3.270 | +4.886 |
| setup TNS (ns) | -5.778 | 0 | 0 |
| hold WNS (ns) | +0.339 | +0.186 | +0.100 |

Signoff times the slow corner with the extraction's capacitance scaled by 1.12 (its maximum RC),
while the flow's final report uses the nominal rules, which is consistent with the 0.27 ns
between the two. Parasitics, electrical, corners, exceptions, clocks (skew 0.153 ns, port
skew 0.115 ns, clock slew 33 ps), constrained, sdc and routing passed. `--only placement,size`
passed too: 29,929 logic cells after synthesis without the ABC buffers (37,393 with them), and
65.09% of the core.

The power and drop checks ran once for each mode at the slow corner (`--only power,ir -j 4
-D mode=MODE -D workload=test=workload_MODE`), each in its own folder. The worst sum is the worst
instance's VDD drop plus VSS bounce (`scripts/worst_drop.tcl`).

| mode | power (mW) | worst VDD (mV) | worst VSS (mV) | worst sum (mV) | at |
|---|---|---|---|---|---|
| encrypt | 22.89 | 1.27 | 1.21 | 2.279 | `clkbuf_leaf_24_clk` |
| decrypt | 22.94 | 1.28 | 1.20 | 2.294 | `place14050` |

Both passed, with the supplies fed over their 13 pin shapes on TopMetal2.

## Not done or not met

- Sign-off's setup slack at the slow corner is -0.204 ns (68 endpoints), against +0.064 ns in the
  flow's own final report. The start is the block as the stock flow delivers it, so it stays.
- The block has 29,929 logic cells after synthesis and 38,947 cells after routing, against the
  estimate of about 24,000. Sign-off's size check passes, since it counts the synthesized
  netlist without its ABC buffers.
- The port budgets (40% of the period for every input and output) are assumed, since the
  specification gives none.
- The flow's own drop report shows a worst node of 520 mV on VDD and 590 mV on VSS (32 mV on
  average) at its default activity. Sign-off's drop is 1.3 mV at the workloads' activity.
- Only one full run was made. No period below 13.0 ns was tried, since run 1 ends 64 ps clear
  in the flow's own report.
- DRC, LVS, antenna, grid, crossings and the function and logic checks were not run by signoff.
  The power and drop checks ran at the slow corner only.
