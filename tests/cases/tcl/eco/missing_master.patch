# Name a master that the libraries lack
add_cell eco_buffer sg13g2_nosuch_1
