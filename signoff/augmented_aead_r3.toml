# AES-GCM engine, third revision, start and augmented

include = "signoff/aead.limits.toml"
name = "augment-aead_r3-$mode-$corner"
design = "blocks/aead_r3/aead_r3.json"

# The flow sets odb, gds and start for each run
[vars]
mode = "encrypt"
workload = "test=workload_encrypt"
corner = "slow_1p08V_125C"
odb = "build/aead_r3/results/ihp-sg13g2/aead_r3/base/6_final.odb"
gds = "build/aead_r3/results/ihp-sg13g2/aead_r3/base/6_final.gds"
start = "build/aead_r3/results/ihp-sg13g2/aead_r3/base/6_final.odb"

[files]
synth = "build/aead_r3/results/ihp-sg13g2/aead_r3/base/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

[[mode]]
name = "encrypt"
sdc = ["blocks/aead/flow/aead.sdc"]

[[mode]]
name = "decrypt"
sdc = ["blocks/aead/flow/aead.sdc"]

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
