# Link controller, second revision, sign-off of its own layout

include = "signoff/linkctl.limits.toml"
name = "linkctl_r2_layout-$mode-$corner"
design = "blocks/linkctl_r2/linkctl_r2.json"

# Drop and current density, once per mode and corner
[vars]
mode = "func"
workload = "test=workload"
corner = "slow_1p08V_125C"

# The revision laid out from its RTL with the first revision's flow (make linkctl-r2-layout)
[files]
synth = "build/linkctl_r2_layout/results/ihp-sg13g2/linkctl/base/1_2_yosys.v"
odb = "build/linkctl_r2_layout/results/ihp-sg13g2/linkctl/base/6_final.odb"
gds = "build/linkctl_r2_layout/results/ihp-sg13g2/linkctl/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["blocks/linkctl_r2/linkctl_r2.sdc"]
vars = { LINK_MODE = "func" }

[[mode]]
name = "loopback"
sdc = ["blocks/linkctl_r2/linkctl_r2.sdc"]
vars = { LINK_MODE = "loopback" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[power]
mode = "$mode"
corner = "$corner"
workload = "$workload"
