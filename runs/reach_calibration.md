# Extractor reach calibration

The full-size link controller's start was extracted with probe shapes of every kind the tool adds, placed beside long signal wires, and compared net by net with the start extracted alone. The change of each net's capacitance is set against what the engine's coupling model charges that net today. The run decides how far verify's extractor reaches from added supply metal, and it found that today's engine charges nothing for many of the changes that the extractor makes.

## What was run

The probes went onto the routed start that the augmentation flow exports (`build/augment/export/block.odb` and `block.def`), with the engine of commit f90625b, the coupling and reach tables of commit 440a223 and the generator of commit 2fd58a0. Each batch of probes was written as a change list, replayed with `tcl/apply.tcl` and extracted with `tcl/extract.tcl` exactly as verify extracts the slow corner (capacitance times 1.12).

    pdnaug tools/reach_calibration.tcl -odb block.odb -def block.def -lef sg13g2_tech.lef -lef sg13g2_stdcell.lef \
        -lef RM_IHPSG13_1P_512x32_c2_bm_bist.lef -lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
        -coupling kit/sg13g2_coupling.tsv -reach kit/sg13g2_reach.tsv -out build/reach_final -threads 2 -window 10 -batches 24

The probes are VSS straps 20 um long in their layer's direction (Metal3 0.44 um, Metal4 0.44 um, Metal5 0.40 um, TopMetal1 2.2 um wide), a stack of `pdnaug_Via1_1x2` to `pdnaug_TopVia1_1x2` at one point, and the `pdnaug_TopVia2_2x2` pad pair of a crossing upgrade. Each was placed over a signal wire of 30 um or more and at 0.3 to 12 um from it on either side, where the engine's rule checks found it legal. Within a batch no net lies within 10 um of two probes, so every net that changed belongs to one probe. The table `reach_calibration.tsv` has one row per probe and net, and `reach_calibration_summary.tsv` sums it up per probe kind and layer of the net. A net counts as changed above 0.0005 fF.

Of 677 planned probes, 513 found a legal place. The other 164 are 136 beside Metal1, which carries no signal wire on this block, and 28 on crowded layers (19 via stacks and straps beside Metal4 and Metal5, listed as `no legal place`).

| Probe kind | Rows | Changed | Changed with nothing predicted | Changed outside today's keep-out | Changed outside the reach table | Farthest change | Predicted, unchanged |
|---|---|---|---|---|---|---|---|
| Metal3 strap | 1,336 | 1,186 | 234 | 0 | 0 | 3.96 um | 69 |
| Metal4 strap | 3,095 | 2,842 | 258 | 1 | 0 | 5.00 um | 171 |
| Metal5 strap | 1,276 | 892 | 135 | 0 | 0 | 4.19 um | 270 |
| TopMetal1 strap | 3,252 | 2,994 | 513 | 4 | 0 | 5.28 um | 169 |
| Via stack | 296 | 0 | 0 | 0 | 0 | | 227 |
| TopVia2 pad pair | 918 | 0 | 0 | 0 | 0 | | 795 |

    reach_calibration: of 10173 rows 7914 changed: 1140 with no predicted capacitance, 5 outside today's keep-out, 0 outside the reach table; 1701 predicted but unchanged

## Findings

No via changed any capacitance. The 1,214 rows of via stacks and pad pairs show no change, although the engine charges 1,022 of them, because the extractor skips every via shape, pads included. Straps changed nets on their own layer up to ten tracks away and, on other layers, nets whose lower or left neighbour they cover. The farthest change was 5.28 um, from a TopMetal1 strap to a Metal2 net. Five changes lay outside today's keep-out of ten tracks of the net's own layer (4.2 or 4.8 um), all from TopMetal1 or Metal4 straps at 4.6 to 5.28 um from Metal2 and Metal3 nets. Every change lay within the reach table.

