# Netlist patch for idle lane words
# Usage: ECO_IN=start.odb ECO_PATCH=out.patch openroad -no_splash -no_init -exit idle_lane_patch.tcl

proc fail {message} {
  puts "idle_lane_patch: FAIL: $message"
  exit 1
}

foreach name {ECO_IN ECO_PATCH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {[catch {read_db $::env(ECO_IN)} message]} { fail "cannot read $::env(ECO_IN): $message" }
set block [ord::get_db_block]

# Cells of the change, and muxes on each select buffer
set mux_master sg13g2_mux2_1
set buffer_master sg13g2_buf_2
set select_loads 16

# Find the lane register and its valid bit
set lane {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tx\.lane_data\\\[([0-9]+)\\\]\$_} [$inst getName] -> bit]} {
    if {[dict exists $lane $bit]} { fail "two registers hold lane bit $bit" }
    dict set lane $bit $inst
  }
}
if {![dict size $lane]} { fail "no lane register u_tx.lane_data in $::env(ECO_IN)" }
set valid_bit [tcl::mathfunc::max {*}[dict keys $lane]]
if {[dict size $lane] != $valid_bit + 1} { fail "lane register has [dict size $lane] bits, its top bit is $valid_bit" }
puts "idle_lane_patch: lane register of $valid_bit data bits and a valid bit"

# Find the frame's valid flag in the last transmit stage
set t3_valid ""
foreach inst [$block getInsts] {
  if {[regexp {^u_tx\.t3_valid\$_} [$inst getName]]} { set t3_valid $inst }
}
if {$t3_valid eq ""} { fail "no register u_tx.t3_valid" }
set select_net [[$t3_valid findITerm Q] getNet]
if {$select_net eq "NULL"} { fail "[$t3_valid getName] drives no net" }

# Order the data bits along the die, so that each select buffer serves neighbouring muxes
set bits {}
for {set bit 0} {$bit < $valid_bit} {incr bit} {
  set inst [dict get $lane $bit]
  foreach pin {D Q} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} { fail "[$inst getName]/$pin is on no net" }
  }
  lassign [$inst getLocation] x y
  lappend bits [list $bit $x $y]
}
set bits [lsort -integer -index 1 $bits]

# Write the edits
# A mux takes the start's D net on A1, since that net already carries the frame's bit whenever
# t3_valid is high, and the register's own output on A0.
set handle [open $::env(ECO_PATCH) w]
puts $handle "# Idle lane words hold the last frame, written by idle_lane_patch.tcl from $::env(ECO_IN)"
set group 0
set muxes 0
foreach entry $bits {
  lassign $entry bit
  if {$muxes % $select_loads == 0} {
    set select eco_lane_select_$group
    puts $handle ""
    puts $handle "# Select buffer $group"
    puts $handle "add_cell ${select}_buffer $buffer_master"
    puts $handle "add_net $select"
    puts $handle "connect ${select}_buffer A [$select_net getName]"
    puts $handle "connect ${select}_buffer X $select"
    incr group
  }
  set inst [dict get $lane $bit]
  set name [$inst getName]
  set hold eco_lane_hold_$bit
  puts $handle "# Lane bit $bit"
  puts $handle "add_cell ${hold}_mux $mux_master"
  puts $handle "add_net $hold"
  puts $handle "disconnect $name D"
  puts $handle "connect ${hold}_mux A1 [[[$inst findITerm D] getNet] getName]"
  puts $handle "connect ${hold}_mux A0 [[[$inst findITerm Q] getNet] getName]"
  puts $handle "connect ${hold}_mux S $select"
  puts $handle "connect ${hold}_mux X $hold"
  puts $handle "connect $name D $hold"
  incr muxes
}
close $handle
puts "idle_lane_patch: wrote $::env(ECO_PATCH): $muxes muxes ($mux_master) and $group select buffers ($buffer_master)"
