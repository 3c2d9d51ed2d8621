# Smallest link controller SRAM placement

source [file join [file dirname [info script]] sram_place.tcl]

# Receive banks on the top and bottom edges, pins facing the logic
place_sram {u_linkctl.u_rx.g_bank\[0\].u_bank.g_sram.g_row\[0\].g_column\[0\].g_256x16.u_macro} 171.84 463.34 R0
place_sram {u_linkctl.u_rx.g_bank\[1\].u_bank.g_sram.g_row\[0\].g_column\[0\].g_256x16.u_macro} 171.84 0.0 MX
