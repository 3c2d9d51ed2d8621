#!/usr/bin/env tclsh
# What holds the cut
# Usage: tclsh tools/lift_sources.tcl -args plan_args.txt -out DIR ?-release old.def? ?-lift_nets nets.txt?
#            ?-pdnaug build/engine/pdnaug? ?-jobs 4? ?-target_pct 67? ?-sources {none change clock ...}? ?-collect 1?
# Plans the same start once for each refusal source lifted alone, with the plan step's own arguments
# (plan_args.txt holds them as tcl/plan.tcl takes them, without -out and -target_pct), and writes
# lift_sources.tsv with the engine's cut per mode for each. Every plan but the first is a what-if:
# its list is not legal and is not kept for use.

proc say {text} {
    puts "lift_sources: $text"
    flush stdout
}
proc fail {text} {
    puts "lift_sources: FAIL: $text"
    flush stdout
    exit 1
}
proc read_text {path} {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    return $text
}

array set option {-release "" -lift_nets "" -pdnaug build/engine/pdnaug -jobs 4 -target_pct 67 -collect 0
    -sources {none change decisive clock near_limit dont_touch protected side_cones
              blocked_stack_layer occupied_track critical_neighbour}}
foreach {name value} $argv {
    if {![info exists option($name)] && $name ni {-args -out}} { fail "unknown option $name" }
    set option($name) $value
}
foreach name {-args -out} {
    if {![info exists option($name)]} { fail "$name is required" }
}
foreach name {-args -release -lift_nets -pdnaug} {
    if {$option($name) ne "" && ![file readable $option($name)]} { fail "$name: $option($name) cannot be read" }
}
set plan_args [string trim [read_text $option(-args)]]
if {[catch {llength $plan_args}]} { fail "$option(-args) is not a Tcl list of plan arguments" }
set out [file normalize $option(-out)]
file mkdir $out

# Name each source's plan arguments
proc source_args {source} {
    global option
    switch -- $source {
        none { return {} }
        side_cones { return {-side_depth 0 -protect_depth 0} }
        change {
            if {$option(-lift_nets) eq ""} { fail "the source change needs -lift_nets" }
            return [list -lift change -lift_nets [file normalize $option(-lift_nets)]]
        }
        decisive - clock - near_limit - dont_touch - protected -
        blocked_stack_layer - occupied_track - critical_neighbour { return [list -lift $source] }
        default { fail "unknown source $source" }
    }
}

# Start the plans a few at a time, or with -collect 1 only read the logs of an earlier run
set pending [expr {$option(-collect) ? {} : $option(-sources)}]
set running [dict create]
set started [dict create]
proc launch {source} {
    global option plan_args out running started
    set folder [file join $out $source]
    file delete -force $folder
    file mkdir $folder
    set command [list /usr/bin/time -v $option(-pdnaug) tcl/plan.tcl {*}$plan_args -out $folder \
                     -target_pct $option(-target_pct) {*}[source_args $source]]
    if {$option(-release) ne ""} { lappend command -release [file normalize $option(-release)] }
    file delete -force $folder.rc
    set shell [join [lmap word $command {format '%s' [string map {' '\\''} $word]}] " "]
    exec sh -c "$shell > '$folder.log' 2>&1; echo \$? > '$folder.rc'" &
    dict set running $source 1
    dict set started $source [clock seconds]
    say "started $source"
}
while {[llength $pending] || [dict size $running]} {
    while {[llength $pending] && [dict size $running] < $option(-jobs)} {
        launch [lindex $pending 0]
        set pending [lrange $pending 1 end]
    }
    after 2000
    foreach source [dict keys $running] {
        set rc [file join $out $source.rc]
        if {[file exists $rc] && [string trim [read_text $rc]] ne ""} {
            dict unset running $source
            say "finished $source in [expr {[clock seconds] - [dict get $started $source]}] s, exit [string trim [read_text $rc]]"
        }
    }
}

# Take the modes from the first plan's log, in its order
set modes {}
set first [file join $out [lindex $option(-sources) 0].log]
foreach {- mode} [regexp -all -inline -line {^plan: mode (\S+) start_mv} [read_text $first]] { lappend modes $mode }
if {![llength $modes]} { fail "$first names no mode" }
set worst_mode [lindex $modes 0]

# Read each plan's figures from its log
set table [open [file join $out lift_sources.tsv] w]
puts $table "# written by tools/lift_sources.tcl; the engine's figures of one plan per source lifted alone"
puts $table "source\tadditions\tguarded_nets\t[join [lmap mode $modes {string cat $mode _cut_pct}] \t]\tworst_$worst_mode\tworst_vdd_mv\tworst_vss_mv\tstop\tseconds\tpeak_gb"
set failed 0
foreach source $option(-sources) {
    set log [file join $out $source.log]
    set text [read_text $log]
    if {![regexp -line {^plan: done$} $text]} {
        say "$source: the plan did not finish, see $log"
        incr failed
        continue
    }
    set cuts {}
    foreach mode $modes {
        if {![regexp -line "^plan: mode $mode start_mv \\S+ target_mv \\S+ end_mv \\S+ cut_pct (\\S+)" $text -> cut]} {
            fail "$log gives no cut for mode $mode"
        }
        lappend cuts $cut
    }
    if {![regexp -line {^plan: additions (\d+) .* stop \{?([^\}]*?)\}? seconds (\S+)} $text -> additions stop seconds]} {
        fail "$log gives no additions line"
    }
    if {![regexp -line {^plan: guarded (\d+) nets} $text -> guarded]} { fail "$log gives no guarded count" }
    if {![regexp -line "^plan: end: $worst_mode slow worst (\\S+) vdd_mv (\\S+) vss_mv (\\S+)" $text -> worst vdd vss]} {
        fail "$log gives no worst instance at $worst_mode slow"
    }
    if {![regexp -line {Maximum resident set size \(kbytes\): (\d+)} $text -> kbytes]} { fail "$log gives no peak memory" }
    puts $table [join [list $source $additions $guarded {*}$cuts $worst $vdd $vss $stop $seconds \
                           [format %.2f [expr {$kbytes / 1048576.0}]]] \t]
    say "$source: [join $cuts {% and }]%, $additions additions, $guarded guarded nets"
}
close $table
if {$failed} { fail "$failed plans did not finish" }
say "wrote [file join $out lift_sources.tsv]"
