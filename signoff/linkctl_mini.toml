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

# The counters are 12 bits and the control register 16 in this configuration, so the register
# read data's top half is 0
[[allow]]
what = "constant_output"
names = ["csr_rdata[16]", "csr_rdata[17]", "csr_rdata[18]", "csr_rdata[19]", "csr_rdata[20]", "csr_rdata[21]", "csr_rdata[22]", "csr_rdata[23]", "csr_rdata[24]", "csr_rdata[25]", "csr_rdata[26]", "csr_rdata[27]", "csr_rdata[28]", "csr_rdata[29]", "csr_rdata[30]", "csr_rdata[31]"]
reason = "no register of this configuration is wider than 16 bits"

# A Gray pointer's top bit equals the binary pointer's, and synthesis keeps one register for both
[[crossing]]
scheme = "synchroniser"
from = ["*_fifo.wr_ptr"]
reason = "top bit of a Gray-coded FIFO write pointer, held in the binary pointer's register, which has the same value"
