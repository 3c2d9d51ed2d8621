# FIR filter bank SRAM placement

source [file join [file dirname [info script]] ../../linkctl/flow/sram_place.tcl]

# Stack the four SRAMs in the middle of the core, in two back-to-back pairs with a channel of
# logic between them. Each pair turns its pin edges away from its own back, so every pin edge
# faces a band of logic: the top band, the channel or the bottom band. The pairs' backs stand one
# row apart, since the SRAMs' edge metal is not drawn for abutment.
place_sram {u_delay_ram.g_column\[0\].g_512x64.u_macro} 153.12 810.36 MX
place_sram {u_delay_ram.g_column\[1\].g_512x64.u_macro} 153.12 615.24 R0
place_sram {u_coef_ram.g_column\[0\].g_512x64.u_macro} 153.12 270.72 MX
place_sram {u_coef_ram.g_column\[1\].g_512x64.u_macro} 153.12 75.6 R0
