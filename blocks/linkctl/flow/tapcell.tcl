# Rows beside the SRAMs

# Cut the rows 5 um clear of each SRAM side: a row left in a gap between two SRAMs gets no
# strap, and the grid builder stops on it (PDN-0179)
cut_rows -halo_width_x 5 -halo_width_y 0
