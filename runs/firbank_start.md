# Filter bank start

The start of the tool on the filter bank is run 5 of its stock flow (see the flow's run record), the routed block in `build/firbank/results/ihp-sg13g2/firbank/base/` at 10.5 ns on `clk` and 15 ns on `test_clk`, judged by signoff in fresh processes. Its sources and settings are frozen with this run (`blocks/firbank/manifest.sha256`).

| run | command | folder |
|---|---|---|
| whole start, mode filter | `signoff run signoff/firbank.toml -j 8` | `build/signoff_firbank_start` |
| drop, mode filter | `signoff run signoff/firbank.toml -D workload=test=workload_filter,seed=1 --only power,ir,sdc` | `build/signoff_firbank_start_filter` |
| drop, mode test | `signoff run signoff/firbank.toml -D mode=test -D workload=test=workload_test --only power,ir` | `build/signoff_firbank_start_test` |
| platform grid, filter | `signoff run signoff/firbank_platform_grid.toml -D workload=test=workload_filter,seed=1 --only power,ir` | `build/signoff_firbank_platform_grid_filter` |
| platform grid, test | the same with `-D mode=test -D workload=test=workload_test` | `build/signoff_firbank_platform_grid_test` |

The whole run read the design description while its clock stood at 9 ns, so its power, drop and target checks did not judge the block (a workload at the wrong period, and `target/clk: 10.5 ns (at most 9)`). Its power and drop checks also stopped on the filter workload's name in the configurations' defaults (`test=workload_filter`), since the bench's run carries its seed (`test=workload_filter,seed=1`). The drop runs and the `sdc` check were run again on their own, with the description at 10.5 ns and the workload named with its seed, and passed.

## Block

| Figure | Value |
|---|---|
| standard cells, fill aside | 27,910 |
| of which logic cells and inverters | 21,686 |
| of which flip-flops | 1,905 |
| of which repair and hold buffers | 2,121 |
| of which tree buffers and inverters | 725 |
| of which antenna diodes | 1,473 |
| logic cells after synthesis, buffers and ties aside | 21,432 of 22,725 |
| standard-cell area | 0.350 mm2 |
| SRAMs | 4 x RM_IHPSG13_1P_512x64_c2_bm_bist, 0.600 mm2 |
| die and core | 1138.56 x 1130.22 um (1.287 mm2), 1090.56 x 1077.30 um (1.175 mm2) |
| utilization of the core beside the SRAMs | 61.0% |
| utilization, cells and SRAMs over the core | 80.9% |
| signal wire, vias | 1,397,874 um, 156,907 |
| flow time, run 5, 6 cores | about 14 minutes |

The SRAMs stand in two back-to-back pairs in the middle of the core (delay-line memory above, coefficient memory below), with pin edges facing a 75.6 um band at the top, a 153 um channel between the pairs and a 75.6 um band at the bottom.

## Drop

Worst-instance sum of VDD drop and VSS bounce from signoff's per-instance voltages (`scripts/worst_drop.tcl`), and the worst of each net from signoff's `ir` check, at the slow corner. Both grids are fed over their TopMetal2 pins: 19 VDD and 20 VSS pin shapes on the block's grid, 16 and 17 on the platform's.

| Grid | Mode | Power (mW) | Worst VDD (mV) | Worst VSS (mV) | Worst sum (mV) | at |
|---|---|---|---|---|---|---|
| block's own | filter | 44.70 | 1.43 | 1.59 | 2.912 | `clkbuf_6_32_0_core_clk_regs` |
| block's own | test | 31.58 | 1.00 | 1.12 | 2.037 | `clkbuf_6_32_0_core_clk_regs` |
| platform's | filter | 44.25 | 1.68 | 2.09 | 3.221 | `place5923` |
| platform's | test | 31.27 | 1.18 | 1.47 | 2.263 | `place5923` |

    drop/VSS  0.14741 % (at most 5), 1.59 mV at clkbuf_6_30_0_core_clk_regs (162.48, 646.769)
    drop/VDD  0.13194 % (at most 5), 1.43 mV at clkbuf_6_32_0_core_clk_regs (777.36, 514.587)

The block's grid drops 9.6% less than the platform's in the filter mode and 10.0% less in the test mode, so it is not the weaker grid. The platform-grid variant has the same synthesized netlist (`1_2_yosys.v` identical) and floorplan, and its own placement, tree and routing. In both modes the worst instances are clock-tree buffers in the channel between the SRAM pairs and at its left end. The filter mode draws 41% more power than the test mode, because `clk` runs at 10.5 ns and `test_clk` at 15 ns.

## Current density

Every grid segment and via in signoff's current files against the technology LEF (`scripts/em_check.tcl` with the kit's technology, cell and SRAM LEFs):

