# Netlist patch for saturating receive counters
# Usage: ECO_IN=start.odb ECO_PATCH=out.patch openroad -no_splash -no_init -exit saturate_patch.tcl

proc fail {message} {
  puts "saturate_patch: FAIL: $message"
  exit 1
}

foreach name {ECO_IN ECO_PATCH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {[catch {read_db $::env(ECO_IN)} message]} { fail "cannot read $::env(ECO_IN): $message" }
set block [ord::get_db_block]

# Cells of the change
set or_master sg13g2_or2_1
set and_master sg13g2_and4_1
set last_and_master sg13g2_and2_1
set buffer_master sg13g2_buf_2
set buffer_loads 16
set counters {accepted_frames bad_frames ahead_frames duplicate_frames nak_requests event_drops overflows}
set width 32

# Find the counter registers
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_rx\.([a-z_]+)\\\[([0-9]+)\\\]\$_} [$inst getName] -> counter bit]} {
    if {$counter ni $counters} continue
    if {[dict exists $registers $counter $bit]} { fail "two registers hold bit $bit of u_rx.$counter" }
    dict set registers $counter $bit $inst
  }
}
foreach counter $counters {
  if {![dict exists $registers $counter]} { fail "no register u_rx.$counter in $::env(ECO_IN)" }
  set bits [dict size [dict get $registers $counter]]
  if {$bits != $width} { fail "u_rx.$counter has $bits bits, not $width" }
  for {set bit 0} {$bit < $width} {incr bit} {
    if {![dict exists $registers $counter $bit]} { fail "u_rx.$counter has no bit $bit" }
    set inst [dict get $registers $counter $bit]
    foreach pin {D Q} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} { fail "[$inst getName]/$pin is on no net" }
    }
  }
}
puts "saturate_patch: [llength $counters] receive counters of $width bits"

set handle [open $::env(ECO_PATCH) w]
puts $handle "# Receive counters saturate, written by saturate_patch.tcl from $::env(ECO_IN)"
set cells 0
set reconnected 0

foreach counter $counters {
  set prefix eco_sat_$counter
  puts $handle ""
  puts $handle "# Counter $counter"

  # Order the bits along the die, so that each buffer serves neighbouring gates
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lassign [[dict get $registers $counter $bit] getLocation] x y
    lappend bits [list $bit $x $y]
  }
  set bits [lsort -integer -index 1 $bits]

  # Reduce the outputs four at a time
  set level {}
  foreach entry $bits {
    lappend level [[[dict get $registers $counter [lindex $entry 0]] findITerm Q] getNet]
  }
  set level [lmap net $level { $net getName }]
  set stage 0
  while {[llength $level] > 1} {
    set next {}
    set index 0
    for {set first 0} {$first < [llength $level]} {incr first 4} {
      set inputs [lrange $level $first [expr {$first + 3}]]
      set gate ${prefix}_all_${stage}_$index
      set master [expr {[llength $inputs] == 4 ? $and_master : $last_and_master}]
      if {[llength $inputs] ni {2 4}} { fail "$counter: cannot reduce [llength $inputs] inputs in one gate" }
      puts $handle "add_cell ${gate}_and $master"
      puts $handle "add_net $gate"
      foreach pin {A B C D} net $inputs {
        if {$net ne ""} { puts $handle "connect ${gate}_and $pin $net" }
      }
      puts $handle "connect ${gate}_and X $gate"
      lappend next $gate
      incr index
      incr cells
    }
    set level $next
    incr stage
  }
  set full [lindex $level 0]

  # Force every bit high once the counter is full
  set loads 0
  set group 0
  foreach entry $bits {
    if {$loads % $buffer_loads == 0} {
      set select ${prefix}_full_$group
      puts $handle "add_cell ${select}_buffer $buffer_master"
      puts $handle "add_net $select"
      puts $handle "connect ${select}_buffer A $full"
      puts $handle "connect ${select}_buffer X $select"
      incr group
      incr cells
    }
    set bit [lindex $entry 0]
    set inst [dict get $registers $counter $bit]
    set name [$inst getName]
    set gate ${prefix}_$bit
    puts $handle "add_cell ${gate}_or $or_master"
    puts $handle "add_net $gate"
    puts $handle "disconnect $name D"
    puts $handle "connect ${gate}_or A [[[$inst findITerm D] getNet] getName]"
    puts $handle "connect ${gate}_or B $select"
    puts $handle "connect ${gate}_or X $gate"
    puts $handle "connect $name D $gate"
    incr loads
    incr cells
    incr reconnected
  }
}
close $handle
puts "saturate_patch: wrote $::env(ECO_PATCH): $cells cells added, $reconnected registers reconnected"
