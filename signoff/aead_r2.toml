# AES-GCM engine, second revision, sign-off

include = "signoff/aead.limits.toml"
name = "aead_r2-$mode-$corner"
design = "blocks/aead_r2/aead_r2.json"

# Drop and current density, once per mode and corner
[vars]
mode = "encrypt"
workload = "test=workload_encrypt"
corner = "slow_1p08V_125C"

[files]
synth = "build/aead_r2/results/ihp-sg13g2/aead_r2/base/1_2_yosys.v"
odb = "build/aead_r2/results/ihp-sg13g2/aead_r2/base/6_final.odb"
gds = "build/aead_r2/results/ihp-sg13g2/aead_r2/base/6_final.gds"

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
