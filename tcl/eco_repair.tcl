# ECO repair of the changed part
# Usage (inside the stock flow's make run): ECO_IN=placed.odb ECO_SDC=block.sdc ECO_CELLS=changed_cells.txt
#            ECO_NEW=new_cells.txt ECO_NETS=changed_nets.txt ECO_OUT=folder

source [file join [file dirname [info script]] eco_session.tcl]

set out [file normalize [eco::setting OUT]]
eco::load [eco::readable IN] [eco::readable SDC]
set block [ord::get_db_block]
set cells [eco::names [list [eco::readable CELLS]] cell]
set nets [eco::names [list [eco::readable NETS]] net]
eco::say repair "[llength $cells] changed cells, [llength $nets] changed nets"
set before [eco::connections]
set existing [dict create]
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }

# Hold everything but the changed part. The flags are kept in the database,
# so each one's own value is noted and given back before writing. The cells
# on a changed net stay free, since the resizer stops (RSZ-3006) when it would
# buffer a changed net before a held load; any of them that existed before the
# patch and that the repair resizes gets its own master back below, so that
# its pins under the wires that stay do not change.
set new [eco::names [list [eco::readable NEW]] cell]
set free [dict create]
foreach name $cells { dict set free $name 1 }
foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] { dict set free [[$iterm getInst] getName] 1 }
}
set masters {}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]]} {
        if {[$inst getName] ni $new} { lappend masters [$inst getName] [[$inst getMaster] getName] }
        continue
    }
    lappend held $inst [$inst isDoNotTouch]
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $nets} continue
    lappend held $net [$net isDoNotTouch]
    $net setDoNotTouch 1
}
set kept_wires [eco::kept_wires $nets]

# Repair as the stock flow does after placement and after the tree, with its own margins
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
repair_design_helper
repair_timing_helper

# Give the cells that existed before the patch their own masters back
set restored 0
set gone {}
foreach {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend gone $name
    } elseif {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
    }
}
eco::say repair "$restored resized cells of the start given their own masters back"
if {[llength $gone]} { error "the repair removed [llength $gone] cells of the start, such as [lindex $gone 0]" }

# Legalize what the repair added clear of the wires that stay, every other cell locked
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} { lappend added [$inst getName] }
}
if {[llength $added]} { eco::legalize_clear repair $added $kept_wires }

foreach {object flag} $held { $object setDoNotTouch $flag }

# List the nets and cells the repair changed
set touched [eco::changed_nets $before [eco::connections]]
file mkdir $out
eco::write_names [file join $out repaired_nets.txt] $touched
eco::write_names [file join $out repaired_cells.txt] [lsort $added]
eco::say repair "[llength $added] cells added, [llength $touched] nets changed by the repair"
write_db [file join $out repaired.odb]
eco::say repair "wrote repaired.odb"
