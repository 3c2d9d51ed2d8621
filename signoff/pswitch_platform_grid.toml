# Packet switch, full size, on the platform's grid, for its drop region by region

include = "signoff/pswitch.limits.toml"
name = "pswitch_platform_grid-$mode-$corner"
design = "blocks/pswitch/pswitch.json"

# DRC of the large die runs past the default time-outs
patience = 3

# Drop and current density, once per mode and corner
[vars]
mode = "switch"
workload = "test=workload_switch,seed=1"
corner = "slow_1p08V_125C"

[files]
synth = "build/pswitch_platform_grid/results/ihp-sg13g2/pswitch/base/1_2_yosys.v"
odb = "build/pswitch_platform_grid/results/ihp-sg13g2/pswitch/base/6_final.odb"
gds = "build/pswitch_platform_grid/results/ihp-sg13g2/pswitch/base/6_final.gds"

[[mode]]
name = "switch"
sdc = ["blocks/pswitch/flow/pswitch.sdc"]
vars = { PSWITCH_MODE = "switch", PSWITCH_PERIOD = "14.0" }

[[mode]]
name = "loopback"
sdc = ["blocks/pswitch/flow/pswitch.sdc"]
vars = { PSWITCH_MODE = "loopback", PSWITCH_PERIOD = "14.0" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[power]
mode = "$mode"
corner = "$corner"
workload = "$workload"
