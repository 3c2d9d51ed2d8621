# Filter bank, second revision: the tool's run

`make augment BLOCK=firbank_r2 AUGMENT_CORES=7` ran once on the frozen second revision (runs/firbank_r2_start.md), with the tool's defaults and the engine and flow of commit 38d193c, beside two other runs. The settings (`flows/firbank_r2.mk`, `signoff/augmented_firbank_r2.toml`) are the first revision's with the revision's paths, SDC and limits. Nothing was changed for the run. The engine's mesh side stacks were written for the first revision's grid, which this revision shares, so this run is not a never-tuned figure; that remains the first revision's first run (runs/firbank_augment.md).

## Outcome

Round 1 passed verify and was made final. Every bar is met in both modes.

    augment: round 1 keeps timing and cuts the judged drop by 27.77% or more in every mode
    augment: bar: drop	filter	slow	augmented	PASS	worst_drop: PASS: worst sum 1.821 mV against 2.521 mV at the start, a cut of 27.77% (bar 25%)
    augment: bar: drop	test	slow	augmented	PASS	worst_drop: PASS: worst sum 1.391 mV against 1.935 mV at the start, a cut of 28.11% (bar 25%)

| Figure | Start | Augmented (round 1) |
|---|---|---|
| judged drop, filter and test (bar 1) | 2.521, 1.935 mV | 1.821, 1.391 mV, a cut of 27.77% and 28.11%: met |
| engine's cut, filter and test | | 27.8%, 28.1% (target 33%, stopped at its 12 rounds) |
| worst element against its limit (bar 2) | 0.141 (VSS Metal1, filter, fast) | 0.141: met |
| signoff's worst setup and hold slack (bar 3) | -0.424174, +0.091825 ns | -0.424174, +0.091825 ns |
| verify (bar 3) | | no mode or corner worse than the unedited rerun; all 208 port delays keep their reference pins at both corners in both modes |
| guard | 1,893 guarded nets | pass 1: one net changed by 0.017 fF at two nodes, 10 additions withdrawn; pass 2: every net unchanged |
| routing, DRC, LVS (bar 3) | pass | pass |
| frozen, supply shapes (bar 4) | | pass |
| additions | | 3,728 |

## Additions and each kind's share

The plan's families: 1,004 mesh side stacks and 220 further along the rail, 970 second top cuts, 873 crossing upgrades, 315 side stacks and 145 further along, 125 signal straps and 10 pieces, 27 vertical straps, 20 rail bypasses, 19 top strap pieces and 2 whole ones, 8 macro straps. `tools/kind_shares.tcl` analyzed the final list whole, each kind alone and the list without each kind (`runs/firbank_r2_kind_shares.tsv`); subsets that break a rule that another kind's metal met (60 violations without the crossing arrays) are analyzed all the same:

| Kind | Additions | That kind alone, filter and test | Lost without it, filter and test |
|---|---|---|---|
| crossing upgrade (TopVia2 arrays) | 873 | 17.77%, 17.79% | 0.450 mV, 0.349 mV |
| via stack (side, mesh side and far stacks, second top cuts) | 2,646 | 9.28%, 9.46% | 0.132 mV, 0.101 mV |
| strap in a free signal track | 180 | 4.17%, 4.34% | 0.007 mV, 0.006 mV |
| TopMetal1 strap | 21 | 0.75%, 0.72% | 0.001 mV, 0.002 mV |
| Metal5 strap over SRAM pins | 8 | none | none |
| whole list | 3,728 | 27.77%, 28.13% | |

As on the first revision, the crossing arrays, via metal that the extractor does not read, give about two thirds of the cut (design review U5). Without the via stacks the list would reach 22.5%, below the bar.

## Engine against the judge

The plan's calibration agreed with the start's judged voltages within 0.05% on the worst 1% of cells and 0.11% on the SRAMs, and the engine's cut is within 0.03 point of the judge's in both modes.

## What remains

The worst instances after the list are clock-tree and hold buffers in the channel between the SRAM pairs at x = 805 to 822 um, y = 540 um (`clkbuf_6_33_0_core_clk_regs`, 1.821 mV). Every one of the plan's 443 hot spots but six gives `keep-out: critical path reach` of a net as the reason it stays over the engine's target. Near them the plan refused 29,236 candidates for such keep-outs, 22,191 for a blocked stack layer, 6,645 for an occupied track, 5,905 for a critical neighbour and 3,314 for spacing.

The first revision's worst place, left of the delay memory's lower left corner, is not this start's: its worst sum there is 2.09 mV at the start (2.86 mV on the first revision, where clock buffers sit at the rails' ends) and 1.58 mV after the list.

## Time and memory

| Stage | Time |
|---|---|
| signoff power and drop of the start, four runs on 2 cores each | 138 to 152 s |
| export | 225 s |
| plan, round 1 | 299 s (292 s of engine time) |
| apply, guard and withdrawal, two passes | 54 s |
| verify | 161 s |
| signoff of the augmented block and the record | 491 s and 570 s, side by side |
| whole run | 1,513 s |

The plan run again on its own with `/usr/bin/time` (same export, same list of 3,738 additions) took 300 s and 2.33 GB at its peak. The export's peak memory was not measured.

The picture `runs/firbank_r2_additions.png` (`tools/additions_picture.tcl` on `build/augment_firbank_r2/final/augmented.odb`, halved with `convert -resize 50% -colors 64`) draws the 3,728 additions over the placement, each at least 10 um wide: via stacks as Metal2 squares (red), crossing arrays as TopMetal1 squares (cyan), straps on their own layers.

## Not done

- The run was made once in the main checkout, beside the first revision's third run and the reruns of the other blocks. A clean checkout of 5bbeb19 repeated the revision's flow and this run with byte-identical results (runs/release3.md).
- The export's peak memory was not measured, and the run's time was taken on a loaded machine.
