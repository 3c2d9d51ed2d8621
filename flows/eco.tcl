#!/usr/bin/env tclsh
# ECO of an augmented block after a netlist drop
# Usage: tclsh flows/eco.tcl -block NAME -dir FOLDER -old_list changes.def -old_odb augmented.odb
#            -start_def block.def -sdc 6_final.sdc -patch FILE -config ORFS_CONFIG ?-eco_sdc revision.sdc?
#            ?-netlist flows/eco_netlist.tcl? ?-cores 4? ?-make_vars {NAME=VALUE ...}? ?-route_passes 64?
#            ?-crosscheck 0|1 -old_report additions.tsv?
#        tclsh flows/eco.tcl -given_back AUGMENT_FOLDER

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc say {text} {
    puts "eco: $text"
    flush stdout
}

proc fail {text} {
    puts "eco: FAIL: $text"
    flush stdout
    exit 1
}

proc read_text {path} {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    return $text
}

proc sha {path} {
    if {![file exists $path]} { return missing }
    return [lindex [exec sha256sum $path] 0]
}

# Check that an augmentation run from the ECO's start gave back an old
# addition for a conflict with a new wire
if {[lindex $argv 0] eq "-given_back"} {
    set folder [lindex $argv 1]
    set path [file join $folder final report given_back.tsv]
    if {![file readable $path]} { fail "$path cannot be read, so the release of the old list cannot be judged" }
    set lines [split [string trim [read_text $path]] \n]
    if {[lindex $lines 0] ne "addition\tkind\tnet\tlayer\txlo_um\tylo_um\txhi_um\tyhi_um\treason"} {
        fail "$path does not start with the given-back columns"
    }
    set wires 0
    set reasons [dict create]
    foreach line [lrange $lines 1 end] {
        set reason [lindex [split $line \t] end]
        if {[regexp {^(conflict with|spacing to) a wire of net } $reason]} {
            incr wires
            set reason [regsub { of net \S+ on } $reason { of net N on }]
        } else {
            set reason [lindex [split $reason :] 0]
        }
        dict incr reasons $reason
    }
    dict for {reason count} $reasons { say "given back: $count for $reason" }
    if {!$wires} { fail "no old addition was given back for a conflict with a new wire ([expr {[llength $lines] - 1}] given back in all)" }
    say "PASS: $wires old additions given back for a conflict or spacing with a new wire"
    exit 0
}

# Take the options
array set option {-netlist flows/eco_netlist.tcl -cores 4 -make_vars {} -crosscheck 0 -old_report {} -route_passes 64 -eco_sdc {}}
set required {-block -dir -old_list -old_odb -start_def -sdc -patch -config}
foreach {name value} $argv {
    if {![info exists option($name)] && $name ni $required} { fail "unknown option $name" }
    set option($name) $value
}
foreach name $required {
    if {![info exists option($name)]} { fail "$name is required" }
}
if {$option(-eco_sdc) eq ""} { set option(-eco_sdc) $option(-sdc) }
foreach name {-old_list -old_odb -start_def -sdc -eco_sdc -patch -config} {
    if {![file readable $option($name)]} { fail "$name: $option($name) cannot be read" }
    set option($name) [file normalize $option($name)]
}
if {![file readable $option(-netlist)]} {
    fail "the netlist patcher $option(-netlist) cannot be read (give another with -netlist)"
}
set dir [file normalize $option(-dir)]
set cores $option(-cores)
file mkdir $dir
set started [clock seconds]
say "block $option(-block) into $dir, $cores cores, constraints of the change [file tail $option(-eco_sdc)]"

