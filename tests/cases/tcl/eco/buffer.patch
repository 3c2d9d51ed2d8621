# Put a buffer between the two inverters of the patch block
add_cell eco_buffer sg13g2_buf_1
add_net eco_n1
disconnect u2 A
connect eco_buffer A n1
connect eco_buffer X eco_n1
connect u2 A eco_n1
