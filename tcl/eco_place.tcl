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

# Legalize the new cells clear of the wires that stay
eco::legalize_clear place $cells [eco::kept_wires [eco::names [list [eco::readable NETS]] net]]

# Connect the new cells' supply pins
global_connect

file mkdir $out
foreach name $cells {
    set box [[$block findInst $name] getBBox]
    eco::say place [format "%s at %.2f %.2f" $name [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
eco::write_names [file join $out new_cells.txt] [lsort $cells]
write_db [file join $out placed.odb]
eco::say place "wrote placed.odb"
