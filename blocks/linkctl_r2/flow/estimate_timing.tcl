# Lane register timing before and after the patch, on estimated wires
# Usage: ESTIMATE_ODB=netlist.odb LINK_MODE=func|loopback openroad -no_splash -no_init -exit estimate_timing.tcl

read_db $::env(ESTIMATE_ODB)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. linkctl_r2.sdc]
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set block [ord::get_db_block]

# Put each unplaced cell at the median place of the placed cells on its nets
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} continue
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 50} continue
    foreach other [$net getITerms] {
      if {[[$other getInst] getPlacementStatus] in {NONE UNPLACED}} continue
      lassign [[$other getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  $inst setLocation [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "estimate_timing: placed $moved unplaced cells by their neighbours"

# Time the lane register on placement estimates
estimate_parasitics -placement
set lane [get_pins -quiet {u_tx.lane_data*/D}]
puts "estimate_timing: [llength $lane] lane register data pins"
set setup 1
set hold 1
foreach pin $lane {
  set setup [expr {min($setup, [get_property $pin slack_max])}]
  set hold [expr {min($hold, [get_property $pin slack_min])}]
}
puts [format "estimate_timing: %s: worst setup slack %.3f ns; lane register setup %.3f ns, hold %.3f ns" \
  $::env(LINK_MODE) [expr {[sta::worst_slack_cmd max] * 1e9}] $setup $hold]
