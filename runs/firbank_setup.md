# Filter bank, setting up the tool's run

The tool's run on `firbank` was set up from the user guide alone, as a block owner who had never used the tool would do it. The guide, the README and the specification were read, and every other file only where one of them named it. Two settings files were written. The tool itself was not run on the block, since its first run must be the recorded one on the frozen block. Only checks that change nothing were run: `signoff validate` and `make -n augment BLOCK=firbank`. The block's stock-flow results in `build/firbank/results/ihp-sg13g2/firbank/base/` were read as they stood on 23 December 2026 at 10:20 UTC, before the block was frozen.

## What was done

1. The guide's table of inputs was followed. The routed database, its GDS and the synthesized netlist come from the stock flow's results folder. The SRAM is `RM_IHPSG13_1P_512x64_c2_bm_bist`, whose slow and fast Liberty files (`_slow_1p08V_125C.lib`, `_fast_1p32V_m55C.lib`) are in the kit's SRAM library. The power tables and the judge's voltages are made by the flow with signoff, so nothing was prepared by hand.
2. The block's two modes were taken from its SDC, which selects the mode from the environment variable `FIRBANK_MODE` (`filter` or `test`) and otherwise builds the flow's mux clocks. The guide's Modes section covers this. The flow writes one small SDC for each mode that sets the variable.
3. The supply pins were checked against the guide's rule that the nets are fed at block pins on the highest layer. The DEF's PINS section gives VDD and VSS on TopMetal2 only (`+ LAYER TopMetal2 ( -561780 -1500 ) ( 561780 1500 )`, and so on).
4. The signoff configuration `signoff/augmented_firbank.toml` was written. The guide only lists the variables that the flow sets and names another block's configuration to copy, which was opened. The block's own `signoff/firbank.toml` cannot serve, because its `[files]` name the stock results, so the augmented block would never be judged. The new file includes `signoff/firbank.limits.toml`, takes `odb`, `gds` and `start` as variables, names both modes with their `FIRBANK_MODE` values and the SRAM, and has the `[frozen]` section with VDD and VSS excepted, which bar 4 needs and the guide never mentions.
5. The flow's settings `flows/firbank.mk` were written. The guide names its settings but gives the format only through another block's file, which was opened.
6. The set-up was checked without running anything.

       $ make -n augment BLOCK=firbank          (before flows/firbank.mk existed)
       flows/augment.mk:10: flows/firbank.mk: No such file or directory
       make: *** No rule to make target 'flows/firbank.mk'.  Stop.

       $ signoff validate signoff/augmented_firbank.toml
       The keys, types and limits are valid. No check was run.

       $ signoff validate /tmp/bad_augmented_firbank.toml     (a copy with frozen.exceptt)
       SIGNOFF ERROR: unknown setting frozen.exceptt (did you mean frozen.except?); 'signoff help settings' lists them
       (exit status 2)

       $ make -n augment BLOCK=firbank
       cmake -S . -B build/engine -DCMAKE_BUILD_TYPE=Release > /dev/null
       cmake --build build/engine -j 4 --target pdnaug
       tclsh flows/augment.tcl -block firbank -dir build/augment_firbank \
         -start_odb build/firbank/results/ihp-sg13g2/firbank/base/6_final.odb -start_gds build/firbank/results/ihp-sg13g2/firbank/base/6_final.gds \
         -signoff signoff/augmented_firbank.toml -modes 'filter {FIRBANK_MODE filter} test=workload_filter test {FIRBANK_MODE test} test=workload_test' -sdc 'blocks/firbank/flow/firbank.sdc' \
         -macros 'RM_IHPSG13_1P_512x64_c2_bm_bist' -decks 'drc lvs' -missed report \
         -cores 4 -rounds 3 -target_pct 67 -pdnaug build/engine/pdnaug

   `signoff validate signoff/firbank.toml` also passes. The recorded run is `make augment BLOCK=firbank` on the frozen block. The core count is left at the flow's 4, which asks for eight cores while the four signoff runs go side by side.
7. The user guide was fixed for each finding below. It now has subsections on a grid of your own, the signoff configuration and setting up a new block, with the faults met first, and an example settings file.

## The block's grid

The block has its owner's own grid, which the guide does not address. The routed DEF gives these special wires. The grid script `blocks/firbank/flow/pdn.tcl` was not read.

| Layer | Direction | Width | Pitch of one net | Note |
|---|---|---|---|---|
| Metal1 | horizontal | 0.44 um | every row | rails |
| Metal4 | vertical | 1.2 um | 30.24 um | VDD and VSS 15.12 um apart, across the core |
| Metal5 | horizontal | 1.2 um | varies | over the SRAMs and between them |
| TopMetal1 | vertical | 3.0 um | 60.48 um | with a 5 um ring |
| TopMetal2 | horizontal | 3.0 um | 60.48 um | with a 5 um ring, and the supply pins |

The platform's grid has Metal1 rails and TopMetal1 and TopMetal2 straps at 75.6 um. The candidate kinds of the specification (section Candidates) are described around that grid's stacks and columns, and no test block has a grid of its own, so how many candidates the engine finds on this one is not known before its run.

## Findings

