# Packet switch, quarter size: first routed start

The first routed start of the quarter size is run 13 of its stock flow (runs/pswitch_flow.md), the block in `build/pswitch_quarter/results/ihp-sg13g2/pswitch_quarter/base/` at 10.0 ns on `clk` and 15 ns on `test_clk`. It was judged by signoff in fresh processes at commit 24aef5b. It is not the start the tool will run on: signoff reads the statistics read port 0.955 ns short of the clock while every other path meets it within 0.015 ns, so the read port was changed (below) and the block is neither frozen nor run by the tool. Its figures are kept as the record of the floorplan and grid that the next start shares.

| Run | Command | Folder |
|---|---|---|
| whole run, mode switch | `signoff run signoff/pswitch_quarter.toml -j 6` | `build/signoff_pswitch_quarter_start` |
| drop and current density in both modes at both corners, and routing, timing, DRC and LVS | `make augment-start BLOCK=pswitch_quarter` | `build/augment_pswitch_quarter/start` |

## Timing

Worst setup slack at slow, from signoff's path tables (`timing/MODE/CORNER/sta.tsv`):

| Mode | Worst setup, slow | Worst other than the statistics read port, slow | Worst hold, fast |
|---|---|---|---|
| switch (`clk`, 10.0 ns) | -0.955 ns, `u_stats.data[16]`, 32 of 9,858 endpoints miss | +0.015 ns, `g_port[6].u_input.buffer_data[0][49]` | +0.035 ns |
| loopback (`test_clk`, 15 ns) | +2.044 ns | +5.320 ns | +0.035 ns |

    fail setup/switch/slow_1p08V_125C: -0.95474 ns (at least 0), stat_address[0] to u_switch.u_stats.data[16]$_DFF_PN0_/D; 32 of 9858 endpoints miss, by 14.45 ns in all

The failing path starts at `stat_address`, 4.0 ns after the clock (40% of the period), and runs through the selection of one of 97 counters spread over the core to the 32 bits of `stat_data`'s register: 6.2 ns of cells and wire at the slow corner against the 5.2 ns left. The flow's own final figure for the whole block was +0.720 ns, so its global-route estimate of this path was about 1.7 ns too short. Every other endpoint meets the clock with 0.015 ns to spare, which is where the clock should sit. The read port now registers its address before the selection (the specification, section Statistics), which gives the selection a whole period from a register.

## Drop

Worst-instance sum of VDD drop and VSS bounce from the augment-start runs' per-instance voltages (`scripts/worst_drop.tcl`), slow corner, fed over the TopMetal2 pins, with the regions of one TopMetal1 pitch from the grid script's log (the crossbar band from x 808.9 to 1611.3 um at 60.48 um, the SRAM columns on either side at 120.96 um):

| Mode | Power, slow (mW) | Whole block | Left SRAM column | Crossbar band | Right SRAM column |
|---|---|---|---|---|---|
| switch | 128.5 | 5.159 mV at `clkbuf_8_243_0_u_switch.core_clk` | 4.765 mV | 3.566 mV | 5.159 mV |
| loopback | 74.0 | 3.138 mV at `clkbuf_8_243_0_u_switch.core_clk` | 3.055 mV | 2.259 mV | 3.138 mV |

The worst instances lie in the channels beside the SRAM columns, where the TopMetal1 pitch is twice the band's. The platform grid's run of the same netlist and floorplan stopped in global routing (the flow record, run 13), so the region-by-region comparison is not made.

## Current density

`scripts/em_check.tcl` on each augment-start run's current files: no element over its limit, the worst a VSS Metal1 rail piece at 0.252 of its limit (switch, slow), 0.295 (switch, fast), 0.166 (loopback, slow) and 0.195 (loopback, fast). Every row is accounted for:

    em_check: VDD: 388784 rows, 307823 on supply metal, 31522 through 31482 of 31482 vias (0 charged to each of two or more vias), 49439 in the pins of instances (146028 pins on the net), 0 unaccounted
    em_check: VSS: 364559 rows, 285162 on supply metal, 32317 through 32277 of 32277 vias (0 charged to each of two or more vias), 47080 in the pins of instances (146020 pins on the net), 0 unaccounted

## Layout, logic and function

The whole run took 52 minutes on 6 cores beside other runs, DRC 47 of them (2,818 s). PASS: design, bench, coverage, structure, size, placement, antenna, crossings, grid, equiv, parasitics, corners, macros, exceptions, constrained, sdc, lvs (10 of 10, 915 s), routing, power (128.47 mW in the switching mode), ir, mutants (survivors in the arbiter's lowest-request mask and one counter bit) and drc (3 of 3, SRAMs as the kit's black boxes, density not checked). It fails slack, electrical, clocks, rtl and record:

- Slack: the statistics read port above.
- Electrical: at the slow corner 55 pins over the slew limit and 69 over the capacitance limit, in both modes. 59 of the 70 capacitance pins are SRAM data outputs (`A_DOUT`), the worst 108.3 fF against the SRAM's 64 fF, and the worst slews (3.335 ns against 2.507 ns) lie on gates of the statistics selection. The repairs after global routing saw neither, so their wires came out longer after detailed routing than global routing estimated, as on the statistics path. The cause of each pin was not traced further.
- Clocks: one register clock pin (`g_port[5].u_input.tail[23]`) reads 224 ps of slew at the typical corner, against 150 ps.
- Rtl: 758 registers' next states differ from the RTL. The RTL's read port was changed in the working tree while this run was going, so the check read the new RTL against the old netlist. The same check alone (`--only rtl`) in a clean checkout of 24aef5b on the same databases passed 6 of 6 items in 114 s.
- Record: the run has no row in `runs/signoff.csv`, which only a release run writes.
- Gatesim passed 22 of 22 items, but the bench was being changed for the new read port while it compiled, so its result is not counted.

`make augment-start` took 3,081 s in all: the four `power,ir` runs side by side (466 to 472 s each, 1.1 GB each), the current density checks, and the record of routing, timing, DRC and LVS on 7 cores (2,608 s, 6.3 GB peak), in which routing, drc, lvs, corners, parasitics, sdc, constrained and exceptions pass and slack, clocks and electrical fail as in the whole run.

## Not done or not met

- The clock is not near its limit as signoff reads it (-9.5% of the period on the statistics read port), which is why this start is not the tool's.
- The slew and capacitance failures' causes are named by kind, not pin by pin.
- The platform grid's run of this netlist and floorplan stopped in global routing's antenna repair (the flow record, run 13), so no region comparison was made on this start. The comparison that counts is the one on the frozen start.
