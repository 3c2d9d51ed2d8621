# SRAM pin antennas

# The router's antenna check sees no gate behind an SRAM pin in the GDS, so every net across
# an SRAM edge gets its own diode: beside the SRAM input, or beside each gate that an output drives.
proc add_diode {block master net x y} {
  set name "sram_antenna_[incr ::sram_diodes]"
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set ::sram_diodes 0

# Place diodes at the pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $block $master $net [$box xMin] [$box yMin]
      continue
    }
    foreach sink [$net getITerms] {
      set gate [$sink getInst]
      if {[$sink isInputSignal] && ![[$gate getMaster] isBlock]} {
        lassign [$gate getLocation] x y
        add_diode $block $master $net $x $y
      }
    }
  }
}
puts "Placed $::sram_diodes diodes at SRAM pins"

# Legalize them
global_connect
detailed_placement
check_placement -verbose
