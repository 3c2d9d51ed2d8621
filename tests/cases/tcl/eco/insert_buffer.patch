# Put a buffer in front of u2
add_cell eco_buffer sg13g2_buf_1
add_net eco_n2
disconnect u2 A
connect eco_buffer A n1
connect eco_buffer X eco_n2   # drives u2 alone
connect u2 A eco_n2
