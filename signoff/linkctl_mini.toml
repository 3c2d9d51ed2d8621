# Smallest link controller sign-off

include = "signoff/linkctl.limits.toml"
name = "linkctl_mini-$mode-$corner"
design = "blocks/linkctl/linkctl_mini.json"

# Drop and current density, once per mode and corner
[vars]
mode = "func"
workload = "test=workload"
corner = "slow_1p08V_125C"

[files]
synth = "build/linkctl_mini/results/ihp-sg13g2/linkctl_mini/base/1_2_yosys.v"
odb = "build/linkctl_mini/results/ihp-sg13g2/linkctl_mini/base/6_final.odb"
gds = "build/linkctl_mini/results/ihp-sg13g2/linkctl_mini/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["blocks/linkctl/flow/linkctl_mini.sdc"]
vars = { LINK_MODE = "func" }

[[mode]]
name = "loopback"
sdc = ["blocks/linkctl/flow/linkctl_mini.sdc"]
vars = { LINK_MODE = "loopback" }

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[power]
mode = "$mode"
corner = "$corner"
workload = "$workload"
