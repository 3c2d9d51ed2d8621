# Ask for a master that the kit lacks
add_cell eco_buffer sg13g2_buf_1
add_cell eco_other sg13g2_no_such_cell
