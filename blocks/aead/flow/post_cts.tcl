# Timing repair after the tree

# Read the constraints again on the built tree, so that port budgets count from the mean
# clock arrival. Deleting the clock first drops every budget and bound that named it.
delete_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(AEAD_SDC)
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
