# FIR filter bank, second revision, sign-off

include = "signoff/firbank_r2.limits.toml"
name = "firbank_r2-$mode-$corner"
design = "blocks/firbank_r2/firbank_r2.json"

# Drop and current density, once per mode and corner
[vars]
mode = "filter"
workload = "test=workload_filter,seed=1"
corner = "slow_1p08V_125C"

[files]
synth = "build/firbank_r2/results/ihp-sg13g2/firbank_r2/base/1_2_yosys.v"
odb = "build/firbank_r2/results/ihp-sg13g2/firbank_r2/base/6_final.odb"
gds = "build/firbank_r2/results/ihp-sg13g2/firbank_r2/base/6_final.gds"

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
