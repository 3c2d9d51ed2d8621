# Link controller, third revision, sign-off of its ECO

include = "signoff/linkctl.limits.toml"
name = "linkctl_r3-$mode-$corner"
design = "blocks/linkctl_r3/linkctl_r3.json"

# Drop and current density, once per mode and corner. The ECO flow's result folder is given
# with -D eco=FOLDER.
[vars]
mode = "func"
workload = "test=workload"
corner = "slow_1p08V_125C"
eco = "build/linkctl_r3/eco"

# The revision's RTL synthesized with the first revision's settings, and the routed ECO
[files]
synth = "build/linkctl_r3/synth/results/ihp-sg13g2/linkctl/base/1_2_yosys.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[frozen]
start = "build/linkctl/results/ihp-sg13g2/linkctl/base/6_final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO adds the saturation gates, their AND trees and buffers and reroutes the changed nets; no start cell moves or goes, and the tree, pins and outline stay"

[[mode]]
name = "func"
sdc = ["blocks/linkctl_r3/linkctl_r3.sdc"]
vars = { LINK_MODE = "func" }

[[mode]]
name = "loopback"
sdc = ["blocks/linkctl_r3/linkctl_r3.sdc"]
vars = { LINK_MODE = "loopback" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[power]
mode = "$mode"
corner = "$corner"
workload = "$workload"