Today's engine charged nothing on 1,140 changed rows. Their changes add up to 19.8 fF in magnitude, 512 of them exceed 0.01 fF, and the largest is -0.258 fF, a Metal4 net 1.99 um from a Metal5 strap. Where both are nonzero (6,766 rows), the extracted change is 0.41 times the predicted one at the 10th percentile, 1.70 times at the median and 4.08 times at the 90th percentile, so the engine charges about half of what the extractor adds. Of the 1,701 rows that the engine charges and the extractor leaves unchanged, 679 are straps beside wires that a nearer shape hides or whose read line they miss. 74 changes are negative, and 3,382 rows changed coupling capacitance as well as the total.

A full-block extraction took 14.4 to 23.1 s (25 extractions, median 18.6 s) and a batch with its replay about 40 s. The whole run took 17 minutes on two threads, beside the run below.

## The core clock's measurement

The run record of the full-size augmentation (Run 4) gives changes of `core_clk` for one 100 um VSS strap beside its 1.1 mm Metal3 wire, but not whether the distances were measured edge to edge or centre to centre, nor the strap's width. They were measured again with 0.40 um straps from x = 1590 to 1690 um, each extracted alone (`-single reach_calibration_core_clk.txt`, table `reach_calibration_core_clk.tsv`).

| Strap | Gap below the wire, edge to edge | core_clk | Run 4 |
|---|---|---|---|
| Metal5 | 2.7 um (3.0 um centre to centre) | no change | |
| Metal5 | 3.0 um | no change | no change at 3.0 um |
| Metal5 | 4.1 um (4.4 um centre to centre) | +0.0202 fF | +0.010 fF at 4.4 um |
| Metal5 | 4.4 um | +0.0202 fF | |
| Metal5 | 6.0, 9.0, 14.0 um | no change | no change |
| Metal4 | 4.1 um (4.4 um centre to centre) | +0.1490 fF | +0.071 fF at 4.4 um |
| Metal4 | 4.4 um | no change | |
| Metal4 | 9.0 um | no change | no change |
| Metal5, Metal4 | 4.4 um above the wire | no change | |

Within this stretch the only Metal3 wire below `core_clk` within ten tracks is net15767 (1676.06 to 1681.54 um, lower edge at y = 223.34 um, 4.0 um below `core_clk`). The extractor pairs the two wires there and reads the layers above and below the pair along net15767's lower edge. A strap changes `core_clk` only where it covers that line. Metal5 pixels are one Metal5 pitch (0.42 um) high, so a Metal5 strap ending 0.2 um below the line still marks it, from 4.1 or 4.4 um. Metal4 pixels are one Metal4 width (0.20 um) high, so a Metal4 strap marks the line from 4.1 um but not from 4.4 um. At 3.0 um a strap lies in the gap between the two wires, which nothing reads, and at 6 um and beyond it lies below the pair. A strap above the wire changes nothing, since the pair is read at its lower wire. Run 4's ratio of Metal4 to Metal5 (7.1) matches this one (7.4), and a Metal4 strap 4.4 um away changes `core_clk` here only when the 4.4 um is measured centre to centre. So Run 4's distances were most likely centre to centre. Its changes are about half of these, as a strap that covered half of net15767's run would give, but its place along the wire and its width are not recorded, so this is not settled.

## The reach charge on the smallest block

The engine now charges each wire from the reach table's `rule` rows, as the specification's Extractor reach describes. The same probes were placed on the start of `linkctl_mini` as the augmentation flow exports it, and the block was extracted once for each of 24 batches. The table was read twice, with the engine before the change (commit 98a1193, which charges from the coupling table) and with the engine and tool of commit 4283d5b, so both rows below rest on the same extractions. Since commit 4283d5b the tool charges only a probe's wires, as the engine charges no via metal, so via probes have no predicted rows.

    pdnaug tools/reach_calibration.tcl -odb block.odb -def block.def -lef sg13g2_tech.lef -lef sg13g2_stdcell.lef \
        -lef RM_IHPSG13_1P_256x16_c2_bm_bist.lef -coupling kit/sg13g2_coupling.tsv -reach kit/sg13g2_reach.tsv \
        -out build/mini/cal -threads 4 -window 10 -batches 24

    reach_calibration: placed 521 probes, 156 found no legal place
    reach_calibration: extracted over charged on 4402 changed rows: 0.37 at the 10th percentile, 0.82 at the median, 1.31 at the 90th
    reach_calibration: of 5826 rows 4421 changed: 19 with no predicted capacitance, 8 outside today's keep-out, 0 outside the reach table; 865 predicted but unchanged

