# Power grid

# Build the platform's own grid
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/pdn.tcl

# Join the SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Cross the SRAMs' Metal4 pins with Metal5 stripes and tie them to TopMetal1
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -macro -name sram -cells [lsort -unique $sram_masters] -voltage_domains {CORE}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