| Mode | Worst element | Share of its limit |
|---|---|---|
| filter | VSS Metal1 rail piece | 0.136 |
| test | VSS Metal1 rail piece | 0.096 |

    em_check: VDD: 137060 rows, 103985 on supply metal, 12451 through 12381 of 12381 vias (0 charged to each of two or more vias), 20624 in the pins of instances (49990 pins on the net), 0 unaccounted
    em_check: PASS: no element over its limit but those listed, worst VSS/Metal1/31618 at 0.136 of its limit

The platform-grid variant was not put through the script.

## Timing

| Figure | filter (clk 10.5 ns) | test (test_clk 15 ns) |
|---|---|---|
| setup WNS, slow | -2.0625 ns (43 of 2,464 endpoints, TNS -24.56 ns) | +2.4375 ns |
| setup WNS, typical and fast | +2.5624 ns, +3.8905 ns | +7.2444 ns, +7.8216 ns |
| hold WNS, slow, typical, fast | +0.1772, +0.1106, +0.0243 ns | +0.1818, +0.1106, +0.0243 ns |
| slew violations, slow, typical, fast | 145, 13, 2 pins | the same |
| capacitance violations, slow, typical, fast | 122, 72, 38 pins | the same |
| clock slew at typical | 301.7 ps at `u_mac.coef[1][32]`, 7 of 1,905 pins over 150 ps | the same |
| clock skew, port skew | 0.409 ns, 0.158 ns | |

    fail setup/filter/slow_1p08V_125C: -2.0625 ns (at least 0), returned[7]$_DFF_PN0_/Q to u_mac.sample[1][48]$_DFFE_PP_/D; 43 of 2464 endpoints miss, by 24.56 ns in all
    fail capacitance/filter/slow_1p08V_125C: 122 pins over; worst place5475/X 507 fF (at most 300), place5476/X 485.2 fF (at most 300)

The flow's own final report gave -1.017 ns at the slow corner. The rest of the gap is signoff's capacitance scaling of 1.12 on nets that detailed routing detoured around the SRAM pairs, where single-strength gates drive up to 500 fF. The test clock of 15 ns is the tester's clock that the design description and the bench give, and the test mode times the same paths, so it keeps 2.4 ns.

## Layout, logic and function

PASS in the whole run (`SIGNOFF FAIL`, 21 passed): design, size, structure, bench, coverage, mutants, crossings, equiv, rtl, gatesim (20 of 20), placement, macros, grid, antenna, routing (no router violation, no open or short), parasitics, corners, constrained, exceptions and LVS (10 of 10). The lock, rebuilt, frozen, levels, goals and faults checks have nothing to judge. Slack, electrical and clocks fail as above, and power, drop and sdc as the start of this record says.

DRC ran the kit's 862 KLayout rules in 683 s and found no marker. The SRAMs are black boxes in DRC and LVS, and density was not checked.

    PASS  drc          3 of 3 items passed, 683 s
    PASS  lvs          10 of 10 items passed, 278 s

Equivalence proved all 1,905 registers and 54 outputs equal to the synthesized netlist, mutants caught 28 of 30 (19 of 20 in control logic), coverage reached 169 of 169 lines and 75 of 75 branches, and crossings found the reset and `test_mode` entries and nothing unlisted. The `record` check has no row in `runs/signoff.csv` for the block, since a start that is not frozen was not recorded there.

## Not done or not met

- The mission clock is not near its limit. Signoff reads the start 2.06 ns short at 10.5 ns, 19.6% of the period, where a few percent was aimed at, and the slew, capacitance and clock-slew checks fail. The flow's run record gives the cause and the runs tried.
- The block has 27,910 standard cells after the flow, against the estimate of about 30,000.
- The platform-grid variant was judged on power and drop alone.
- The figures in this record come from run 5. Run 2 had the same inputs and the same results, and signoff's timing on run 2 (`build/signoff_firbank_timing105`) equals the whole run's.
