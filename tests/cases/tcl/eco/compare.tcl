# Patched database against its start
# Usage: ECO_START=start.odb ECO_PATCHED=netlist.odb openroad -no_splash -no_init -exit compare.tcl

proc fail {message} {
  puts "compare: FAIL: $message"
  exit 1
}

proc snapshot {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cells {}
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    dict set cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient] $pins]
  }
  set wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    dict set wires [$net getName] $data
  }
  return [list $cells $wires]
}

lassign [snapshot $::env(ECO_START)] start_cells start_wires
lassign [snapshot $::env(ECO_PATCHED)] patched_cells patched_wires

# Compare the cells
dict for {name state} $start_cells {
  if {![dict exists $patched_cells $name]} { fail "cell $name is gone" }
  lassign $state status location orient pins
  lassign [dict get $patched_cells $name] new_status new_location new_orient new_pins
  if {$status ne $new_status || $location ne $new_location || $orient ne $new_orient} { fail "cell $name moved" }
  if {$name eq "u2"} {
    if {[dict get $new_pins A] ne "eco_n2"} { fail "u2/A is on [dict get $new_pins A], not eco_n2" }
  } elseif {$pins ne $new_pins} {
    fail "cell $name changed its connections"
  }
}
if {![dict exists $patched_cells eco_buffer]} { fail "eco_buffer was not added" }
lassign [dict get $patched_cells eco_buffer] status
if {$status ni {NONE UNPLACED}} { fail "eco_buffer is $status, not unplaced" }
puts "compare: every start cell keeps its place, u2 moved to eco_n2, eco_buffer is unplaced"

# Compare the wires
dict for {name data} $start_wires {
  if {![dict exists $patched_wires $name] || [dict get $patched_wires $name] ne $data} { fail "the wire of $name changed" }
}
puts "compare: PASS: [dict size $start_wires] wires are unchanged"
