# Timing of an augmented block against the unedited rerun
# Usage: PDNAUG_ODB=augmented.odb PDNAUG_START_ODB=block.odb PDNAUG_OUT=folder PDNAUG_MODES="mission {a.sdc} ..." openroad -exit -no_init tcl/verify.tcl
# Optional: PDNAUG_GUARD_NS (0.05), PDNAUG_RESOLUTION_NS (0.001), PDNAUG_LEF, PDNAUG_SLOW_LIBS, PDNAUG_FAST_LIBS, PDNAUG_RULES, PDNAUG_THREADS (2).
# Nets of worsened paths and of moved reference registers go to OUT/protect_nets.txt, and the run stops with an error when timing got worse.

source [file join [file dirname [info script]] session.tcl]

set out [file normalize [pdnaug::setting OUT]]
set modes [pdnaug::modes]
set corners [pdnaug::corners [file join $out liberty]]
set lef [pdnaug::readable [pdnaug::setting LEF "[pdnaug::platform]/lef/sg13g2_tech.lef"] "technology LEF"]
set guard [pdnaug::setting GUARD_NS 0.05]
set resolution [pdnaug::setting RESOLUTION_NS 0.001]
set databases [dict create start [pdnaug::readable [pdnaug::setting START_ODB] "start database"] \
                   augmented [pdnaug::readable [pdnaug::setting ODB] "augmented database"]]
file mkdir $out [file join $out logs]

# Extract and time both blocks alike, each step in a fresh session
dict for {design odb} $databases {
    dict for {corner values} $corners {
        pdnaug::say verify "extracting the $design block at $corner"
        pdnaug::session extract.tcl [file join $out logs extract_${design}_$corner.log] [dict create \
            ODB $odb SPEF [file join $out ${design}_$corner.spef] LEF $lef \
            RULES [dict get $values rules] SCALE [dict get $values scale]]
    }
    dict for {mode sdc} $modes {
        dict for {corner values} $corners {
            pdnaug::say verify "timing the $design block in mode $mode at $corner"
            pdnaug::session timing.tcl [file join $out logs timing_${design}_${mode}_$corner.log] [dict create \
                ODB $odb LIBS [dict get $values libs] SPEF [file join $out ${design}_$corner.spef] \
                SDC $sdc OUT [file join $out $design ${mode}_$corner] PATHS_PER_ENDPOINT 1]
        }
    }
}

# Read a table of a timing session into {key {column value ...}}
proc table {path} {
    set stream [open $path r]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    set header [split [lindex $lines 0] \t]
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} { error "$path: a line with [llength $fields] fields" }
        set row {}
        foreach column [lrange $header 1 end] value [lrange $fields 1 end] { dict set row $column $value }
        dict set rows [lindex $fields 0] $row
    }
    return $rows
}

