# ECO placement of new cells
# Usage (inside the stock flow's make run): ECO_IN=netlist.odb ECO_SDC=block.sdc ECO_CELLS=changed_cells.txt ECO_OUT=folder

source [file join [file dirname [info script]] eco_session.tcl]

set out [file normalize [eco::setting OUT]]
eco::load [eco::readable IN] [eco::readable SDC]
set block [ord::get_db_block]
set cells [eco::names [list [eco::readable CELLS]] cell]
eco::say place "[llength $cells] new cells"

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
    if {[$inst isPlaced]} { error "new cell $name is placed already" }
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

# Legalize the new cells with every other cell locked, padded as the stock flow pads them
set kept [eco::lock_all_but $cells]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
check_placement -verbose
eco::unlock $kept

# Connect the new cells' supply pins
global_connect

file mkdir $out
foreach name $cells {
    set box [[$block findInst $name] getBBox]
    eco::say place [format "%s at %.2f %.2f" $name [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
write_db [file join $out placed.odb]
eco::say place "wrote placed.odb"