# Record the old list that the ECO starts from
set old_sha [sha $option(-old_list)]
file mkdir $dir/old
if {[sha $dir/old/changes.def] ne $old_sha} { file copy -force $option(-old_list) $dir/old/changes.def }
set stream [open $dir/old/changes.sha256 w]
puts $stream "$old_sha  changes.def"
close $stream
set numbers [lsort -unique [regexp -all -line -inline {^\s*# pdnaug_\d+ } [read_text $option(-old_list)]]]
say "old list $option(-old_list), sha256 $old_sha, [llength $numbers] additions"

proc input_key {inputs settings} {
    set key [list $settings]
    foreach path $inputs { lappend key $path [sha $path] }
    return [lindex [exec sha256sum << [join $key \n]] 0]
}

# Run BODY into FOLDER unless the hash of INPUTS and SETTINGS matches the one
# kept there from its last whole run, and check that it wrote OUTPUT
proc step {name folder inputs settings output body} {
    set key [input_key $inputs $settings]
    set keyfile [file join $folder inputs.sha256]
    if {[file exists $keyfile] && [string trim [read_text $keyfile]] eq $key && [file exists $output]} {
        say "$name: inputs unchanged, skipped"
        return
    }
    file delete -force $folder
    file mkdir $folder
    say "$name: running"
    set begun [clock seconds]
    uplevel 1 $body
    if {![file exists $output]} { fail "$name wrote no [file tail $output], see its log in $folder" }
    set stream [open $keyfile w]
    puts $stream $key
    close $stream
    set seconds [expr {[clock seconds] - $begun}]
    set stream [open [file join $folder seconds.txt] w]
    puts $stream $seconds
    close $stream
    say "$name: done in $seconds s"
}

# Run a Tcl layer script in openroad with the given environment
proc openroad_run {script log environment} {
    dict for {name value} $environment { set ::env($name) $value }
    set failed [catch {exec openroad -no_splash -no_init -threads $::cores -exit $script > $log 2>@1}]
    dict for {name value} $environment { unset ::env($name) }
    if {$failed} { fail "$script failed, see $log" }
}

# Run an ECO stage inside the stock flow's environment for the block, with
# the changed block's constraints read after the start's
proc flow_run {script log environment} {
    global option dir cores env
    dict set environment ECO_REVISION_SDC $option(-eco_sdc)
    dict for {name value} $environment { set ::env($name) $value }
    set command [list make -C $env(FLOW_HOME) DESIGN_CONFIG=$option(-config) WORK_HOME=$dir/orfs NUM_CORES=$cores \
                     {*}$option(-make_vars) run RUN_SCRIPT=[file normalize $script] \
                     RUN_LOG_NAME_STEM=[file rootname [file tail $script]]]
    set failed [catch {exec {*}$command > $log 2>@1}]
    dict for {name value} $environment { unset ::env($name) }
    if {$failed} { fail "$script failed, see $log" }
}

set stage_scripts [list tcl/eco_session.tcl $option(-eco_sdc)]
set settings [list $option(-config) $option(-make_vars) $cores]

# Append the rows of a table under its header to another
proc append_rows {from to} {
    set rows [lrange [split [string trim [read_text $from]] \n] 1 end]
    if {![llength $rows]} return
    set stream [open $to a]
    puts $stream [join $rows \n]
    close $stream
}

# Route the change in sessions of a few passes each, from the database FROM
# into PREFIX/route. Wiring that the change leaves alone can hold violations
# that the router also finds on the stock block, and it cannot repair them
# without ripping up nets that it must keep, so only the change's violations
# hold the route. Each later session reads the last one's database, in which
# every net is routed, so its repair passes rip up only the listed nets, which
# alone keep guides. With CLEAR, the violations of the change left after a
# session are cleared before the next one: a kept signal net at one is
# released to the router, and a new cell at a clock, supply or dont-touch net
# is moved. The sessions stop once no violation is the change's, or a session
# that followed no clearing ends with no fewer of them than the one before,
# within the stock flow's count of passes.
proc route_sessions {prefix from lists cells clear} {
    global option
    set route $prefix/route
    set released $route/released_nets.tsv
    set moved $route/moved_cells.tsv
    set added $route/added_cells.txt
    set stream [open $released w]
    puts $stream "net\treason"
    close $stream
    set stream [open $moved w]
    puts $stream "cell\tfrom_x_um\tfrom_y_um\tto_x_um\tto_y_um\treason"
    close $stream
    close [open $added w]
    set span 8
    set done 0
    set log [open $route/route.log w]
    while {$done < $option(-route_passes)} {
        set passes [expr {min($span, $option(-route_passes) - $done)}]
        set session $route/passes[expr {$done + 1}]
        file mkdir $session
        set nets [concat $lists $released]
        set environment [dict create ECO_IN $from ECO_SDC $option(-sdc) ECO_NETS $nets ECO_CELLS [concat $cells $added] \
                             ECO_PASSES $passes ECO_OUT $session]
        if {$done} { dict set environment ECO_AGAIN 1 }
        flow_run tcl/eco_route.tcl $session/route.log $environment
        incr done $passes
        set stream [open $added a]
        puts -nonewline $stream [read_text $session/added_cells.txt]
        close $stream
        if {![regexp -line {^eco route: (\d+) violations after detailed routing, (\d+) of the change and (\d+) in untouched wiring} \
                  [read_text $session/route.log] -> total change untouched]} {
            fail "the route session in $session gives no count of violations"
        }
        puts $log "eco route: after $done passes, $change violations of the change and $untouched in untouched wiring"
        flush $log
        set from $session/routed.odb
        if {!$change || $done >= $option(-route_passes)} break

        set cleared 0
        if {$clear} {
            flow_run tcl/eco_clear.tcl $session/clear.log \
                [dict create ECO_IN $from ECO_SDC $option(-sdc) ECO_DRC $session/route_drc.rpt ECO_NETS $nets \
                     ECO_CELLS [concat $cells $added] ECO_OUT $session]
            set text [read_text $session/clear.log]
            if {![regexp -line {^eco clear: (\d+) violations of the change: (\d+) nets released, (\d+) cells moved, (\d+) left to the router} \
                      $text -> - releases moves left]} {
                fail "the clearing in $session gives no summary"
            }
            foreach line [split $text \n] {
                if {[regexp {^eco clear: ((released |moved |left to the router: ).*)$} $line -> entry]} { puts $log "eco route: $entry" }
            }
            puts $log "eco route: clearing after $done passes: $releases nets released, $moves cells moved, $left violations left to the router"
            flush $log
            append_rows $session/released.tsv $released
            append_rows $session/moved.tsv $moved
            if {$releases || $moves} {
                set from $session/cleared.odb
                set cleared 1
            }
        }
        if {!$cleared && [info exists last] && $change >= $last} {
            puts $log "eco route: the session left the change's violations as they were, so no further session is run"
            break
        }
        set last $change
    }
    close $log
    file copy -force $from $route/routed.odb
    file copy -force [file dirname $from]/route_drc.rpt $route/route_drc.rpt
}

# Netlist, placement and repair of the change, from FROM_ODB into PREFIX
proc change_stages {from_odb prefix} {
    global option settings stage_scripts
    step netlist $prefix/netlist [list $from_odb $option(-patch) $option(-netlist)] {} $prefix/netlist/netlist.odb {
        openroad_run $option(-netlist) $prefix/netlist/netlist.log \
            [dict create ECO_IN $from_odb ECO_PATCH $option(-patch) ECO_OUT $prefix/netlist]
    }
    step place $prefix/place [concat $prefix/netlist/netlist.odb $prefix/netlist/changed_cells.txt \
                                  $prefix/netlist/changed_nets.txt $option(-sdc) tcl/eco_place.tcl $stage_scripts] \
        $settings $prefix/place/placed.odb {
        flow_run tcl/eco_place.tcl $prefix/place/place.log \
            [dict create ECO_IN $prefix/netlist/netlist.odb ECO_SDC $option(-sdc) ECO_CELLS $prefix/netlist/changed_cells.txt \
                 ECO_NETS $prefix/netlist/changed_nets.txt ECO_OUT $prefix/place]
    }
    step repair $prefix/repair [concat $prefix/place/placed.odb $prefix/place/new_cells.txt $prefix/netlist/changed_cells.txt \
                                    $prefix/netlist/changed_nets.txt $option(-sdc) tcl/eco_repair.tcl $stage_scripts] \
        $settings $prefix/repair/repaired.odb {
        flow_run tcl/eco_repair.tcl $prefix/repair/repair.log \
            [dict create ECO_IN $prefix/place/placed.odb ECO_SDC $option(-sdc) ECO_CELLS $prefix/netlist/changed_cells.txt \
                 ECO_NEW $prefix/place/new_cells.txt ECO_NETS $prefix/netlist/changed_nets.txt ECO_OUT $prefix/repair]
    }
}

# Route the change from FROM_ODB into PREFIX with the nets of LISTS and the
# cells of CELLS, and sort the router's violations, each stage named with
# LABEL after it
proc route_stages {from_odb prefix lists cells clear label} {
    global option settings stage_scripts
    step "route$label" $prefix/route [concat $from_odb $lists $cells $option(-sdc) tcl/eco_route.tcl tcl/eco_clear.tcl \
                                          $stage_scripts] [concat $settings $option(-route_passes) $clear] $prefix/route/routed.odb {
        route_sessions $prefix $from_odb $lists $cells $clear
    }
    foreach line [split [read_text $prefix/route/route.log] \n] {
        if {[regexp {^eco route: (.*)$} $line -> text]} { say "route$label: $text" }
    }

    # Sort the router's violations into the change's and those of untouched wiring
    set nets [concat $lists $prefix/route/released_nets.tsv]
    set cells [concat $cells $prefix/route/added_cells.txt]
    step "violations$label" $prefix/violations [concat $prefix/route/routed.odb $prefix/route/route_drc.rpt $nets $cells \
                                                   tcl/eco_violations.tcl] {} $prefix/violations/violations.tsv {
        openroad_run tcl/eco_violations.tcl $prefix/violations/violations.log \
            [dict create ECO_IN $prefix/route/routed.odb ECO_DRC $prefix/route/route_drc.rpt ECO_NETS $nets \
                 ECO_CELLS $cells ECO_OUT $prefix/violations/violations.tsv]
    }
    foreach line [split [read_text $prefix/violations/violations.log] \n] {
        if {[regexp {^eco violations: (.*)$} $line -> text]} { say "route$label: $text" }
    }
}

# Take the tool's additions out
step remove $dir/remove [list $dir/old/changes.def $option(-old_odb) $option(-start_def) tcl/remove.tcl tcl/session.tcl] {} $dir/remove/removed.odb {
    openroad_run tcl/remove.tcl $dir/remove/remove.log \
        [dict create PDNAUG_ODB $option(-old_odb) PDNAUG_START_DEF $option(-start_def) PDNAUG_OUT $dir/remove]
}

# Apply the change to the bare block and route it
change_stages $dir/remove/removed.odb $dir
route_stages $dir/repair/repaired.odb $dir [list $dir/netlist/changed_nets.txt $dir/repair/repaired_nets.txt] \
    [list $dir/place/new_cells.txt $dir/repair/repaired_cells.txt] 1 ""
foreach {name file} {netlist netlist/netlist.log place place/place.log repair repair/repair.log route route/route.log} {
    foreach line [split [read_text $dir/$file] \n] {
        if {[regexp {^(eco_netlist: .*|eco \w+: \d+ .*|eco repair: change endpoints .*)} $line]} { say "$name: $line" }
    }
}

# Fill and write the block for signoff
step fill $dir/fill [concat $dir/route/routed.odb $option(-sdc) tcl/eco_fill.tcl $stage_scripts] $settings $dir/fill/filled.odb {
    flow_run tcl/eco_fill.tcl $dir/fill/fill.log [dict create ECO_IN $dir/route/routed.odb ECO_SDC $option(-sdc) ECO_OUT $dir/fill]
}
step dump $dir/dump [concat $dir/fill/filled.odb $option(-sdc) tcl/eco_dump.tcl $stage_scripts] $settings $dir/dump/6_final.gds {
    flow_run tcl/eco_dump.tcl $dir/dump/dump.log [dict create ECO_IN $dir/fill/filled.odb ECO_SDC $option(-sdc) ECO_OUT $dir/dump]
}

# Hold every unchanged net's wires to the bare block's, apart from the nets
# released to the router
set failed [catch {exec tclsh scripts/wire_check.tcl $dir/remove/removed.def $dir/dump/6_final.def \
                       $dir/netlist/changed_nets.txt $dir/repair/repaired_nets.txt $dir/route/released_nets.tsv \
                       > $dir/wire_check.log 2>@1}]
foreach line [split [string trim [read_text $dir/wire_check.log]] \n] { say "wires: $line" }
if {$failed} { fail "a signal wire of an unchanged net moved, see $dir/wire_check.log" }

# Route the same change once with the old list in place, on the bare route's
# netlist and placement with its released nets, and list the new nets that
# fail, detour or end in a violation there, with the additions where the bare
# block's route put their wires
if {$option(-crosscheck)} {
    if {$option(-old_report) eq ""} { fail "-crosscheck needs -old_report, the old list's additions.tsv" }
    set lists [list $dir/netlist/changed_nets.txt $dir/repair/repaired_nets.txt $dir/route/released_nets.tsv]
    step "replay" $dir/crosscheck/replay [list $dir/repair/repaired.odb $dir/old/changes.def $dir/route/moved_cells.tsv \
                                             tcl/eco_crosscheck.tcl tcl/special_def.tcl] {} $dir/crosscheck/replay/replayed.odb {
        openroad_run tcl/eco_crosscheck.tcl $dir/crosscheck/replay/replay.log \
            [dict create ECO_STEP replay ECO_IN $dir/repair/repaired.odb ECO_CHANGES $dir/old/changes.def \
                 ECO_MOVED $dir/route/moved_cells.tsv ECO_OUT $dir/crosscheck/replay]
    }
    foreach line [split [read_text $dir/crosscheck/replay/replay.log] \n] {
        if {[regexp {^eco crosscheck: (.*)$} $line -> text]} { say "replay: $text" }
    }
    route_stages $dir/crosscheck/replay/replayed.odb $dir/crosscheck $lists \
        [list $dir/place/new_cells.txt $dir/repair/repaired_cells.txt] 0 " with the old list"
    step "crosscheck" $dir/crosscheck/compare [concat $dir/route/routed.odb $dir/crosscheck/route/routed.odb \
                                                   $option(-old_report) $lists tcl/eco_crosscheck.tcl] {} \
        $dir/crosscheck/compare/crosscheck.tsv {
        openroad_run tcl/eco_crosscheck.tcl $dir/crosscheck/compare/wires.log \
            [dict create ECO_STEP wires ECO_IN $dir/route/routed.odb ECO_NETS $lists ECO_OUT $dir/crosscheck/compare]
        openroad_run tcl/eco_crosscheck.tcl $dir/crosscheck/compare/compare.log \
            [dict create ECO_STEP compare ECO_IN $dir/crosscheck/route/routed.odb ECO_DRC $dir/crosscheck/route/route_drc.rpt \
                 ECO_ADDITIONS $option(-old_report) ECO_NETS $lists ECO_OUT $dir/crosscheck/compare]
    }
    foreach line [split [read_text $dir/crosscheck/compare/compare.log] \n] {
        if {[regexp {^eco crosscheck: (.*)$} $line -> text]} { say "crosscheck: $text" }
    }
}

# Record each stage's time from its last run
set stream [open $dir/stages.tsv w]
puts $stream "stage\tseconds"
foreach name {remove netlist place repair route fill dump} {
    set path $dir/$name/seconds.txt
    puts $stream "$name\t[expr {[file exists $path] ? [string trim [read_text $path]] : "-"}]"
}
close $stream
say "done in [expr {[clock seconds] - $started}] s"
