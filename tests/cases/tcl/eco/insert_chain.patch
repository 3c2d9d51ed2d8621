# Put three buffers in a row in front of u2
add_cell eco_first sg13g2_buf_1
add_cell eco_middle sg13g2_buf_1
add_cell eco_last sg13g2_buf_1
add_net eco_n2
add_net eco_n3
add_net eco_n4
disconnect u2 A
connect eco_first A n1
connect eco_first X eco_n2
connect eco_middle A eco_n2   # only added cells on its nets
connect eco_middle X eco_n3
connect eco_last A eco_n3
connect eco_last X eco_n4
connect u2 A eco_n4
