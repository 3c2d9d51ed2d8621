# AES-GCM engine, third revision, sign-off

include = "signoff/aead.limits.toml"
name = "aead_r3-$mode-$corner"
design = "blocks/aead_r3/aead_r3.json"

# Drop and current density, once per mode and corner
[vars]
mode = "encrypt"
workload = "test=workload_encrypt"
corner = "slow_1p08V_125C"

[files]
synth = "build/aead_r3/results/ihp-sg13g2/aead_r3/base/1_2_yosys.v"
odb = "build/aead_r3/results/ihp-sg13g2/aead_r3/base/6_final.odb"
gds = "build/aead_r3/results/ihp-sg13g2/aead_r3/base/6_final.gds"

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
