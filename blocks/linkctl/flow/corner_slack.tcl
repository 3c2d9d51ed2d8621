# Final slack at each corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Read the final report's own extraction at both corners
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Report setup and hold
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_worst_slack -max -corner $corner -digits 3
  report_tns -max -corner $corner -digits 3
  report_worst_slack -min -corner $corner -digits 3
  report_tns -min -corner $corner -digits 3
}