| Charge | Changed nets charged zero | Their change in magnitude | Largest | Extracted over charged, 10th / 50th / 90th percentile |
|---|---|---|---|---|
| coupling table (98a1193) | 849 of 4,421 | 12.7 fF | 0.184 fF | 0.57 / 2.08 / 4.83 |
| reach and rules (4283d5b) | 19 of 4,421 | under 0.06 fF | 0.0087 fF | 0.37 / 0.82 / 1.31 |

Over all changed nets the charge sums to 158 fF against 134 fF extracted. On 497 nets the extracted change is more than 1.3 times the charge, short by 3.55 fF in all and at most 0.051 fF on one net, 186 of them where a Metal4 strap crosses a Metal3 wire. The charge exceeds the extraction mostly where a strap reaches a read line within its pixel but not within the pixel that the extractor's grid gives it, since the grid's origin is not modelled. The 19 nets charged zero changed by at most 0.0087 fF and were not traced further.

The first version of the charge left 99 changed nets at zero. Three causes were found on single nets and fixed: a jog of a Metal2 wire against its layer's direction was not read as a line of its own, a stock TopMetal1 strap within one pixel of a read line was taken to mark it already (so the added strap seemed to change nothing), and a strap that reached a pixel's edge exactly was not counted, although the extractor marked the line (the keep-out strips now take one database unit more to match).

A fresh plan of the same start with both engines (`tcl/plan.tcl`, four threads, the flow's arguments) gave:

| Engine | Planned cut func / loopback | Additions | Capacitance charged to their neighbours | Plan time (engine / wall) |
|---|---|---|---|---|
| 98a1193 | 31.5% / 32.5% | 1,860 | 45.8 fF | 28.5 s / 31.5 s |
| 4283d5b | 31.4% / 32.5% | 1,876 | 121.4 fF | 37.4 s / 40.3 s |

The plans were not applied, guarded or verified, so the judged cut and timing with the new charge are not known. The tables are kept in `build/mini/cal` of the run and not committed.

## The reach charge on the full-size start

The run was repeated on the full link controller's start as the augmentation flow exported it (`build/augment/export/block.odb`, sha256 66c258b2…, copied to the run's own folder first), with the engine and tool of commit 4283d5b, four threads and the same probe settings, and then read again with the engine of commit 98a1193 on the same extractions. The same 513 probes found a legal place and 7,914 nets changed, as in the first run.

    pdnaug tools/reach_calibration.tcl -odb block.odb -def block.def -lef sg13g2_tech.lef -lef sg13g2_stdcell.lef \
        -lef RM_IHPSG13_1P_512x32_c2_bm_bist.lef -lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
        -coupling kit/sg13g2_coupling.tsv -reach kit/sg13g2_reach.tsv -out build/reach_full -threads 4 -window 10 -batches 24

    reach_calibration: extracted over charged on 7906 changed rows: 0.39 at the 10th percentile, 0.91 at the median, 1.32 at the 90th
    reach_calibration: of 9615 rows 7914 changed: 8 with no predicted capacitance, 5 outside today's keep-out, 0 outside the reach table; 1154 predicted but unchanged

| Charge | Changed nets charged zero | Largest of them | Extracted over charged, 10th / 50th / 90th percentile |
|---|---|---|---|
| coupling table (98a1193) | 1,140 of 7,914 | 0.258 fF | 0.42 / 1.69 / 4.09 |
| reach and rules (4283d5b) | 8 of 7,914 | 0.0058 fF | 0.39 / 0.91 / 1.32 |

