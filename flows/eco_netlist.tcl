# Netlist edits of an ECO
# Usage: ECO_IN=start.odb ECO_PATCH=edits.patch ECO_OUT=folder openroad -no_splash -no_init -exit flows/eco_netlist.tcl
#
# A patch holds one edit a line, and '#' starts a comment:
#   add_cell INST MASTER, add_net NET, connect INST PIN NET, disconnect INST PIN,
#   remove_cell INST, remove_net NET
# Names are written as the database spells them, escapes included. Every line is checked
# against the database and the lines before it first, and any fault stops the run before
# anything is written.

proc fail {message} {
  puts "eco_netlist: FAIL: $message"
  exit 1
}

foreach name {ECO_IN ECO_PATCH ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {ECO_IN ECO_PATCH} {
  if {![file readable $::env($name)]} { fail "$name $::env($name) cannot be read" }
}
set out $::env(ECO_OUT)

# Read the start
if {[catch {read_db $::env(ECO_IN)} message]} { fail "cannot read $::env(ECO_IN): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(ECO_IN) holds no block" }
set db [ord::get_db]
puts "eco_netlist: read $::env(ECO_IN) ([llength [$block getInsts]] instances, [llength [$block getNets]] nets)"

# Read the edits
set words {add_cell 3 add_net 2 connect 4 disconnect 3 remove_cell 2 remove_net 2}
set edits {}
set handle [open $::env(ECO_PATCH)]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  regsub {#.*$} $line {} line
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields]} continue
  set verb [lindex $fields 0]
  if {![dict exists $words $verb]} { fail "line $number: unknown edit '$verb'" }
  if {[llength $fields] != [dict get $words $verb]} {
    fail "line $number: $verb takes [expr {[dict get $words $verb] - 1}] names, found [expr {[llength $fields] - 1}]"
  }
  lappend edits [list $number {*}$fields]
}
close $handle
if {![llength $edits]} { fail "$::env(ECO_PATCH) holds no edit" }
puts "eco_netlist: read [llength $edits] edits from $::env(ECO_PATCH)"

# Check every edit against the start and the edits before it
# Instances and nets are tracked by name: present (1), added (2) or removed (0). A pin's net is
# tracked once an edit touches it.
set instances {}
set nets {}
set masters {}
set pins {}

proc instance_state {name} {
  global instances block
  if {[dict exists $instances $name]} { return [dict get $instances $name] }
  return [expr {[$block findInst $name] ne "NULL"}]
}

proc net_state {name} {
  global nets block
  if {[dict exists $nets $name]} { return [dict get $nets $name] }
  return [expr {[$block findNet $name] ne "NULL"}]
}

proc instance_master {name} {
  global masters block
  if {[dict exists $masters $name]} { return [dict get $masters $name] }
  return [[$block findInst $name] getMaster]
}

