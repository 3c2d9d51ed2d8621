# ECO clearing between route sessions
# Usage (inside the stock flow's make run): ECO_IN=routed.odb ECO_SDC=block.sdc ?ECO_REVISION_SDC=revision.sdc?
#            ECO_DRC=route_drc.rpt ECO_NETS="changed_nets.txt repaired_nets.txt released_nets.tsv"
#            ECO_CELLS="new_cells.txt repaired_cells.txt added_cells.txt" ECO_OUT=folder

source [file join [file dirname [info script]] eco_session.tcl]

set out [file normalize [eco::setting OUT]]
eco::load [eco::readable IN] [eco::readable SDC]
set block [ord::get_db_block]
set paths [lmap path [eco::setting NETS] { expr {[file readable $path] ? $path : [error "ECO_NETS: $path cannot be read"]} }]
set listed [dict create]
foreach name [eco::names $paths net] { dict set listed $name 1 }
set paths [lmap path [eco::setting CELLS] { expr {[file readable $path] ? $path : [error "ECO_CELLS: $path cannot be read"]} }]
set cells [eco::names $paths cell]
set boxes [eco::cell_boxes $cells]
set markers [eco::markers [eco::readable DRC]]
eco::say clear "[llength $markers] violations, [dict size $listed] nets and [llength $cells] cells of the change"

# Sort the other party of each violation of the change. A kept signal net is
# released to the router, and a new cell at a clock, supply or dont-touch net
# is moved, since those nets are never routed again.
set release [dict create]
set move [dict create]
set ours 0
set left 0
foreach marker $markers {
    lassign [eco::marker_ties $marker $listed $boxes] named touched
    if {![llength $named] && ![llength $touched]} continue
    incr ours
    lassign $marker type sources layer x1 y1
    set place [format "%s on %s at %.3f %.3f um" $type $layer $x1 $y1]
    set tie [expr {[llength $named] ? "changed net [lindex $named 0]" : "new cell [lindex $touched 0]"}]
    set others {}
    foreach source $sources {
        if {![dict exists $listed $source]} { lappend others $source }
    }
    set others [lsort -unique $others]
    if {![llength $others]} {
        incr left
        continue
    }
    foreach name $others {
        set net [$block findNet $name]
        set kind [expr {$net eq "NULL" ? "unknown" : [eco::net_kind $net]}]
        if {$kind eq "signal"} {
            if {![dict exists $release $name]} { dict set release $name "$place, with $tie" }
        } elseif {[llength $touched]} {
            foreach cell $touched {
                if {![dict exists $move $cell]} { dict set move $cell "$place, against $kind net $name" }
            }
        } else {
            eco::say clear "left to the router: $place, $kind net $name with $tie, at no new cell"
            incr left
        }
    }
}

# Keep a cell in place when it has a net that the route may not take up
set movers {}
dict for {cell reason} $move {
    set inst [$block findInst $cell]
    set fixed {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {![dict exists $listed [$net getName]] && ![dict exists $release [$net getName]]} { lappend fixed [$net getName] }
    }
    if {[llength $fixed]} {
        eco::say clear "left to the router: $cell ($reason) is not moved, since its net [lindex $fixed 0] is kept"
        incr left
        continue
    }
    lappend movers $cell
}

# Release the kept signal nets
set stream [open [file join $out released.tsv] w]
puts $stream "net\treason"
dict for {name reason} $release {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $stream "$name\t$reason"
    eco::say clear "released $name: $reason"
}
close $stream

# Move the new cells off their places, each to the nearest legal site clear
# of kept wires
set units [expr {double([$block getDbUnitsPerMicron])}]
set stream [open [file join $out moved.tsv] w]
puts $stream "cell\tfrom_x_um\tfrom_y_um\tto_x_um\tto_y_um\treason"
if {[llength $movers]} {
    set from [dict create]
    set blockages {}
    foreach cell $movers {
        set box [[$block findInst $cell] getBBox]
        dict set from $cell [list [$box xMin] [$box yMin]]
        lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set kept [eco::kept_wires [concat [dict keys $listed] [dict keys $release]]]
    set blocked [eco::legalize_clear clear $movers $kept]
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    if {[llength $blocked]} { eco::say clear "[llength $blocked] moved cells still have a pin under a kept wire, such as [lindex $blocked 0]" }

    # Take up the wires of every net of a moved cell
    foreach cell $movers {
        set inst [$block findInst $cell]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
        }
        lassign [dict get $from $cell] x y
        set box [$inst getBBox]
        set row [list $cell {*}[lmap value [list $x $y [$box xMin] [$box yMin]] { format %.3f [expr {$value / $units}] }] \
                     [dict get $move $cell]]
        puts $stream [join $row \t]
        eco::say clear "moved [join [lrange $row 0 4] { }]: [dict get $move $cell]"
    }
}
close $stream

eco::say clear "$ours violations of the change: [dict size $release] nets released, [llength $movers] cells moved, $left left to the router"
write_db [file join $out cleared.odb]
eco::say clear "wrote cleared.odb"
