# FIR filter bank, second revision, start and augmented

include = "signoff/firbank_r2.limits.toml"
name = "augment-firbank_r2-$mode-$corner"
design = "blocks/firbank_r2/firbank_r2.json"

# The flow sets odb, gds and start for each run
[vars]
mode = "filter"
workload = "test=workload_filter,seed=1"
corner = "slow_1p08V_125C"
odb = "build/firbank_r2/results/ihp-sg13g2/firbank_r2/base/6_final.odb"
gds = "build/firbank_r2/results/ihp-sg13g2/firbank_r2/base/6_final.gds"
start = "build/firbank_r2/results/ihp-sg13g2/firbank_r2/base/6_final.odb"

[files]
synth = "build/firbank_r2/results/ihp-sg13g2/firbank_r2/base/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

[[mode]]
name = "filter"
sdc = ["blocks/firbank_r2/flow/firbank_r2.sdc"]
vars = { FIRBANK_MODE = "filter" }

[[mode]]
name = "test"
sdc = ["blocks/firbank_r2/flow/firbank_r2.sdc"]
vars = { FIRBANK_MODE = "test" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[power]
mode = "$mode"
corner = "$corner"
workload = "$workload"

# Except the supply nets, because the frozen check reads special nets with signal nets and
# would count every added strap as a rerouted VDD or VSS
[frozen]
start = "$start"
keep = ["ports", "netlist", "placement", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
except = ["VDD", "VSS"]
reason = "the tool adds supply metal only, and supply_diff.tcl holds VDD and VSS to the start plus the change list"
