#!/usr/bin/env tclsh
# Supply shapes against the start and the change list
# Usage: tclsh scripts/supply_diff.tcl ?-nets {VDD VSS}? START_DEF CHANGE_LIST FINAL_DEF

source [file join [file dirname [info script]] .. tcl special_def.tcl]

proc fail {message} {
    puts "supply_diff: FAIL: $message"
    exit 1
}

set nets {VDD VSS}
set files {}
for {set at 0} {$at < $argc} {incr at} {
    set word [lindex $argv $at]
    if {$word eq "-nets"} {
        set nets [lindex $argv [incr at]]
    } elseif {[string index $word 0] eq "-"} {
        fail "unknown option $word"
    } else {
        lappend files $word
    }
}
if {[llength $files] != 3 || ![llength $nets]} { fail "give the start DEF, the change list and the final DEF" }

# Read the three files
foreach role {start changes final} path $files {
    if {[catch {specialdef::read $path} $role]} { fail [set $role] }
    puts "supply_diff: read $role $path"
}
foreach role {start changes final} {
    if {[dict get [set $role] units] != [dict get $start units]} { fail "$role has other database units than the start" }
}

# Count each shape of a net, the via name standing for its geometry
proc tally {content net} {
    set counts {}
    if {![dict exists $content nets $net]} { return $counts }
    foreach shape [dict get $content nets $net] {
        dict incr counts $shape
    }
    return $counts
}

set faults {}
set start_wires [specialdef::wire_index [dict get $start nets]]
foreach net $nets {
    if {![dict exists $start nets $net]} { fail "the start has no special net $net" }
    if {![dict exists $final nets $net]} { fail "the final DEF has no special net $net" }
    set expected [tally $start $net]
    # Apply draws each added wire clear of the start's wires of its net on its layer
    dict for {shape count} [tally $changes $net] {
        if {[lindex $shape 0] eq "wire"} {
            lassign $shape - layer x1 y1 x2 y2 kind
            set beside [expr {[dict exists $start_wires [list $net $layer]] ? [dict get $start_wires [list $net $layer]] : {}}]
            foreach piece [specialdef::clear_of [list $x1 $y1 $x2 $y2] $beside] {
                dict incr expected [list wire $layer {*}$piece $kind] $count
            }
        } else {
            dict incr expected $shape $count
        }
    }
    set found [tally $final $net]

    # Compare as multisets
    set missing 0
    set extra 0
    foreach shape [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
        set want [expr {[dict exists $expected $shape] ? [dict get $expected $shape] : 0}]
        set have [expr {[dict exists $found $shape] ? [dict get $found $shape] : 0}]
        if {$have < $want} {
            incr missing [expr {$want - $have}]
            if {[llength $faults] < 10} { lappend faults "$net lacks $shape" }
        } elseif {$have > $want} {
            incr extra [expr {$have - $want}]
            if {[llength $faults] < 10} { lappend faults "$net has an unexplained $shape" }
        }
    }
    set total [tcl::mathop::+ 0 {*}[dict values $found]]
    puts "supply_diff: $net: $total shapes in the final DEF, $missing missing, $extra unexplained"
}

# Hold every via that the final shapes use to the definition they came with
foreach net $nets {
    foreach shape [dict get $final nets $net] {
        if {[lindex $shape 0] ne "via"} continue
        set name [lindex $shape 1]
        foreach role {changes start} {
            if {[dict exists [set $role] vias $name]} {
                set want [lsort [dict get [set $role] vias $name boxes]]
                if {![dict exists $final vias $name] || [lsort [dict get $final vias $name boxes]] ne $want} {
                    lappend faults "via $name is not defined as in the $role"
                }
                break
            }
        }
    }
}
set faults [lsort -unique $faults]

if {[llength $faults]} { fail "[join [lrange $faults 0 4] {; }][expr {[llength $faults] > 5 ? " and more" : ""}]" }
puts "supply_diff: PASS: the shapes of [join $nets { and }] are exactly the start's plus the change list's, each added wire drawn clear of the start's wires"
