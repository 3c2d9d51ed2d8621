# FIR filter bank on the platform's grid, for its drop

include = "signoff/firbank.limits.toml"
name = "firbank_platform_grid-$mode-$corner"
design = "blocks/firbank/firbank.json"

# The same netlist and floorplan as the block, with the platform's grid in place of its own
[vars]
mode = "filter"
workload = "test=workload_filter,seed=1"
corner = "slow_1p08V_125C"

[files]
synth = "build/firbank_platform_grid/results/ihp-sg13g2/firbank/base/1_2_yosys.v"
odb = "build/firbank_platform_grid/results/ihp-sg13g2/firbank/base/6_final.odb"
gds = "build/firbank_platform_grid/results/ihp-sg13g2/firbank/base/6_final.gds"

[[mode]]
name = "filter"
sdc = ["blocks/firbank/flow/firbank.sdc"]
vars = { FIRBANK_MODE = "filter" }

[[mode]]
name = "test"
sdc = ["blocks/firbank/flow/firbank.sdc"]
vars = { FIRBANK_MODE = "test" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[power]
mode = "$mode"
corner = "$corner"
workload = "$workload"