# Compare each mode and corner as bar 3 does
set failures 0
set protect {}
set report [open [file join $out verify.tsv] w]
puts $report "mode\tcorner\titem\tstart\taugmented\tverdict"
dict for {mode -} $modes {
    dict for {corner -} $corners {
        set folder ${mode}_$corner
        set before [table [file join $out start $folder summary.tsv]]
        set after [table [file join $out augmented $folder summary.tsv]]
        set start_worst {}
        set summary_worse {}
        foreach item {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns setup_worst_ns hold_worst_ns slew_violations cap_violations} {
            set old [dict get $before $item value]
            set new [dict get $after $item value]
            if {[regexp {^(setup|hold)_worst_ns$} $item -> check]} { dict set start_worst $check $old }
            set worse [expr {[string match *violations $item] ? $new > $old : $new < $old}]
            puts $report [join [list $mode $corner $item $old $new [expr {$worse ? "worse" : "ok"}]] \t]
            if {$worse} {
                incr failures
                lappend summary_worse $item
                pdnaug::say verify "FAIL $mode $corner $item: $old before, $new after"
            }
        }

        # Hold every endpoint to the floor at the guard
        set before [table [file join $out start $folder endpoints.tsv]]
        set after [table [file join $out augmented $folder endpoints.tsv]]
        set paths {}
        set stream [open [file join $out augmented $folder paths.tsv] r]
        gets $stream
        while {[gets $stream line] >= 0} {
            lassign [split $line \t] endpoint check slack nets
            dict set paths $endpoint $check $nets
        }
        close $stream
        set floor 0
        dict for {endpoint row} $after {
            foreach check {setup hold} {
                set new [dict get $row ${check}_slack_ns]
                if {$new eq "inf"} continue
                set old [expr {[dict exists $before $endpoint] ? [dict get $before $endpoint ${check}_slack_ns] : "inf"}]

                # Fail an endpoint that now sets a worse worst slack than the start's
                set worst [dict get $start_worst $check]
                set below_worst [expr {$worst ne "inf" && $new < $worst && ($old eq "inf" || $new < $old)}]
                if {!$below_worst} {
                    if {$new >= $guard} continue
                    # Pass an endpoint that was already below the guard and lost less than the
                    # resolution, since extraction moves untouched paths by hundredths of a ps
                    if {$old ne "inf" && $old < $guard && $new > $old - $resolution} continue
                }
                incr floor
                if {[dict exists $paths $endpoint $check]} { lappend protect {*}[dict get $paths $endpoint $check] }
                if {$floor <= 5} { pdnaug::say verify "FAIL $mode $corner $check at $endpoint: $old before, $new after" }
            }
        }
        puts $report [join [list $mode $corner endpoints_below_guard - $floor [expr {$floor ? "worse" : "ok"}]] \t]
        incr failures $floor

        # When a summary figure is worse, protect the paths of the endpoints that it sums or
        # takes the worst of and that lost any slack at all, however little: negative ones for
        # a TNS, and those at the augmented worst for a WNS or worst slack
        foreach item $summary_worse {
            if {![regexp {^(setup|hold)_(tns|wns|worst)_ns$} $item -> check kind]} continue
            set lowest [dict get [table [file join $out augmented $folder summary.tsv]] ${check}_worst_ns value]
            set moved 0
            dict for {endpoint row} $after {
                set new [dict get $row ${check}_slack_ns]
                if {$new eq "inf" || ![dict exists $before $endpoint]} continue
                set old [dict get $before $endpoint ${check}_slack_ns]
                if {$old eq "inf" || $new >= $old} continue
                if {$kind eq "tns" ? $new >= 0 : $new > $lowest} continue
                if {[dict exists $paths $endpoint $check]} { lappend protect {*}[dict get $paths $endpoint $check] }
                incr moved
            }
            pdnaug::say verify "$mode $corner $item: protecting the paths of $moved endpoints that lost slack"
        }

        # Protect the nets that newly break a slew or capacitance limit
        set before [table [file join $out start $folder nets.tsv]]
        dict for {net row} [table [file join $out augmented $folder nets.tsv]] {
            foreach column {cap_margin_ff slew_margin_ns} {
                set new [dict get $row $column]
                set old [expr {[dict exists $before $net] ? [dict get $before $net $column] : "Inf"}]
                if {$new < 0 && $new < $old} { lappend protect $net }
            }
        }

        # Fail a port delay whose reference pin changed. The SDC picks the register
        # nearest the mean clock arrival, and additions can move that mean.
        set before [table [file join $out start $folder references.tsv]]
        set after [table [file join $out augmented $folder references.tsv]]
        set referenced 0
        set moved 0
        foreach key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
            set old [expr {[dict exists $before $key] ? [dict get $before $key reference_pin] : "none"}]
            set new [expr {[dict exists $after $key] ? [dict get $after $key reference_pin] : "none"}]
            if {$old in {- none} && $new in {- none}} continue
            incr referenced
            if {$old eq $new} continue
            incr moved
            set row [expr {[dict exists $after $key] ? [dict get $after $key] : [dict get $before $key]}]
            foreach side {before after} {
                if {[dict exists [set $side] $key]} { lappend protect {*}[dict get [set $side] $key reference_nets] }
            }
            if {$moved <= 5} {
                pdnaug::say verify "FAIL $mode $corner reference pin of port [dict get $row port] ([dict get $row side], clock [dict get $row clock]): $old before, $new after"
            }
        }
        puts $report [join [list $mode $corner reference_pins_changed - $moved [expr {$moved ? "worse" : "ok"}]] \t]
        incr failures $moved
        if {!$referenced} {
            pdnaug::say verify "mode $mode at $corner has no port delay with a reference pin"
        } elseif {!$moved} {
            pdnaug::say verify "mode $mode at $corner keeps the reference pins of all $referenced port delays"
        } else {
            pdnaug::say verify "mode $mode at $corner moved the reference pins of $moved of $referenced port delays"
        }

        pdnaug::say verify "mode $mode at $corner compared, $floor endpoints below the guard got worse"
    }
}
close $report

set protect [lsort -unique $protect]
set stream [open [file join $out protect_nets.txt] w]
foreach net $protect { puts $stream $net }
close $stream
pdnaug::say verify "wrote [llength $protect] nets to protect_nets.txt"
if {$failures} { error "timing is worse than the unedited rerun in $failures items, see [file join $out verify.tsv]" }
pdnaug::say verify "PASS: no mode or corner is worse than the unedited rerun"
