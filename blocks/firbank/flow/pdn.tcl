# Power grid

# Join the cell and SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The stripes repeat every 8 rows (30.24 um), which is also a whole number of Metal4 and Metal5
# tracks, and each net's stripe lies half a pitch from the other's.
define_pdn_grid -name core -voltage_domains {CORE} -pins {TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -spacing 13.92 -pitch 30.24 -offset 7.56 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -spacing 13.92 -pitch 30.24 -offset 7.56 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 27.24 -pitch 60.48 -offset 22.68 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 3.0 -spacing 27.24 -pitch 60.48 -offset 22.68 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# Cross the SRAMs' Metal4 supply pins with Metal5 stripes and tie them to TopMetal1
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -macro -name sram -cells [lsort -unique $sram_masters] -voltage_domains {CORE}
add_pdn_stripe -grid sram -layer Metal5 -width 1.2 -spacing 6.36 -pitch 15.12 -offset 3.78
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
