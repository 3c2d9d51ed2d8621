# Rows beside the SRAMs

# Cut the rows 5 um clear of each SRAM side and 1 um clear of its top and bottom. The SRAMs'
# edges lie off the row grid, and a rail left on the row below one would overlap it.
cut_rows -halo_width_x 5 -halo_width_y 1
