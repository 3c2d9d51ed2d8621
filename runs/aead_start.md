# Encryption engine start

The start of the tool on the encryption engine is run 1 of its stock flow (the flow record), judged by signoff in fresh processes. The block was frozen at commit a71fc25 (`blocks/aead/manifest.sha256`) before any of these runs. The drop, current-density, DRC and LVS figures come from the start step of the tool's first `make augment BLOCK=aead` (`build/augment_aead/start/`), the layout and timing checks from `signoff run signoff/aead.toml --only placement,grid,routing,antenna,timing` (`build/signoff_aead_start`), and the function and logic checks from `signoff run signoff/aead.toml --only design,bench,coverage,mutants` (`build/signoff_aead_function`) and `--only gatesim,equiv,structure,crossings` (`build/signoff_aead_logic`). The placement picture is `runs/aead_placement.png`.

## Block

| Figure | Value |
|---|---|
| function | AES-128-GCM, two AES rounds a clock, GHASH 32 bits a clock |
| clock | `clk` at 13.0 ns |
| standard cells, without fill | 38,947 (1,494 flip-flops) |
| die, core | 0.786 mm2, 0.699 mm2 |
| utilization | 65.1% |
| modes | `encrypt` and `decrypt`, the same constraints, each with its own workload from the testbench |
| supply | the platform's grid, fed over 13 pin shapes on TopMetal2 |

## Function

| Check | Result |
|---|---|
| bench | 10 runs pass, 2,377 cycles in the workload |
| coverage | 99.37% of lines (158 of 159), 98.86% of branches (87 of 88); the one line not reached is the phase register's default arm |
| mutants | 30 of 30 and 20 of 20 in control logic caught |
| gate-level simulation | every run passes on the synthesized and the final netlist, from three random starts and from all ones |
| equivalence | the final netlist against the synthesized one: 138 of 138 outputs, and the next states, clocks and resets of 1,494 of 1,494 registers proved equal |
| structure | no latch, loop, constant output, unread input, undriven net or fighting driver |
| crossings | no unlisted crossing in either mode; the reset's 2 crossings pass |

## Drop

Worst instance, VDD drop plus VSS bounce, at the slow corner and each mode's workload:

| Mode | Worst sum | Instance | VDD | VSS |
|---|---|---|---|---|
| encrypt | 2.279 mV | `clkbuf_leaf_24_clk` | 1.102 mV | 1.177 mV |
| decrypt | 2.294 mV | `place14050` | 1.276 mV | 1.018 mV |

So bar 1 asks for at most 1.709 mV (encrypt) and 1.721 mV (decrypt), and verify asks for a judged cut of 27%.

## Current density

`scripts/em_check.tcl` accounted for every row of signoff's current files. In encrypt at slow, VDD had 186,583 rows (147,039 on supply metal, 9,160 through all 7,384 vias, 30,384 in the pins of instances, none unaccounted) and VSS 148,577 rows (121,227, 9,280 through all 7,384 vias, 18,070 in pins, none unaccounted). 283,034 elements were judged.

| Mode | Slow corner | Fast corner |
|---|---|---|
| encrypt | 0.116 of its limit (VDD Metal1) | 0.145 |
| decrypt | 0.114 | 0.142 |

No element is over its limit in any mode or corner.

## Timing and layout

Placement, grid, antenna, routing, corners, parasitics, electrical, clocks, constraints and exceptions pass. Slack fails at the slow corner only, the same in both modes:

    fail setup/encrypt/slow_1p08V_125C: -0.20418 ns (at least 0), u_aes.step[3]$_DFFE_PN0P_/Q to u_aes.result[78]$_DFFE_PN0P_/D; 68 of 1492 endpoints miss, by 5.778 ns in all

| Figure (both modes) | Slow | Typical | Fast |
|---|---|---|---|
| setup WNS (ns) | -0.204 | +3.270 | +4.886 |
| setup TNS (ns) | -5.778 | 0 | 0 |
| hold WNS (ns) | +0.339 | +0.186 | +0.100 |
| slew, capacitance and fanout violations | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |

The flow's own final report gives +0.064 ns at slow, because signoff scales the slow corner's capacitance by 1.12. The start is the block as the stock flow delivers it, so the miss stays, and bar 3 compares the augmented block with it.

## DRC and LVS

The start record (`signoff run signoff/augmented_aead.toml --only routing,timing,drc,lvs`, 791 s on 8 cores) passed DRC (862 KLayout rules, no marker) and LVS (74,637 instances, 39,005 nets and 282 ports compared, no open or short).

## Not run

Power and drop at the typical corner.
