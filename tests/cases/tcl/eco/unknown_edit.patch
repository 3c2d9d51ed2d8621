# Use an edit that does not exist
move_cell u1 0 0
