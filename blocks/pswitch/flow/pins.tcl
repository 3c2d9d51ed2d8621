# Packet switch pin placement

# Put each port's pins on the core's side edge beside the channel that its SRAM's pins face,
# so that no port route has to cross the SRAM pairs, which block both vertical layers. The
# clocks, resets, test mode and statistics port go on the top and bottom edges over the
# crossbar band.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_centre [expr {[ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$core dx]] / 2.0}]
set halo 10.0

# Collect the SRAMs by column, each with its port and the edge its pins face
set columns [dict create left {} right {}]
set band_left [ord::dbu_to_microns [$core xMin]]
set band_right [ord::dbu_to_microns [$core xMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_port\\?\[(\d+)\\?\]} [$inst getName] -> port]} {
    error "pins.tcl: no port index in SRAM [$inst getName]"
  }
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set side [expr {$x0 + $x1 < 2 * $core_centre ? "left" : "right"}]
  if {$side eq "left"} { set band_left [expr {max($band_left, $x1)}] } else { set band_right [expr {min($band_right, $x0)}] }
  set facing [expr {[$inst getOrient] eq "MX" ? "up" : "down"}]
  dict lappend columns $side [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]] $port $facing]
}

# Count the ports and each port's field widths from the pins
foreach name {in_valid in_dest in_data} {
  set bits($name) [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] "$name\\\[*"]]
}
set ports $bits(in_valid)
if {$ports == 0 || $bits(in_dest) % $ports || $bits(in_data) % $ports} {
  error "pins.tcl: $ports ports with $bits(in_dest) destination and $bits(in_data) data pins"
}
set dest_bits [expr {$bits(in_dest) / $ports}]
set data_bits [expr {$bits(in_data) / $ports}]

# Give each port the channel between its SRAM's pin edge and the next SRAM or the core's edge
set placed 0
dict for {side srams} $columns {
  set srams [lsort -real -index 0 $srams]
  set count [llength $srams]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $srams $i] y0 y1 port facing
    if {$facing eq "down"} {
      set low [expr {$i == 0 ? $die_bottom : [lindex $srams [expr {$i - 1}] 1]}]
      set high $y0
    } else {
      set low $y1
      set high [expr {$i == $count - 1 ? $die_top : [lindex $srams [expr {$i + 1}] 0]}]
    }
    set low [expr {max($low, $core_bottom) + $halo}]
    set high [expr {min($high, $core_top) - $halo}]
    if {$high - $low < 40} {
      error "pins.tcl: port $port has a channel of [format %.1f [expr {$high - $low}]] um on the $side edge"
    }
    set pins {}
    foreach name {in_valid in_ready out_valid out_ready} {
      lappend pins [$block findBTerm "$name\[$port\]"]
    }
    foreach {name width} [list in_dest $dest_bits out_src $dest_bits in_data $data_bits out_data $data_bits] {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend pins [$block findBTerm "$name\[[expr {$port * $width + $bit}]\]"]
      }
    }
    if {[lsearch -exact $pins NULL] >= 0} {
      error "pins.tcl: a pin of port $port is missing"
    }
    set_io_pin_constraint -pin_names [lmap pin $pins { $pin getName }] \
      -region $side:[format %.2f $low]-[format %.2f $high]
    incr placed [llength $pins]
  }
}

# Keep the shared pins over the band
set shared {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(clk|test_clk|test_mode|rst_n|stats_rst_n|stat_address|stat_data)(\[|$)} [$bterm getName]]} {
    lappend shared [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $shared -region bottom:[format %.2f $band_left]-[format %.2f $band_right]
puts "pins.tcl: $placed port pins beside their channels, [llength $shared] over the band from x\
 [format %.1f $band_left] to [format %.1f $band_right]"
