# Packet switch, full size, augmented block sign-off

include = "signoff/pswitch.limits.toml"
name = "augment-pswitch-$mode-$corner"
design = "blocks/pswitch/pswitch.json"

# DRC of the large die runs past the default time-outs
patience = 3

# The flow sets odb, gds and start for each run
[vars]
mode = "switch"
workload = "test=workload_switch,seed=1"
corner = "slow_1p08V_125C"
odb = "build/pswitch/results/ihp-sg13g2/pswitch/base/6_final.odb"
gds = "build/pswitch/results/ihp-sg13g2/pswitch/base/6_final.gds"
start = "build/pswitch/results/ihp-sg13g2/pswitch/base/6_final.odb"

[files]
synth = "build/pswitch/results/ihp-sg13g2/pswitch/base/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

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

[frozen]
start = "$start"
keep = ["ports", "netlist", "placement", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
except = ["VDD", "VSS"]
reason = "the tool adds supply metal only, and supply_diff.tcl holds VDD and VSS to the start plus the change list"
