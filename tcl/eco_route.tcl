# ECO routing of the changed nets
# Usage (inside the stock flow's make run): ECO_IN=repaired.odb ECO_SDC=block.sdc ?ECO_REVISION_SDC=revision.sdc?
#            ECO_NETS="changed_nets.txt repaired_nets.txt released_nets.tsv"
#            ECO_CELLS="new_cells.txt repaired_cells.txt added_cells.txt" ECO_PASSES=8 ?ECO_AGAIN=1? ECO_OUT=folder
#
# Only the listed nets are routed. The detailed router leaves the wires of a
# net that it reads as routed to its first, incremental passes, and its later
# repair passes rip up only nets that have guides. So the listed nets lose
# their wires and get guides, and every other net keeps its wires and loses
# its guides. With ECO_AGAIN the database is one that this script routed
# already, and only its repair passes run again on the listed nets, after a
# new global route if a listed net has lost its wires since (a net released
# to the router, or a net of a moved cell).

source [file join [file dirname [info script]] eco_session.tcl]

set out [file normalize [eco::setting OUT]]
eco::load [eco::readable IN] [eco::readable SDC]
set block [ord::get_db_block]
set paths [lmap path [eco::setting NETS] { expr {[file readable $path] ? $path : [error "ECO_NETS: $path cannot be read"]} }]
set names [eco::names $paths net]
set dirty {}
foreach name $names {
    set net [$block findNet $name]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend dirty $net
}
eco::say route "[llength $dirty] nets to route"
file mkdir $out

set dirty_names [dict create]
foreach net $dirty { dict set dirty_names [$net getName] 1 }
set starting [dict create]
foreach inst [$block getInsts] { dict set starting [$inst getName] 1 }
set again [expr {[info exists ::env(ECO_AGAIN)] && $::env(ECO_AGAIN) eq "1"}]
if {!$again} {
    # Take away the wires of the nets to route
    set unrouted 0
    foreach net $dirty {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }
    eco::say route "removed the wires of $unrouted nets"
}
set bare 0
foreach net $dirty {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr bare }
}
if {$bare} {
    eco::say route "$bare nets to route have no wires"

    # Route globally as the stock flow does. Its incremental mode reroutes only
    # the nets changed within one session after a full run, and in a fresh session
    # it gave no net a guide, so the whole block is routed globally and the guides
    # of the nets to route are kept.
    set access {}
    append_env_var access dbProcessNode -db_process_node 1
    append_env_var access VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var access VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    log_cmd pin_access {*}$access
    log_cmd global_route -congestion_report_file [file join $out congestion.rpt] {*}$::env(GLOBAL_ROUTE_ARGS)
    set guided 0
    foreach net $dirty {
        if {[llength [$net getGuides]] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { incr guided }
    }
    if {$guided < [llength $dirty]} { error "[expr {[llength $dirty] - $guided}] nets to route have no guides" }
    eco::say route "every net to route has guides"

    # Take the guides of every other net, so that no repair pass of the detailed
    # router can rip it up
    set cleared 0
    foreach net [$block getNets] {
        if {[dict exists $dirty_names [$net getName]] || [$net isSpecial]} continue
        if {[llength [$net getGuides]]} {
            $net clearGuides
            incr cleared
        }
    }
    eco::say route "cleared the guides of $cleared other nets"
}

# Mark the wires of every other net fixed, recording them first. The router
# rips up no net whose wire is fixed. Without it, its repair passes ripped up
# 392 unchanged nets of the link controller near its violations and, finding
# no guides for them, left them open. Each net gets its own wire and encoding
# back after routing, once its geometry is seen to be the same; the router
# also writes a net with a non-default rule back with its taper moved from the
# paths at the pins to the patches, which widens those paths.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $dirty_names [$net getName]] || [$net getWire] eq "NULL"} continue
    set ops [eco::record_wire $net]
    lappend held $net $ops
    eco::replay_wire $net $ops FIXED
}
eco::say route "fixed the wires of [expr {[llength $held] / 2}] other nets"

