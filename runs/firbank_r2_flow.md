# Filter bank, second revision: stock flow

The second revision (`firbank_r2`) has the first revision's RTL, floorplan, grid and hooks, with three flow settings and a longer mission clock (`blocks/firbank_r2/flow/config.mk`, `firbank_r2.sdc`). The first revision and its records stay as they are (runs/firbank_flow.md, runs/firbank_start.md, runs/firbank_augment.md). The revision was frozen at commit 7ea144a (`blocks/firbank_r2/manifest.sha256`) after its first flow run and before the tool ran on it.

## Why the clock moved

Signoff read the first revision's routed start 2.06 ns short of its 10.5 ns clock, while the flow's own final extraction read 1.02 ns short and the repairs at global routing found no setup violation. Two causes add up:

- The repairs estimate every wire with the platform's nominal layer capacitance (`setRC.tcl`). Signoff extracts with the kit's nominal rules and then scales every capacitance by 1.12 at the slow corner and 0.88 at the fast one (`signoff help timing`, corners and parasitics). The worst paths run through single-strength gates driving 170 to 500 fF, so 12% more capacitance costs about 1 ns on them.
- Detailed routing detours around the SRAM pairs after the last repair (the first revision's flow record).

Four probes of the first revision gave the stock repair a setup margin for both causes at once (runs/firbank_flow.md, Probes with a setup margin). The best of them, at 11.5 ns with a margin of 2 ns, read 0.63 ns short in signoff on one endpoint, but one hold path into an SRAM's data input missed by 56 ps at the fast corner. In that probe the flow's own hold slack at the fast corner fell from above the 0.1 ns margin at global routing to -0.039 ns after detailed routing, and signoff's smaller capacitance at the fast corner took another 17 ps.

## The revision

| Setting | First revision | Second revision | Why |
|---|---|---|---|
| layer parasitics for the repairs | the platform's, one set for both corners | `layer_rc.tcl`: the platform's values with the capacitance scaled by 1.12 at slow and 0.88 at fast | the repairs see the capacitance that signoff judges |
| `SETUP_SLACK_MARGIN` | none | 2.0 ns | the detours after the last repair |
| `HOLD_SLACK_MARGIN` | 0.1 ns | 0.2 ns | the SRAM inputs' hold slack lost about 0.14 ns from global to detailed routing in the probe |
| mission clock `clk` | 10.5 ns | 11.5 ns | the probes' best period |
| synthesis period (`ABC_CLOCK_PERIOD_IN_PS`) | 10,500 ps | 10,500 ps, unchanged | the synthesized netlist stays the first revision's, byte for byte |

`layer_rc.tcl` reads the platform's `setRC.tcl` and sets each corner's values from it with `set_layer_rc -corner` and `set_wire_rc -corner`, so no kit value is copied. The flow loads it through `LAYER_PARASITICS_FILE` at every stage. Resistance stays nominal, as in signoff. The signoff limits (`signoff/firbank_r2.limits.toml`) follow the period: the longest clock and `max_delay_ns` at 11.5 ns and the port budgets at 40% of it (4.6 ns).

## Runs that set the clock

Three runs started together from the same settings, 5 cores each. Run A is `make firbank-r2` into `build/firbank_r2`. Runs B and C were copies of the settings outside the repository with one change each, judged with copies of `signoff/firbank_r2.toml` pointing at them (`signoff run ... --only timing`).

| Run | clk (ns) | setup margin (ns) | flow's final slack, slow setup and fast hold (ns) | signoff's setup slack, slow (ns) | endpoints missing | signoff's hold slack, fast (ns) |
|---|---|---|---|---|---|---|
| A, the start | 11.5 | 2.0 | +0.543, +0.078 | -0.424 | 1 | +0.092 |
| B | 11.5 | 1.0 | +0.459, +0.167 | -0.513 | 1 | +0.148 |
| C | 11.0 | 1.0 | -0.018, +0.180 | -1.022 | 5 | +0.179 |

Every run routed with no violation and no antenna violation. With signoff's capacitance in the repairs, the gap between the flow's final figure and signoff's on the worst path fell from 2.06 - 1.02 = 1.04 ns to 0.97 ns, so the detours, not the capacitance, now make most of it. Run A reads 0.42 ns short of 11.5 ns (3.7% of the period) on one endpoint of 2,464, which is within a few percent of its limit, and its hold is clean at every corner, so it is the start. Its worst path is the same kind as in every earlier run:

    fail setup/filter/slow_1p08V_125C: -0.42417 ns (at least 0), returned[7]$_DFF_PN0_/Q to u_mac.sample[1][63]$_DFFE_PP_/D; 1 of 2464 endpoints miss, by 0.4242 ns in all

| Figure | First revision, run 5 | Second revision, run A |
|---|---|---|
| standard cells, fill aside | 27,910 | 29,175 |
| of which repair and hold buffers, by instance name | 2,055 | 3,346 |
| of which tree buffers and inverters | 725 | 698 |
| of which antenna diodes | 1,473 | 1,473 |
| standard-cell area | 0.350 mm2 | 0.370 mm2 |
| signal wire, vias | 1,397,874 um, 156,907 | 1,451,471 um, 166,371 |
| flow time on 5 or 6 cores | about 14 minutes | 24 minutes beside two other runs (detailed routing 15 minutes) |

The cell counts come from one script over both final databases (fill, decap and macros aside; repair buffers by the names `place*`, `hold*`, `rebuffer*`, `split*`, `wire*`, `input*` and `output*`), so the first revision's buffer count differs from the one in its flow record, which counted by another rule. The placement picture is `runs/firbank_r2_placement.png`, the flow's own placement image of run A (saved again with the flow's `save_images.tcl` on the final database, since the report stage's images were not kept) halved with `convert -resize 50% -colors 64`. The SRAMs and the bands of logic stand as in the first revision (`runs/firbank_placement.png`).

## Platform-grid variant

`make firbank-r2-platform-grid` ran the same settings with the platform's grid (`build/firbank_r2_platform_grid`, 4 cores). It has the same synthesized netlist (`1_2_yosys.v` identical), routed with no violation, and ended at +1.221 ns setup and +0.139 ns hold in the flow's own view. Its drop is in the start's record.

## Not done or not met

- Signoff's slew and capacitance checks still fail at every corner (109 slew and 119 capacitance pins at slow), as on the first revision. The stock repairs do not see the detoured wires.
- Runs B and C are probes with one setting each, not starts; only three settings were tried.
