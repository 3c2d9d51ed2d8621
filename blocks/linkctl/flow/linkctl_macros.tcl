# Link controller SRAM placement

source [file join [file dirname [info script]] sram_place.tcl]

# Receive banks along the top edge, pins down
place_sram {u_rx.g_bank\[1\].u_bank.g_sram.g_row\[0\].g_column\[0\].g_256x32.u_macro} 60.0 474.68 R0
place_sram {u_rx.g_bank\[1\].u_bank.g_sram.g_row\[0\].g_column\[1\].g_256x32.u_macro} 486.64 474.68 R0
place_sram {u_rx.g_bank\[0\].u_bank.g_sram.g_row\[0\].g_column\[0\].g_256x32.u_macro} 913.28 474.68 R0
place_sram {u_rx.g_bank\[0\].u_bank.g_sram.g_row\[0\].g_column\[1\].g_256x32.u_macro} 1339.92 474.68 R0
place_sram {u_rx.g_bank\[0\].u_bank.g_sram.g_row\[0\].g_column\[2\].g_256x32.u_macro} 1766.56 474.68 R0
place_sram {u_rx.g_bank\[0\].u_bank.g_sram.g_row\[0\].g_column\[3\].g_256x32.u_macro} 2193.2 474.68 R0

# Rest of bank 1 and the replay buffer along the bottom edge, pins up
place_sram {u_rx.g_bank\[1\].u_bank.g_sram.g_row\[0\].g_column\[2\].g_256x32.u_macro} 60.0 0.0 MX
place_sram {u_rx.g_bank\[1\].u_bank.g_sram.g_row\[0\].g_column\[3\].g_256x32.u_macro} 486.64 0.0 MX
place_sram {u_tx.u_replay_buffer.g_sram.g_row\[0\].g_column\[0\].g_512x32.u_macro} 913.28 0.0 MX
place_sram {u_tx.u_replay_buffer.g_sram.g_row\[0\].g_column\[1\].g_512x32.u_macro} 1339.92 0.0 MX
place_sram {u_tx.u_replay_buffer.g_sram.g_row\[0\].g_column\[2\].g_512x32.u_macro} 1766.56 0.0 MX
place_sram {u_tx.u_replay_buffer.g_sram.g_row\[0\].g_column\[3\].g_512x32.u_macro} 2193.2 0.0 MX
