# Filter bank, second revision: start

The start of the tool on the second revision is run A of its stock flow (runs/firbank_r2_flow.md), the routed block in `build/firbank_r2/results/ihp-sg13g2/firbank_r2/base/` at 11.5 ns on `clk` and 15 ns on `test_clk`. It was judged by signoff in fresh processes at commit 7ea144a, whose block files match `blocks/firbank_r2/manifest.sha256`, before the tool ran on it.

| Run | Command | Folder |
|---|---|---|
| whole start, mode filter | `signoff run signoff/firbank_r2.toml -j 8` | `build/signoff_firbank_r2_start` |
| drop, mode test | `signoff run signoff/firbank_r2.toml -D mode=test -D workload=test=workload_test --only power,ir` | `build/signoff_firbank_r2_start_test` |
| platform grid, filter | `signoff run signoff/firbank_r2_platform_grid.toml -D workload=test=workload_filter,seed=1 --only power,ir` | `build/signoff_firbank_r2_platform_grid_filter` |
| platform grid, test | the same with `-D mode=test -D workload=test=workload_test` | `build/signoff_firbank_r2_platform_grid_test` |

The whole run took 11 minutes, DRC most of it (683 s).

## Drop

Worst-instance sum of VDD drop and VSS bounce from signoff's per-instance voltages (`scripts/worst_drop.tcl`), at the slow corner, both grids fed over their TopMetal2 pins:

| Grid | Mode | Power (mW) | Worst VDD (mV) | Worst VSS (mV) | Worst sum (mV) | at |
|---|---|---|---|---|---|---|
| block's own | filter | 41.22 | 1.216 | 1.305 | 2.521 | `clkbuf_6_54_0_core_clk_regs` |
| block's own | test | 31.89 | 0.933 | 1.002 | 1.935 | `clkbuf_6_54_0_core_clk_regs` |
| platform's | filter | | 1.581 | 1.582 | 3.163 | `clkbuf_6_32_0_core_clk_regs` |
| platform's | test | | 1.215 | 1.214 | 2.429 | `clkbuf_6_32_0_core_clk_regs` |

The block's own grid drops 20.3% less than the platform's in both modes, so it is not the weaker grid. The filter mode draws less than on the first revision (44.70 mW) because the clock is 9.5% longer.

`tools/power_map.tcl` drew the power-density and drop map (`runs/firbank_r2_power_map.png`, `_summary.txt`, `_tiles.tsv`) from the two runs' per-instance power and voltages, with the datapath's registers (`u_mac.*_DFF*_`) as the group, in 51.9 um tiles. Each SRAM's power falls on the tile at its centre, which is why four tiles reach 1,632 mW/mm2. Over the logic, the datapath draws 31.4% of the power in the filter mode at 1.15 times the rest's density, and 8 of the 20 worst instances of the drop lie in its tiles and 6 next to them. The worst ones are clock-tree buffers in the channel between the SRAM pairs. The same map of the first revision's start is `runs/firbank_power_map.png` (drawn after the tool's runs, from that start's signoff runs).

## Current density

`scripts/em_check.tcl` with the kit's technology, cell and SRAM LEFs, on each run's current files:

| Mode | Worst element | Share of its limit |
|---|---|---|
| filter | VSS Metal1 rail piece | 0.130 |
| test | VSS Metal1 rail piece | 0.100 |

    em_check: VDD: 141079 rows, 107480 on supply metal, 12451 through 12381 of 12381 vias (0 charged to each of two or more vias), 21148 in the pins of instances (49053 pins on the net), 0 unaccounted
    em_check: VSS: 135077 rows, 101837 on supply metal, 13135 through 13063 of 13063 vias (0 charged to each of two or more vias), 20105 in the pins of instances (49049 pins on the net), 0 unaccounted

## Timing

| Figure | filter (clk 11.5 ns) | test (test_clk 15 ns) |
|---|---|---|
| setup WNS, slow, typical, fast | -0.424 ns (1 of 2,464 endpoints), +3.167, +4.503 ns | +3.076, +7.128, +7.763 ns |
| hold WNS, slow, typical, fast | +0.368, +0.254, +0.092 ns | +0.511, +0.295, +0.092 ns |
| slew violations, slow, typical, fast | 109, 20, 11 pins | the same |
| capacitance violations, slow, typical, fast | 119, 68, 26 pins | the same |
| clock slew at typical | 255.1 ps at `u_mac.first_word[51]`, 4 of 1,905 pins over 150 ps | the same |
| clock skew, port skew | 0.477 ns, 0.277 ns | |

    fail setup/filter/slow_1p08V_125C: -0.42417 ns (at least 0), returned[7]$_DFF_PN0_/Q to u_mac.sample[1][63]$_DFFE_PP_/D; 1 of 2464 endpoints miss, by 0.4242 ns in all
    fail capacitance/filter/slow_1p08V_125C: 119 pins over; worst hold7260/X 509 fF (at most 300), place5926/X 470.7 fF (at most 300)

## Layout, logic and function

PASS in the whole run: design, size, bench, structure, placement, coverage (100% of lines and branches), antenna, crossings, grid, equiv, macros, parasitics, corners, constrained, exceptions, sdc, routing (no router violation, no open or short), power, gatesim (20 of 20), ir, rtl, lvs (10 of 10, 316 s), mutants (28 of 30 caught, 19 of 20 in control logic) and drc (no marker, 683 s). Slack, electrical and clocks fail as above. The SRAMs are black boxes in DRC and LVS, and density was not checked.

## Not done or not met

- The mission clock reads 0.42 ns short of 11.5 ns (3.7% of the period) on one endpoint, and the slew, capacitance and clock-slew checks fail, as on the first revision.
- The platform-grid variant was judged on power and drop alone.
