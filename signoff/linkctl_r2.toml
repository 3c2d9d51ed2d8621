# Link controller, second revision, sign-off of its ECO

include = "signoff/linkctl.limits.toml"
name = "linkctl_r2-$mode-$corner"
design = "blocks/linkctl_r2/linkctl_r2.json"

# Drop and current density, once per mode and corner. The ECO flow's result folder is given
# with -D eco=FOLDER.
[vars]
mode = "func"
workload = "test=workload"
corner = "slow_1p08V_125C"
eco = "build/linkctl_r2/eco"

# The revision's RTL synthesized with the first revision's settings, and the routed ECO
[files]
synth = "build/linkctl_r2/synth/results/ihp-sg13g2/linkctl/base/1_2_yosys.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[frozen]
start = "build/linkctl/results/ihp-sg13g2/linkctl/base/6_final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO adds the hold muxes and their select buffers and reroutes the changed nets; no start cell moves or goes, and the tree, pins and outline stay"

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
