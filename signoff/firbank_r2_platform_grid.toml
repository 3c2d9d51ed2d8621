# FIR filter bank, second revision, on the platform's grid, for its drop

include = "signoff/firbank_r2.limits.toml"
name = "firbank_r2_platform_grid-$mode-$corner"
design = "blocks/firbank_r2/firbank_r2.json"

# The same netlist and floorplan as the block, with the platform's grid in place of its own
[vars]
mode = "filter"
workload = "test=workload_filter,seed=1"
corner = "slow_1p08V_125C"

[files]
synth = "build/firbank_r2_platform_grid/results/ihp-sg13g2/firbank_r2/base/1_2_yosys.v"
odb = "build/firbank_r2_platform_grid/results/ihp-sg13g2/firbank_r2/base/6_final.odb"
gds = "build/firbank_r2_platform_grid/results/ihp-sg13g2/firbank_r2/base/6_final.gds"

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
