# Link controller SRAM placement

source [file join [file dirname [info script]] sram_place.tcl]

# Receive bank 0 along the top edge, pins down
place_sram {u_rx.g_bank\[0\].u_bank.g_sram.g_row\[0\].g_column\[0\].g_256x32.u_macro} 10.0 697.7 R0
place_sram {u_rx.g_bank\[0\].u_bank.g_sram.g_row\[0\].g_column\[1\].g_256x32.u_macro} 446.64 697.7 R0
place_sram {u_rx.g_bank\[0\].u_bank.g_sram.g_row\[0\].g_column\[2\].g_256x32.u_macro} 883.28 697.7 R0
place_sram {u_rx.g_bank\[0\].u_bank.g_sram.g_row\[0\].g_column\[3\].g_256x32.u_macro} 1319.92 697.7 R0

# Receive bank 1 across the middle, pins up, so that both banks face the receiver
place_sram {u_rx.g_bank\[1\].u_bank.g_sram.g_row\[0\].g_column\[0\].g_256x32.u_macro} 10.0 393.12 MX
place_sram {u_rx.g_bank\[1\].u_bank.g_sram.g_row\[0\].g_column\[1\].g_256x32.u_macro} 446.64 393.12 MX
place_sram {u_rx.g_bank\[1\].u_bank.g_sram.g_row\[0\].g_column\[2\].g_256x32.u_macro} 883.28 393.12 MX
place_sram {u_rx.g_bank\[1\].u_bank.g_sram.g_row\[0\].g_column\[3\].g_256x32.u_macro} 1319.92 393.12 MX

# Replay buffer back to back with bank 1, pins down to the transmitter
place_sram {u_tx.u_replay_buffer.g_sram.g_row\[0\].g_column\[0\].g_512x32.u_macro} 10.0 201.78 R0
place_sram {u_tx.u_replay_buffer.g_sram.g_row\[0\].g_column\[1\].g_512x32.u_macro} 446.64 201.78 R0
place_sram {u_tx.u_replay_buffer.g_sram.g_row\[0\].g_column\[2\].g_512x32.u_macro} 883.28 201.78 R0
place_sram {u_tx.u_replay_buffer.g_sram.g_row\[0\].g_column\[3\].g_512x32.u_macro} 1319.92 201.78 R0