The charge sums to 281 fF over the changed nets against 248 fF extracted. On 844 nets the extracted change is more than 1.3 times the charge, short by 5.99 fF in all and at most 0.052 fF on one net. By group, the median ratio lies between 0.54 and 1.02, except for TopMetal1 straps beside Metal4 nets (0.33 on 50 nets). Each extraction took 6.5 to 9.6 s and the whole run 7 minutes.

A fresh plan of the same start with both engines (`tcl/plan.tcl`, four threads, the flow's arguments and judge voltages) gave:

| Engine | Planned cut func / loopback | Additions | Capacitance charged to their neighbours | Plan time (engine / wall) | Memory |
|---|---|---|---|---|---|
| 98a1193 | 29.6% / 29.4% | 1,641 | 287 fF | 52.3 s / 60 s | 1.79 GB |
| 4283d5b | 29.6% / 29.4% | 1,615 | 359 fF | 77.7 s / 87 s | 1.81 GB |

Neither plan was applied, guarded or verified. The run's tables are [reach_charge_linkctl.tsv](reach_charge_linkctl.tsv) (one row per probe and net, as the generator wrote it, with the reach charge as `predicted_ff`) and [reach_charge_linkctl_summary.tsv](reach_charge_linkctl_summary.tsv).

## The pixel grid on the full-size start

The engine of commit 0e24324 left no changed net charged at zero. Of the 8 nets that the reach charge of commit 4283d5b charged nothing, and one more that it charged 1e-16 fF, three causes were found by extracting each batch again with node coordinates (`write_spef -coordinates`), comparing the changed nodes, and tracing one net with the extractor's own debug output (`extract_parasitics -debug_net_id`).

| Probe | Net | Extracted (fF) | Cause |
|---|---|---|---|
| 481 Metal4 strap | net12445 (Metal3) | +0.0027 | the strap's pixel column covers the wire's end |
| 171 Metal4 strap | _16053_, net14047 (Metal3) | +0.0008, +0.0018 | the same, on two wires |
| 485 Metal4 strap | _16060_ (Metal3) | +0.0033 | the same |
| 435 Metal3 strap | dout[5] of bank 0, column 2 (Metal3) | +0.0058 | a Metal2 wire ending 0.02 um short of the new read line marks its row |
| 347 Metal3 strap | lane_tx_data[37] (Metal3) | -0.0056 | crossing Metal2 wires cover whole 0.48 um columns of both read lines |
| 348 Metal3 strap | clknet_5_9_1_tx_clk_regs (Metal3) | -0.0019 | the same |
| 354 Metal4 strap | net12199 (Metal4) | +0.0009 | the same |
| 372 TopMetal1 strap | _05067_ (Metal2) | +0.0007 | the wire's partner lies behind two patches, which the engine took as partners |

The extractor rasters every layer on a grid that starts at the lower left corner of the die area, one LEF pitch across the layer's direction and one LEF width along it (`extMain::initPlanes`, `gs::box`). A shape marks every pixel that it touches. The engine had taken the added strap to cover two Metal4 columns centred on it (x 58.72 to 59.68 um for probe 481), where the grid gives 58.56 to 59.52 um, over the last 0.1 um of net12445's Metal3 wire. It had also taken a shape already in place to mark only the line that it overlaps. On the strap's lower edge at y 496.14 um, a Metal2 wire of net142 that ends at y 496.12 um marks the row from 496.0 to 496.2 um, so the new read line of dout[5] has Metal2 below it where the old one had none. Both read lines of lane_tx_data[37] cross two Metal2 wires, which the engine took at their width of 0.2 um each, so the contexts summed the same and the charge came to 1e-16 fF. The extractor sees 0.48 um columns, which overlap a Metal4 column on one line and not on the other.

The extractor's trace of _05067_ shows its 1.04 um Metal2 stub paired with net13069 2.2 um to its left, over patches of _05063_ and _05061_ at 0.76 and 1.24 um:

    measureRC:RC ----- BEGIN -- M2 Dist=2200 (2.200) Len=420 (0.420)
    ...
    [EXTRULE:C] ----- extRule ----- M2 under M6 Width=200 (0.200) Dist=2200 (2.200)

So a patch is no partner. The left edge of net13069 at x 40.7 um lies in the TopMetal1 column from 38.76 to 41.04 um that the strap adds, and the stub gains TopMetal1 above it (`M2 under M6`).

The charge now marks the grid's pixels for the added wire and for every shape in place, and takes a patch as no wire. The reach keep-out's strips now run one pitch of the added layer past each end of a read line, where they ran one pixel P, which is a width for a crossing layer. The same extractions were read with the new charge, and then the run was repeated from an empty folder on a copy of the same database (sha256 66c258b2…), which extracted every batch again with the same changes:

    pdnaug tools/reach_calibration.tcl -odb block.odb -def block.def -lef sg13g2_tech.lef -lef sg13g2_stdcell.lef \
        -lef RM_IHPSG13_1P_512x32_c2_bm_bist.lef -lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
        -coupling kit/sg13g2_coupling.tsv -reach kit/sg13g2_reach.tsv -out build/reach_full -threads 4 -window 10 -batches 24

    reach_calibration: extracted over charged on 7914 changed rows: 0.92 at the 10th percentile, 1.00 at the median, 1.01 at the 90th
    reach_calibration: of 8686 rows 7914 changed: 0 with no predicted capacitance, 5 outside today's keep-out, 0 outside the reach table; 85 predicted but unchanged

| Charge | Changed nets charged zero | Largest of them | Extracted over charged, 10th / 50th / 90th percentile | Predicted but unchanged |
|---|---|---|---|---|
| reach and rules (4283d5b) | 8 of 7,914 | 0.0058 fF | 0.39 / 0.91 / 1.32 | 1,154 |
| grid only, patches as wires | 2 of 7,914 | 0.0056 fF | 0.90 / 0.99 / 1.02 | 120 |
| pixel grid (0e24324) | 0 of 7,914 | | 0.92 / 1.00 / 1.01 | 85 |

The middle row is an intermediate engine that was not committed. Its two zeros (_05067_, and net2982 beside a patch of net4075) led to the patch rule. Every extraction of the new run equals the one of the first, row for row. The charge sums to 250 fF over the changed nets against 248 fF extracted. By group of probe layer and net layer the median ratio lies between 0.96 and 1.01. The 85 nets charged and unchanged hold 0.13 fF in all, at most 0.015 fF on one.

Some nets still change far more than they are charged. On 45 nets the extracted change is more than 1.3 times the charge, short by 0.77 fF in all. The largest shortfalls are net12816 (Metal5, a Metal5 strap 1.04 um away, charged 0.208 fF, extracted -0.497 fF) and lane_tx_data[104] (a Metal5 wire 2.46 um above a Metal5 strap, charged 0.0033 fF, extracted -0.258 fF). Both are changes of the wire's own layer. The extractor's trace of net12816 (`-debug_net_id`, without and with the probes of batch 9) measures a 73.67 um stretch paired at 1.9 um four times without the strap. With it, those measurements cover 73.67, 66.875, 62.395 and 73.67 um, and the strap is paired with the net over 6.795 um only, although it runs 20 um beside it. So the extractor drops part of the net's length when the strap splits its pairs, which the charge does not model, and the change is negative. The other shortfalls were not traced. Each extraction took 6.5 to 10.3 s and the run 7 minutes 17 s.

The main branch's export of the same block now writes a path table with a `window_ns` column, which the engine of this run does not read, so a plan was made with this change applied to the engine of main's commit 9896345 and compared with that engine alone (`tcl/plan.tcl`, four threads, the flow's arguments and judge voltages):

| Engine | Planned cut func / loopback | Additions | Capacitance charged to their neighbours | Plan time (engine / wall) | Memory |
|---|---|---|---|---|---|
| 9896345 | 29.6% / 29.4% | 1,615 | 359 fF | 63.0 s / 70 s | 1.76 GB |
| 9896345 with the pixel grid | 29.6% / 29.4% | 1,635 | 319 fF | 70.1 s / 78 s | 1.78 GB |

Neither plan was applied, guarded or verified. The run's tables are again [reach_charge_linkctl.tsv](reach_charge_linkctl.tsv) and [reach_charge_linkctl_summary.tsv](reach_charge_linkctl_summary.tsv), as the generator wrote them.

## Not checked

- Metal1 carries no signal wire on the link controller, so no probe tested it.
- TopMetal2 was probed only through the pad pair, since the tool adds no TopMetal2 wire.
- Only the slow corner was extracted. The fast corner's SPEF differs by its scale alone (0.88 against 1.12).
- A change beyond 10 um of every probe would count as "near no probe". There was none, but the window bounds what the run can see.
- The probes are straps and vias of the tool's widths and kinds, not its own candidates, and they were legal only by the engine's own rule checks. The DRC deck was not run on them.
- The first section's predictions are those of the engine of that run.
- The plans made with the reach charge were not applied, so its effect on the judged cut and on timing after verify is not known.
- The pixel grid was not run on `linkctl_mini`, whose figures above are those of commit 4283d5b.
- The patch rule rests on the extractor's trace of one net, the reduced case of `reach_pixel_case` and the calibration's two nets. Whether a patch is drawn on the layer maps was not tested apart from whether it is paired.

## Encryption engine's start

The same run on the start of the encryption engine's second revision (stock flow run 8), with the engine of commit 5cbf9fa:

    pdnaug tools/reach_calibration.tcl -odb block.odb -def block.def -lef sg13g2_tech.lef -lef sg13g2_stdcell.lef \
        -coupling kit/sg13g2_coupling.tsv -reach kit/sg13g2_reach.tsv -out build/reach_aead_r2 -threads 4 -window 10 -batches 24

    reach_calibration: extracted over charged on 6420 changed rows: 0.90 at the 10th percentile, 0.99 at the median, 1.02 at the 90th
    reach_calibration: of 7058 rows 6420 changed: 0 with no predicted capacitance, 3 outside today's keep-out, 0 outside the reach table; 99 predicted but unchanged

`block.odb` and `block.def` are the export of the tool's run on that start (`build/augment_aead_r2/export`). None of the 6,420 nets that the probes changed is charged zero, and extracted over charged is 0.90, 0.99 and 1.02 at the 10th percentile, the median and the 90th. Each of the 25 extractions took 11.5 to 14.7 s, beside a CI run. The tables are `runs/reach_charge_aead_r2.tsv` and `runs/reach_charge_aead_r2_summary.tsv`, written by `tools/reach_calibration.tcl`.

## Encryption engine's third revision

The same run on the start of the third revision (its stock flow run 1), with the engine of commit d156371, on the export of the tool's run on that start (`build/augment_aead_r3/export`):

    pdnaug tools/reach_calibration.tcl -odb block.odb -def block.def -lef sg13g2_tech.lef -lef sg13g2_stdcell.lef \
        -coupling kit/sg13g2_coupling.tsv -reach kit/sg13g2_reach.tsv -out build/reach_aead_r3 -threads 4 -window 10 -batches 24

    reach_calibration: extracted over charged on 7657 changed rows: 0.93 at the 10th percentile, 1.00 at the median, 1.01 at the 90th
    reach_calibration: of 8521 rows 7657 changed: 0 with no predicted capacitance, 10 outside today's keep-out, 0 outside the reach table; 62 predicted but unchanged

None of the 7,657 nets that the probes changed is charged zero. The 25 extractions took 8.9 to 14.8 s each, beside other runs. The tables are `runs/reach_charge_aead_r3.tsv` and `runs/reach_charge_aead_r3_summary.tsv`, written by `tools/reach_calibration.tcl`.

## Zero charge in the reach of kept-clear nets

The engine now admits a wire inside the reach of a kept-clear net when the block as read, with every addition left out, leaves that net exactly as it was (the specification's Zero charge in the reach). This run checks the rule against the extractor, with every change of a net's capacitance counted however small. It probes the ECO start of the link controller's second revision, whose plan stops at 23.0% with the reach of the change's failing paths kept clear (`build/eco_linkctl_r2/augment/export`, its `block.odb`, `block.def`, `nets.tsv`, `paths.tsv` and power tables).

    pdnaug tools/reach_calibration.tcl -odb block.odb -def block.def -lef sg13g2_tech.lef -lef sg13g2_stdcell.lef \
        -lef RM_IHPSG13_1P_512x32_c2_bm_bist.lef -lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
        -coupling kit/sg13g2_coupling.tsv -reach kit/sg13g2_reach.tsv -nets nets.tsv -paths paths.tsv \
        -power "func slow power_func_slow.tsv" -power "loopback slow power_loopback_slow.tsv" \
        -out build/reach_zero -threads 4 -window 10 -batches 16

With `-nets` the tool draws the plan's keep-outs with `plan_grid -rounds 0`, which keeps 3,161 nets clear here (the ECO plan keeps 4,703, because it also protects the 196 nets that the old list names, with their cones). It then walks the long wires of the 1,375 clock nets and nets of failing paths and tries VSS straps of the tool's widths beside, over and across each of them (the distances of the first run, 0.3 to 6 um), and keeps a strap only where `check_shape` finds it legal and names the wire's net among those it was admitted beside at zero charge. Of 259,408 straps tried, 222 were admitted, in 16 batches. A change counts above 0 fF (`-threshold`, 1e-9 fF in effect, below the SPEF's six digits).

Pairs are placed before the keep-outs are drawn, so that both probes are judged by the rules alone. The shadow lies beside the wire on its own layer, 0.3 or 0.5 um away with the shadowed probe 0.3 um behind it, or across a Metal3 wire on Metal4 under a TopMetal1 probe. The shadowed probe alone must change the net on the block as read. Each group of pairs is extracted twice, with the shadows alone and with both probes, and the shadows are then read into the engine as additions, where the shadowed probes are checked again. Pairs over a Metal2 wire and pairs with a 5 um Metal4 shadow found no legal place on this block.

    reach_calibration: placed 222 probes admitted at zero charge after 259408 checks, and 40 pairs
    reach_calibration: wrote 3619 rows to .../reach_calibration_zero.tsv (0 changed nets near no probe, 0 near two probes and left out)
    reach_calibration: admitted probes: 3579 rows, 1164 kept-clear nets admitted at zero charge, 0 of them changed; 2407 nets changed, 0 of them charged zero (largest 0.000000 fF)
    reach_calibration: pairs: 40, the shadowed probe refused with its shadow in place in 40 and charged zero there by the model in 34; the shadow held in 34 and broke in 6
    reach_calibration: PASS: every net that the admitted probes changed was charged

| Probe | Probes | Kept-clear nets admitted | Of them changed | Nets changed | Charged zero |
|---|---|---|---|---|---|
| Metal3 strap | 41 | 90 | 0 | 482 | 0 |
| Metal4 strap | 14 | 26 | 0 | 326 | 0 |
| Metal5 strap | 112 | 306 | 0 | 1,308 | 0 |
| TopMetal1 strap | 55 | 742 | 0 | 291 | 0 |
| all | 222 | 1,164 (706 nets) | 0 | 2,407 | 0 |

Every one of the 1,164 kept-clear nets beside an admitted probe kept its extracted capacitance to the last digit. 162 of them were admitted on their own layer, behind a nearer wire of the start, and 1,002 on another layer. Every net that a probe changed was charged, and extracted over charged is 0.90, 1.00 and 1.01 at the 10th percentile, the median and the 90th. No changed net lay away from every probe, so the threshold of zero found no change that the window misses.

| Pair | Pairs | Shadowed probe alone (fF) | Refused with its shadow in place | Charged with its shadow (fF) | Extracted with its shadow (fF) |
|---|---|---|---|---|---|
| on Metal3 | 17 | 0.122 to 0.314 | 17 | 0 | 0 |
| on Metal4 | 15 | 0.142 to 0.277 | 15 | 0 | 0 |
| on Metal5 | 2 | 0.214 to 0.304 | 2 | 0 | 0 |
| across Metal3 | 6 | 0.0029 to 0.0148 | 6 | 0.0026 to 0.0106 | -0.0004 to 0.0112 |

On the wire's own layer the shadow held in all 34 pairs. The net changed by exactly nothing between the shadow alone and both probes, as the charge with the shadow in place says, and still the engine refused every shadowed probe, since that shadow was an addition. Across a Metal3 wire the 0.44 um Metal4 shadow covers only part of the TopMetal1 probe's 2.28 um pixel columns, so the shadow is partial by design. The charge with it in place is within 0.0013 fF of the extraction in five pairs. In the sixth (clknet_6_27_0_rx_domain_clk_regs) the charge is 0.0026 fF and the extracted change -0.00045 fF, with -0.009 fF of coupling. That pair was not traced. No pair tested a full shadow on another layer.

Since no net that an admitted probe changed was charged zero, the rule was not narrowed. A first run with 23 pairs (before the pairs across Metal3 and at 0.5 um were added) gave the same result, with one pair over a Metal2 wire whose Metal4 shadow was partial (charged 0.0159 fF with the shadow in place, extracted 0.0156 fF). The 22 extractions took 6.8 to 8.7 s each and the run 7 minutes 44 s on four threads. The tables were then written again with the committed tool of commit 5a063dc, which placed the same probes, wrote the same change lists and reused those extractions: [reach_calibration_zero.tsv](reach_calibration_zero.tsv), one row per admitted probe and net and one per pair, and [reach_calibration_zero_summary.tsv](reach_calibration_zero_summary.tsv).

### The plan with the rule

The plan of the same ECO start with the old list released (`tcl/plan.tcl` with the flow's arguments, `-target_pct 67 -release old/changes.def`), before and after the rule:

| Engine | Cut func / loopback | Additions | Old additions given back | Admitted in a reach | Plan time (engine / wall) | Memory |
|---|---|---|---|---|---|---|
| 4b922e9 | 23.0% / 22.9% | 1,368 | 211 | | 34.6 s / 42 s | 1.88 GB |
| 5a063dc | 32.9% / 32.7% | 1,661 | 167 | 297 | 95.8 s / 104 s | 2.41 GB |

Both stopped with no legal candidate left, and both were run once on a machine shared with other runs (`/usr/bin/time -v`). The engine of commit 3327738, before the judgement skipped the charge's values, gave the same list in 116.3 s. The longer plan comes from the charge worked out on the block as read for every wire and strap piece in a reach (12.3 million look-ups in one instrumented run, 1.17 million of them computed), and from the candidates that the rule lets through (1,353 in the first round against 644). The second list was then applied to the export's `block.odb` with `tcl/apply.tcl`, extracted with `tcl/extract.tcl` at the slow corner with node coordinates as the flow's guard extracts, and compared with the flow's own guard extraction of the start (`build/eco_linkctl_r2/augment/guard_start/slow.spef`):

    guard: 4703 of 4703 guarded nets are extracted in the start (0 have no parasitics there)
    guard: PASS: the extracted capacitance of all 4703 guarded nets is unchanged

So none of the 297 additions admitted in a reach, nor any other addition, changed a guarded net. The list was not verified, so its timing and judged cut are not known.

### Not checked

- The kept-clear nets came from the budgets alone. The ECO plan also protects the nets that its old list names, which this run does not read.
- The threshold of zero is bounded by the SPEF, which prints six digits of each total (0.0001 fF on a net of 20 fF).
- Only the slow corner was extracted, and the probes were legal only by the engine's own rules. The DRC deck was not run on them.
- The probes are straps of the tool's widths that the search found admitted, not the plan's own candidates.
- No pair tested a shadow that covers a probe on another layer completely.
- The plan with the rule was guarded but not verified or judged.
