# ECO repair of the changed part
# Usage (inside the stock flow's make run): ECO_IN=placed.odb ECO_SDC=block.sdc ECO_CELLS=changed_cells.txt
#            ECO_NETS=changed_nets.txt ECO_OUT=folder

source [file join [file dirname [info script]] eco_session.tcl]

set out [file normalize [eco::setting OUT]]
eco::load [eco::readable IN] [eco::readable SDC]
set block [ord::get_db_block]
set cells [eco::names [list [eco::readable CELLS]] cell]
set nets [eco::names [list [eco::readable NETS]] net]
eco::say repair "[llength $cells] new cells, [llength $nets] changed nets"
set before [eco::connections]
set existing [dict create]
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }

# Hold everything but the changed part. The flags are kept in the database,
# so each one's own value is noted and given back before writing.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $cells} continue
    lappend held $inst [$inst isDoNotTouch]
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $nets} continue
    lappend held $net [$net isDoNotTouch]
    $net setDoNotTouch 1
}

# Repair as the stock flow does after placement and after the tree, with its own margins
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
repair_design_helper
repair_timing_helper

# Legalize what the repair added, every other cell locked
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} { lappend added [$inst getName] }
}
set kept [eco::lock_all_but [concat $cells $added]]
log_cmd detailed_placement
check_placement -verbose
eco::unlock $kept

foreach {object flag} $held { $object setDoNotTouch $flag }

# List the nets and cells the repair changed
set touched [eco::changed_nets $before [eco::connections]]
file mkdir $out
eco::write_names [file join $out repaired_nets.txt] $touched
eco::write_names [file join $out repaired_cells.txt] [lsort $added]
eco::say repair "[llength $added] cells added, [llength $touched] nets changed by the repair"
write_db [file join $out repaired.odb]
eco::say repair "wrote repaired.odb"
