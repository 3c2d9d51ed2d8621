# Give connect too few names
add_cell eco_buffer sg13g2_buf_1
connect eco_buffer A
