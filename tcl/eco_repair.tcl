# ECO repair of the changed part
# Usage (inside the stock flow's make run): ECO_IN=placed.odb ECO_SDC=block.sdc ?ECO_REVISION_SDC=revision.sdc?
#            ECO_CELLS=changed_cells.txt ECO_NEW=new_cells.txt ECO_NETS=changed_nets.txt ECO_OUT=folder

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
set existing_nets [dict create]
foreach net [$block getNets] { dict set existing_nets [$net getName] 1 }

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

# Give the cells of the start their own masters back, and legalize the new
# cells and those that the repair added clear of the wires that stay, every
# other cell locked
proc settle {step} {
    global block masters existing new kept_wires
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
    eco::say repair "$step: $restored resized cells of the start given their own masters back"
    if {[llength $gone]} { error "the repair removed [llength $gone] cells of the start, such as [lindex $gone 0]" }
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $existing [$inst getName]]} { lappend added [$inst getName] }
    }
    eco::say repair "$step: [llength $added] cells added by the repair so far"
    set movable $added
    foreach name $new {
        if {[$block findInst $name] ne "NULL"} { lappend movable $name }
    }
    eco::legalize_clear repair $movable $kept_wires
}

# Find the endpoints in the fan-out of the changed cells
set_propagated_clock [all_clocks]
set changed [dict create]
foreach name $cells { dict set changed $name 1 }
set drivers {}
foreach inst [get_cells *] {
    if {![dict exists $changed [[sta::sta_to_db_inst $inst] getName]]} continue
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "output"} { lappend drivers $pin }
    }
}
set endpoints [expr {[llength $drivers] ? [get_fanout -from $drivers -endpoints_only -flat] : {}}]
set scene [expr {"slow" in [sta::scenes] ? "slow" : [lindex [sta::scenes] 0]}]
eco::say repair "[llength $endpoints] endpoints in the fan-out of the changed cells, timed at the $scene corner"

# Take the worst setup slack of the change's endpoints
proc change_slack {} {
    global endpoints scene
    set worst ""
    if {[llength $endpoints]} {
        foreach path [find_timing_paths -to $endpoints -path_delay max -scenes $scene -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

# Repair with placement parasitics, as the stock flow does after placement
# and after the tree, with its own margins
estimate_parasitics -placement
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
repair_design_helper
repair_timing_helper
settle "placement repair"

# Route globally as the stock flow does before its last repair. The global
# router takes a net's wires as its route, so the changed nets lose their
# wires of the start first, which no longer reach their pins. The route stage
# would take them up anyway.
set unrouted 0
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unrouted
}
eco::say repair "removed the wires of $unrouted changed nets"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set access {}
append_env_var access dbProcessNode -db_process_node 1
append_env_var access VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access
set res_aware {}
append_env_var res_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0
file mkdir $out
log_cmd global_route -congestion_report_file [file join $out congestion.rpt] {*}$::env(GLOBAL_ROUTE_ARGS) {*}$res_aware
log_cmd estimate_parasitics -global_routing
set slack_before [change_slack]

# Repair with global-route parasitics as the stock flow does after global
# routing, each step followed by legalizing and an incremental global route
# of the nets that legalizing moved
if {[env_var_equals SKIP_INCREMENTAL_REPAIR 1]} {
    eco::say repair "the block sets SKIP_INCREMENTAL_REPAIR, so the stock flow's repair after global routing is skipped as it would be there"
} else {
    repair_design_helper
    log_cmd global_route -start_incremental
    settle "global-route repair_design"
    log_cmd global_route -end_incremental {*}$res_aware -congestion_report_file [file join $out congestion_post_repair_design.rpt]

    log_cmd estimate_parasitics -global_routing
    repair_timing_helper
    log_cmd global_route -start_incremental
    settle "global-route repair_timing"
    log_cmd global_route -end_incremental {*}$res_aware -congestion_report_file [file join $out congestion_post_repair_timing.rpt]
}

# Recover power as the stock flow does after its repair
log_cmd global_route -start_incremental
recover_power_helper
settle "power recovery"
log_cmd global_route -end_incremental {*}$res_aware -congestion_report_file [file join $out congestion_post_recover_power.rpt]

# Repair antennas as the stock flow does after global routing. Only the
# kept nets still have wires here. The repair's incremental global route takes
# the wires of nets near its diodes (375 kept nets of the link controller in
# the route stage), so every kept wire is recorded first and given back after,
# and every cell is locked while the diodes are placed.
if {![env_var_equals SKIP_ANTENNA_REPAIR 1] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
    set wires {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        lappend wires $net [eco::record_wire $net]
    }
    set before_antennas [dict create]
    foreach inst [$block getInsts] { dict set before_antennas [$inst getName] 1 }
    set locked [eco::lock_all_but {}]
    log_cmd repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
    eco::unlock $locked
    set diodes 0
    foreach inst [$block getInsts] {
        if {[dict exists $before_antennas [$inst getName]]} continue
        incr diodes
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $nets && [dict exists $existing_nets [$net getName]]} {
                error "the antenna repair put [$inst getName] on the kept net [$net getName]"
            }
        }
    }
    eco::say repair "antenna repair: $diodes diodes added"
    set restored 0
    foreach {net ops} $wires {
        if {[$net getWire] ne "NULL" && [eco::wire_shape [eco::record_wire $net]] eq [eco::wire_shape $ops]} continue
        eco::replay_wire $net $ops
        incr restored
    }
    eco::say repair "antenna repair: gave $restored kept nets their wires back"
    log_cmd global_route -start_incremental
    settle "antenna repair"
    log_cmd global_route -end_incremental {*}$res_aware -congestion_report_file [file join $out congestion_post_antennas.rpt]
    check_antennas -report_file [file join $out grt_antennas.log]
}

# Block hooks of the stock global route can change any part of the block
foreach hook {PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL} {
    if {[env_var_exists_and_non_empty $hook]} {
        eco::say repair "$hook ([file tail $::env($hook)]) is not run, since it is not limited to the change"
    }
}

log_cmd estimate_parasitics -global_routing
set slack_after [change_slack]
if {$slack_before eq "none" && $slack_after eq "none"} {
    eco::say repair "change endpoints worst setup slack before global-route repair none, after none: no endpoint in the fan-out of the changed cells is constrained"
} else {
    eco::say repair "change endpoints worst setup slack before global-route repair $slack_before ns, after $slack_after ns"
}

foreach {object flag} $held { $object setDoNotTouch $flag }

# List the nets and cells the repair changed
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} { lappend added [$inst getName] }
}
set touched [eco::changed_nets $before [eco::connections]]
eco::write_names [file join $out repaired_nets.txt] $touched
eco::write_names [file join $out repaired_cells.txt] [lsort $added]
eco::say repair "[llength $added] cells added, [llength $touched] nets changed by the repair"
write_db [file join $out repaired.odb]
eco::say repair "wrote repaired.odb"
