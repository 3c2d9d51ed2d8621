# Final slack at each corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Read the final report's own extraction at both corners
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Report setup and hold
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  puts [format "corner %s setup %.3f tns %.3f hold %.3f" $corner $setup $tns $hold]
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
