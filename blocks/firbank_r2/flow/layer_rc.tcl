# Layer parasitics for the flow's estimates, at sign-off's RC corners
#
# The platform's setRC.tcl gives one nominal resistance and capacitance per layer for every
# corner. Sign-off extracts the routed block with the kit's nominal rules and scales every
# capacitance by FIRBANK_RC_SCALE_SLOW at the slow corner and FIRBANK_RC_SCALE_FAST at the fast
# one, the spread of the kit's other rule sets. With nominal estimates, the repairs close a
# timing that sign-off then reads about 1 ns worse at the slow corner. This file sets the
# platform's values, then each corner's capacitances scaled as sign-off scales them. Resistances
# stay nominal, as in sign-off.

source $::env(PLATFORM_DIR)/setRC.tcl

set scales [dict create slow $::env(FIRBANK_RC_SCALE_SLOW) fast $::env(FIRBANK_RC_SCALE_FAST)]
foreach corner $::env(CORNERS) {
  if {![dict exists $scales $corner]} {
    error "layer_rc.tcl: no capacitance scale for corner $corner"
  }
}

# Read the platform's layer and wire values, so that none is copied here
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $stream] "\n"]
close $stream
set scaled 0
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  set command [lindex $words 0]
  if {$command ni {set_layer_rc set_wire_rc} || [lsearch -exact $words -capacitance] < 0} {
    continue
  }
  set at [expr {[lsearch -exact $words -capacitance] + 1}]
  set capacitance [lindex $words $at]
  if {![string is double -strict $capacitance]} {
    error "layer_rc.tcl: unparsed capacitance in '$line'"
  }
  foreach corner $::env(CORNERS) {
    set copy [lreplace $words $at $at [expr {$capacitance * [dict get $scales $corner]}]]
    $command {*}[lrange $copy 1 end] -corner $corner
  }
  incr scaled
}
if {$scaled == 0} {
  error "layer_rc.tcl: no capacitance found in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "layer_rc.tcl: $scaled layer and wire capacitances scaled per corner"
