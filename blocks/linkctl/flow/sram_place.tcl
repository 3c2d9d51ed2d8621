# SRAM placement helper

# Place an SRAM at x y (um from the core's lower left corner) with its pin edge down (R0) or
# up (MX), and keep cells 20 um clear of the pin edge and 5 um clear of the sides.
proc place_sram {name x y orientation} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set location [list [expr {[ord::dbu_to_microns [$core xMin]] + $x}] [expr {[ord::dbu_to_microns [$core yMin]] + $y}]]
  place_macro -macro_name $name -location $location -orientation $orientation

  set box [[$block findInst $name] getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set top [ord::dbu_to_microns [$box yMax]]
  if {$orientation eq "R0"} {
    create_blockage -region [list [expr {$left - 5}] [expr {$bottom - 20}] [expr {$right + 5}] $bottom]
  } else {
    create_blockage -region [list [expr {$left - 5}] $top [expr {$right + 5}] [expr {$top + 20}]]
  }
  create_blockage -region [list [expr {$left - 5}] $bottom $left $top]
  create_blockage -region [list $right $bottom [expr {$right + 5}] $top]
}