proc pin_net {instance pin} {
  global pins block
  if {[dict exists $pins $instance $pin]} { return [dict get $pins $instance $pin] }
  set found [$block findInst $instance]
  if {$found eq "NULL"} { return "" }
  set net [[$found findITerm $pin] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc net_pins {name} {
  global block pins
  set connected {}
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      lappend connected [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  set found {}
  foreach entry $connected {
    lassign $entry instance pin
    if {![dict exists $pins $instance $pin]} { lappend found $entry }
  }
  dict for {instance by_pin} $pins {
    dict for {pin on} $by_pin {
      if {$on eq $name} { lappend found [list $instance $pin] }
    }
  }
  if {$net ne "NULL" && [llength [$net getBTerms]]} { lappend found [list PIN $name] }
  return $found
}

foreach edit $edits {
  set args [lassign $edit number verb]
  switch $verb {
    add_cell {
      lassign $args instance master_name
      if {[instance_state $instance] != 0} { fail "line $number: instance $instance exists already" }
      if {[net_state $instance] != 0} { fail "line $number: a net is named $instance, and a Verilog netlist cannot hold both" }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { fail "line $number: no master $master_name in the libraries" }
      dict set instances $instance 2
      dict set masters $instance $master
      foreach mterm [$master getMTerms] { dict set pins $instance [$mterm getName] "" }
    }
    add_net {
      lassign $args net
      if {[net_state $net] != 0} { fail "line $number: net $net exists already" }
      if {[instance_state $net] != 0} { fail "line $number: an instance is named $net, and a Verilog netlist cannot hold both" }
      dict set nets $net 2
    }
    connect {
      lassign $args instance pin net
      if {[instance_state $instance] == 0} { fail "line $number: no instance $instance" }
      if {[[instance_master $instance] findMTerm $pin] eq "NULL"} {
        fail "line $number: [[instance_master $instance] getName] has no pin $pin"
      }
      if {[net_state $net] == 0} { fail "line $number: no net $net" }
      set on [pin_net $instance $pin]
      if {$on ne ""} { fail "line $number: $instance/$pin is on net $on; disconnect it first" }
      dict set pins $instance $pin $net
    }
    disconnect {
      lassign $args instance pin
      if {[instance_state $instance] == 0} { fail "line $number: no instance $instance" }
      if {[[instance_master $instance] findMTerm $pin] eq "NULL"} {
        fail "line $number: [[instance_master $instance] getName] has no pin $pin"
      }
      if {[pin_net $instance $pin] eq ""} { fail "line $number: $instance/$pin is on no net" }
      dict set pins $instance $pin ""
    }
    remove_cell {
      lassign $args instance
      if {[instance_state $instance] == 0} { fail "line $number: no instance $instance" }
      dict set instances $instance 0
      foreach mterm [[instance_master $instance] getMTerms] { dict set pins $instance [$mterm getName] "" }
    }
    remove_net {
      lassign $args net
      if {[net_state $net] == 0} { fail "line $number: no net $net" }
      set left [net_pins $net]
      if {[llength $left]} { fail "line $number: net $net still has [llength $left] pins, such as [join [lindex $left 0] /]" }
      dict set nets $net 0
    }
  }
}
puts "eco_netlist: every edit checks against the start"

# Apply the edits
set changed_nets {}
set changed_cells {}
set counts {add_cell 0 add_net 0 connect 0 disconnect 0 remove_cell 0 remove_net 0}
foreach edit $edits {
  set args [lassign $edit number verb]
  dict incr counts $verb
  switch $verb {
    add_cell {
      lassign $args instance master_name
      odb::dbInst_create $block [$db findMaster $master_name] $instance
      dict set changed_cells $instance added
    }
    add_net {
      lassign $args net
      odb::dbNet_create $block $net
      dict set changed_nets $net added
    }
    connect {
      lassign $args instance pin net
      [[$block findInst $instance] findITerm $pin] connect [$block findNet $net]
      dict set changed_nets $net 1
      if {![dict exists $changed_cells $instance]} { dict set changed_cells $instance reconnected }
    }
    disconnect {
      lassign $args instance pin
      set iterm [[$block findInst $instance] findITerm $pin]
      dict set changed_nets [[$iterm getNet] getName] 1
      $iterm disconnect
      if {![dict exists $changed_cells $instance]} { dict set changed_cells $instance reconnected }
    }
    remove_cell {
      lassign $args instance
      set found [$block findInst $instance]
      foreach iterm [$found getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set changed_nets [[$iterm getNet] getName] 1 }
      }
      odb::dbInst_destroy $found
      dict set changed_cells $instance removed
    }
    remove_net {
      lassign $args net
      odb::dbNet_destroy [$block findNet $net]
      dict set changed_nets $net removed
    }
  }
}
puts "eco_netlist: applied [join [lmap {verb count} $counts {expr {"$count $verb"}}] {, }]"

# Write the patched netlist
# A net or cell that the patch removed is left out of the lists, since the database no longer has it.
file mkdir $out
write_db $out/netlist.odb
write_verilog $out/netlist.v
set handle [open $out/changed_nets.txt w]
set listed 0
foreach net [lsort [dict keys $changed_nets]] {
  if {[dict get $changed_nets $net] eq "removed"} continue
  puts $handle $net
  incr listed
}
close $handle
set handle [open $out/changed_cells.txt w]
set cells 0
foreach instance [lsort [dict keys $changed_cells]] {
  if {[dict get $changed_cells $instance] eq "removed"} continue
  puts $handle $instance
  incr cells
}
close $handle
puts "eco_netlist: wrote $out/netlist.odb, netlist.v, $listed changed nets and $cells changed cells"
