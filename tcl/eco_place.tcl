# ECO placement of new cells
# Usage (inside the stock flow's make run): ECO_IN=netlist.odb ECO_SDC=block.sdc ECO_CELLS=changed_cells.txt
#            ECO_NETS=changed_nets.txt ECO_OUT=folder

source [file join [file dirname [info script]] eco_session.tcl]

set out [file normalize [eco::setting OUT]]
eco::load [eco::readable IN] [eco::readable SDC]
set block [ord::get_db_block]
# The changed cells are the new ones, which the patch leaves unplaced, and the
# reconnected ones, which stay where they are
set listed [eco::names [list [eco::readable CELLS]] cell]
set cells {}
foreach name $listed {
    if {![[$block findInst $name] isPlaced]} { lappend cells $name }
}
eco::say place "[llength $listed] changed cells, [llength $cells] of them new and unplaced"

# Take out the filler cells, which the fill stage puts back
set fillers {}
if {[env_var_exists_and_non_empty FILL_CELLS]} { set fillers $::env(FILL_CELLS) }
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fillers} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
eco::say place "removed $removed filler cells"

# Start each new cell at the centre of the placed pins it connects to
set core [$block getCoreArea]
foreach name $cells {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {![[$other getInst] isPlaced]} continue
            set box [[$other getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs]} {
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    } else {
        set x [expr {([$core xMin] + [$core xMax]) / 2}]
        set y [expr {([$core yMin] + [$core yMax]) / 2}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Index the wires that stay, on the two lowest routing layers, in bins of 10 um
set tech [[ord::get_db] getTech]
set low [list [[$tech findRoutingLayer 1] getName] [[$tech findRoutingLayer 2] getName]]
set changed [dict create]
foreach name [eco::names [list [eco::readable NETS]] net] { dict set changed $name 1 }
set bin 10000
set kept [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    foreach box [eco::wire_boxes $net] {
        lassign $box layer x1 y1 x2 y2
        if {$layer ni $low} continue
        for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
            for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} { dict lappend kept "$i $j" [list $x1 $y1 $x2 $y2] }
        }
    }
}

# Name the new cells with a signal pin under a wire that stays, which the
# router could then reach only by moving that wire
proc blocked_cells {cells} {
    global block kept bin
    set blocked {}
    foreach name $cells {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
            set box [$iterm getBBox]
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            set hit 0
            for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin && !$hit} {incr i} {
                for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin && !$hit} {incr j} {
                    if {![dict exists $kept "$i $j"]} continue
                    foreach other [dict get $kept "$i $j"] {
                        lassign $other a1 b1 a2 b2
                        if {$a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1} { set hit 1; break }
                    }
                }
            }
            if {$hit} { lappend blocked $name; break }
        }
    }
    return $blocked
}

# Legalize the new cells with every other cell locked, padded as the stock
# flow pads them. A cell that lands with a pin under a kept wire gets a
# blockage over that place and is legalized again, five times at most.
set locked [eco::lock_all_but $cells]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set start [dict create]
foreach name $cells { dict set start $name [[$block findInst $name] getLocation] }
set blockages {}
for {set attempt 1} {$attempt <= 5} {incr attempt} {
    log_cmd detailed_placement
    set blocked [blocked_cells $cells]
    eco::say place "legalizing pass $attempt: [llength $blocked] new cells with a pin under a kept wire"
    if {![llength $blocked] || $attempt == 5} break
    foreach name $blocked {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $inst setLocation {*}[dict get $start $name]
    }
}
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
check_placement -verbose
eco::unlock $locked

# Connect the new cells' supply pins
global_connect

file mkdir $out
foreach name $cells {
    set box [[$block findInst $name] getBBox]
    eco::say place [format "%s at %.2f %.2f" $name [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
write_db [file join $out placed.odb]
eco::say place "wrote placed.odb"
