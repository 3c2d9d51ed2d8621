# AES-GCM engine sign-off

include = "signoff/aead.limits.toml"
name = "aead-$mode-$corner"
design = "blocks/aead/aead.json"

# Drop and current density, once per mode and corner
[vars]
mode = "encrypt"
workload = "test=workload_encrypt"
corner = "slow_1p08V_125C"

[files]
synth = "build/aead/results/ihp-sg13g2/aead/base/1_2_yosys.v"
odb = "build/aead/results/ihp-sg13g2/aead/base/6_final.odb"
gds = "build/aead/results/ihp-sg13g2/aead/base/6_final.gds"

# Both modes time the same constraints, and differ in their workload only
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
