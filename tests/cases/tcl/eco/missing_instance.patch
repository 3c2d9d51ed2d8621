# Name an instance that is not there
add_cell eco_buffer sg13g2_buf_1
disconnect u9 A