# Count the other nets that have lost their wires, after each step of the router
proc open_others {step} {
    global held
    set lost 0
    set first {}
    foreach {net ops} $held {
        if {[$net getWire] eq "NULL"} {
            incr lost
            if {$first eq ""} { set first [$net getName] }
        }
    }
    eco::say route "$step: $lost other nets without wires[expr {$lost ? ", such as $first" : ""}]"
    return $lost
}

# Route them in detail with the stock flow's own router settings, for the
# given number of passes
set_propagated_clock [all_clocks]
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend arguments -verbose 1 -droute_end_iter [expr {[eco::setting PASSES] - 1}]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} { set arguments $::env(DETAILED_ROUTE_ARGS) }
set arguments [concat [list -output_drc [file join $out route_drc.rpt] -output_maze [file join $out maze.log]] $arguments]
log_cmd detailed_route {*}$arguments
open_others "after detailed routing"

# Repair antennas as the stock flow does after detailed routing, with guards
# that the stock flow does not need: every cell of the block is locked while
# the diodes are placed, any guides that the repair's global route leaves on
# other nets are cleared, and the wires that it takes from other nets are
# given back before the router runs again.
proc antenna_pass {arguments} {
    global block dirty_names held
    set locked [eco::lock_all_but {}]
    set repaired [repair_antennas]
    eco::unlock $locked
    # The repair's incremental global route takes the wires of nets near the
    # diodes (375 unchanged nets of the link controller in a first attempt).
    # Give them back, fixed, so that the router routes the diodes around them.
    if {[open_others "after antenna repair"]} {
        set restored 0
        foreach {net ops} $held {
            if {[$net getWire] ne "NULL"} continue
            eco::replay_wire $net $ops FIXED
            incr restored
        }
        eco::say route "antenna repair: gave $restored other nets their wires back"
    }
    if {!$repaired} { return 0 }
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $dirty_names [$net getName]]} continue
        if {[llength [$net getGuides]]} {
            $net clearGuides
            incr cleared
        }
    }
    eco::say route "antenna repair: cleared the guides that it left on $cleared other nets"
    detailed_route {*}$arguments
    open_others "after detailed routing of the antenna repair"
    return 1
}
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set iterations 1
    antenna_pass $arguments
    while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        antenna_pass $arguments
        incr iterations
    }
}

# Give the other nets their own wires and encoding back, once their geometry
# is seen to be the same
set restored 0
foreach {net ops} $held {
    if {[$net getWire] eq "NULL"} { error "the router removed the wires of [$net getName]" }
    if {[eco::wire_shape [eco::record_wire $net]] ne [eco::wire_shape $ops]} {
        error "the router moved a wire of [$net getName], which it had to keep"
    }
    eco::replay_wire $net $ops
    incr restored
}
eco::say route "gave $restored other nets their own wires and encoding back"
check_antennas -report_file [file join $out antennas.log]
if {![design_is_routed]} {
    # Keep the block and name the open nets, then fail
    design_is_routed -verbose
    write_db [file join $out unrouted.odb]
    error "the design has unrouted nets after the ECO route (the block is kept as unrouted.odb)"
}

# List the cells that this session added, such as antenna diodes
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $starting [$inst getName]]} { lappend added [$inst getName] }
}
eco::write_names [file join $out added_cells.txt] [lsort $added]
eco::say route "[llength $added] cells added by the route"

# Report the router's violations. A missing report stands for none only
# when the router counts none.
set report [file join $out route_drc.rpt]
if {![file exists $report]} {
    if {[drt::detailed_route_num_drvs]} { error "the router counts [drt::detailed_route_num_drvs] violations but wrote no report" }
    close [open $report w]
}
set cells [concat [eco::names [eco::setting CELLS] cell] $added]
lassign [eco::violations $report [dict keys $dirty_names] $cells] change untouched
eco::say route "[expr {$change + $untouched}] violations after detailed routing, $change of the change and $untouched in untouched wiring"
write_db [file join $out routed.odb]
eco::say route "wrote routed.odb"