| # | Where in the guide | Wrong, silent or missing | What was needed | Fix in the guide |
|---|---|---|---|---|
| 1 | Running the whole flow | The settings file is to be written "on the model of `flows/linkctl_lite.mk`", another block's file. The form of `AUGMENT_MODES` (a Tcl list of triples) and the usual folders are not given | `flows/linkctl_lite.mk` was opened | an example `flows/NAME.mk` |
| 2 | Workload activity and power | "`signoff/augmented_linkctl_lite.toml` is one to copy". Silent that `[files]` must take `odb` and `gds` from the variables, that the block's own configuration cannot serve, and that bar 4 needs a `[frozen]` section with VDD and VSS excepted and `start` as its database | `signoff/augmented_linkctl_lite.toml` was opened | a new subsection Signoff configuration with a full example and the reason for `[frozen]` |
| 3 | Modes, Running the whole flow | Silent that the flow's mode names and variables must be those of the configuration's `[[mode]]` entries, and on what the workload string may be | `signoff help function` | a sentence in each |
| 4 | Workload activity and power | "the testbench and the SDC must agree" does not say where the bench's period comes from. Signoff adds `+period_ns` of the design description's first clock to every bench run, and its power check wants the clock with the most registers at the SDC's period within 1%. The block's description gives `clk` 10.0 ns and its SDC and limits 8.5 ns | `signoff help function` and `signoff help layout` | the rule stated, with what to make equal |
| 5 | Preparing your block | Silent on a grid of the owner's own: what the engine takes as grid, where it is fed, how to check the pins, and that only the platform's grid has been run | the specification (sections Grid model, Candidates, Free space and rules) and the block's DEF | a new subsection Your own grid |
| 6 | Step 2, Running the whole flow | The rules file is "the place for settings of your own block", but the flow has no option for one | `grep rules flows/augment.tcl` (the flow's own script): the flow always gives `kit/sg13g2_rules.tcl` | a sentence in both sections that a rules file of your own needs the steps by hand |
| 7 | Running the whole flow | `-decks` defaults to none, and the guide does not say that a full run should give `drc lvs`, which bar 3 needs | the specification (section Bars) | a sentence |
| 8 | none | The faults of a first set-up are not listed: a missing settings file, an unreadable configuration, a refused workload | the make and signoff runs above | a new subsection Setting up a new block, with each fault |
| 9 | Limits | Wrong: "Metal4 vertical straps are not generated, and a strap ... is refused whole rather than cut short". The specification (section Candidates) has vertical straps and strap pieces, as does the README's known issue 11 | the specification | bullet removed |
| 10 | Limits | Wrong: the full-size block "was last judged before the reach table and the guard", the reduced block's cut is "24.89%", and "the ECO of the second release ... is not built". The README gives both blocks' bars met (28.47% and 28.25% full, 36.29% and 36.56% reduced, 28.90% and 28.89% at release 2) and the ECO built | the README | bullets removed, and a bullet that only the platform's grid has been run |
| 11 | Limits | Wrong: "The keep-out covers the other inputs of each cell that drives a decisive net, one level deep only". Plan's own table gives `-side_depth` 3 and `-protect_depth` 8 | the guide's Step 2 | bullet corrected |
| 12 | Limits | Wrong: the origin of the extractor's pixel grid "is not" modelled. The guide's own section Coupling and reach tables and the specification (section Extractor reach) say that the charge follows that grid from the die's lower left corner | the guide and the specification | bullet removed |
| 13 | Step 2 | "On a 33,000-cell block `plan_grid` took 2,024 s with 1.4 GB", where the README's known issue 5 and the plan time record give 170 s and 1.59 GB for the plan step | the README | figure replaced |
| 14 | Signoff configuration, Running the whole flow | The workload was named `test=workload_filter`, as the guide's examples name theirs. The design description lists that run as `+test=workload_filter +seed=1`, and signoff refused it before the tool started: `power.workload is plusargs, or one of the bench's runs: test=workload_filter,seed=1, ...`. Found by the first `make augment BLOCK=firbank`, which stopped in the start's power runs, before the tool planned | the signoff message | the rule and the fault stated; `flows/firbank.mk` and `signoff/augmented_firbank.toml` name `test=workload_filter,seed=1` |

Outside the guide, the specification's section Coupling budget holds a leftover merge marker (a line of `=======`) between an older table, which has lost its top border, and the current one. The specification is not among the files of this set-up, so it was left as it is.

## Not settled without running the tool

- The clock period of the power check. The design description runs `clk` at 10.0 ns and the SDC signs off 8.5 ns, so signoff's power check in mode `filter` may refuse `test=workload_filter`. Either the description's period becomes the SDC's when the block is frozen, or the workload carries `+period_ns=8.5` ahead of the one that signoff adds. Both are the flow's author's files, and neither was changed. Mode `test` runs `test_clk` at the bench's own 15.0 ns, which is the SDC's.
- The candidates on the owner's grid. Whether the engine's kinds find room beside Metal4 stripes 15.12 um apart, and which share of the cut each gives, shows only in the recorded run (the plan's `families` line and `summary.txt`).
- Calibration on this grid. The engine and signoff both feed the nets at their TopMetal2 pins, but their agreement within 5% has been shown only on the platform's grid.
- The run time. The guide gives times for the reduced link controller only. The block's 1.29 mm2 die and about 30,000 cells are near the full link controller's size, so about the same time is expected but was not measured.
