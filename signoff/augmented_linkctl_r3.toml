# Link controller after the third revision's netlist drop: ECO start and augmented

include = "signoff/linkctl.limits.toml"
name = "augment-linkctl_r3-$mode-$corner"
design = "blocks/linkctl_r3/linkctl_r3.json"

# The flow sets odb, gds and start for each run
[vars]
mode = "func"
workload = "test=workload"
corner = "slow_1p08V_125C"
odb = "build/eco_linkctl_r3/dump/6_final.odb"
gds = "build/eco_linkctl_r3/dump/6_final.gds"
start = "build/eco_linkctl_r3/dump/6_final.odb"

[files]
synth = "build/linkctl_r3/synth/results/ihp-sg13g2/linkctl/base/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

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

# Supply wires are excepted, because the frozen check reads special nets with
# signal nets and would count every added strap as a rerouted VDD or VSS
[frozen]
start = "$start"
keep = ["ports", "netlist", "placement", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
except = ["VDD", "VSS"]
reason = "the tool adds supply metal only, and supply_diff.tcl holds VDD and VSS to the start plus the change list"
