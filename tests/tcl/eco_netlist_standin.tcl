# Stand-in netlist patcher for the ECO flow's tests
# Usage: ECO_IN=block.odb ECO_PATCH=change.patch ECO_OUT=folder openroad -exit -no_init tests/tcl/eco_netlist_standin.tcl
#
# It keeps the interface of flows/eco_netlist.tcl and nothing more: new cells
# are left unplaced, every other cell and wire is left as it was, and the nets
# whose connections changed are listed. It is used until that script lands.

proc say {text} {
    puts "eco_netlist: $text"
    flush stdout
}

foreach name {ECO_IN ECO_PATCH ECO_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach name {ECO_IN ECO_PATCH} {
    if {![file readable $::env($name)]} { error "$name: $::env($name) cannot be read" }
}
set out [file normalize $::env(ECO_OUT)]

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set database [ord::get_db]

# Read the whole patch before changing anything
set stream [open $::env(ECO_PATCH) r]
set lines [split [read $stream] \n]
close $stream
set commands {}
set number 0
foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    set arity [dict create add_cell 2 add_net 1 connect 3 disconnect 2 remove_cell 1 remove_net 1]
    set verb [lindex $words 0]
    if {![dict exists $arity $verb]} { error "$::env(ECO_PATCH) line $number: unknown command '$verb'" }
    if {[llength $words] != [dict get $arity $verb] + 1} {
        error "$::env(ECO_PATCH) line $number: $verb takes [dict get $arity $verb] arguments"
    }
    lappend commands $number $words
}

# Check every name against the block as the patch leaves it
set cells [dict create]
set nets [dict create]
proc cell_exists {name} {
    global cells block
    if {[dict exists $cells $name]} { return [dict get $cells $name] }
    return [expr {[$block findInst $name] ne "NULL"}]
}
proc net_exists {name} {
    global nets block
    if {[dict exists $nets $name]} { return [dict get $nets $name] }
    return [expr {[$block findNet $name] ne "NULL"}]
}
foreach {number words} $commands {
    lassign $words verb first second third
    set where "$::env(ECO_PATCH) line $number"
    switch $verb {
        add_cell {
            if {[cell_exists $first]} { error "$where: cell $first exists already" }
            if {[$database findMaster $second] eq "NULL"} { error "$where: no master $second" }
            dict set cells $first 1
        }
        add_net {
            if {[net_exists $first]} { error "$where: net $first exists already" }
            dict set nets $first 1
        }
        connect - disconnect {
            if {![cell_exists $first]} { error "$where: no cell $first" }
            if {$verb eq "connect" && ![net_exists $third]} { error "$where: no net $third" }
        }
        remove_cell {
            if {![cell_exists $first]} { error "$where: no cell $first" }
            dict set cells $first 0
        }
        remove_net {
            if {![net_exists $first]} { error "$where: no net $first" }
            dict set nets $first 0
        }
    }
}

# Apply it, noting each net whose connections change
set changed [dict create]
set added_cells {}
set removed_cells {}
foreach {number words} $commands {
    lassign $words verb first second third
    set where "$::env(ECO_PATCH) line $number"
    switch $verb {
        add_cell {
            odb::dbInst_create $block [$database findMaster $second] $first
            lappend added_cells $first
        }
        add_net {
            odb::dbNet_create $block $first
            dict set changed $first 1
        }
        connect {
            set iterm [[$block findInst $first] findITerm $second]
            if {$iterm eq "NULL"} { error "$where: cell $first has no pin $second" }
            set net [$iterm getNet]
            if {$net ne "NULL"} { error "$where: pin $first/$second is connected to [$net getName] already" }
            $iterm connect [$block findNet $third]
            dict set changed $third 1
        }
        disconnect {
            set iterm [[$block findInst $first] findITerm $second]
            if {$iterm eq "NULL"} { error "$where: cell $first has no pin $second" }
            set net [$iterm getNet]
            if {$net eq "NULL"} { error "$where: pin $first/$second is not connected" }
            dict set changed [$net getName] 1
            $iterm disconnect
        }
        remove_cell {
            set inst [$block findInst $first]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
            }
            odb::dbInst_destroy $inst
            lappend removed_cells $first
        }
        remove_net {
            odb::dbNet_destroy [$block findNet $first]
            dict unset changed $first
        }
    }
}

# Write the results
file mkdir $out
set stream [open [file join $out changed_nets.txt] w]
foreach name [lsort [dict keys $changed]] {
    if {[$block findNet $name] ne "NULL"} { puts $stream $name }
}
close $stream
set stream [open [file join $out changed_cells.txt] w]
foreach name [lsort $added_cells] { puts $stream $name }
close $stream
write_db [file join $out netlist.odb]
write_verilog [file join $out netlist.v]
say "[llength $added_cells] cells added, [llength $removed_cells] removed, [dict size $changed] nets changed; wrote netlist.odb"
