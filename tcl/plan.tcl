# Plan of added supply metal
# Usage: pdnaug tcl/plan.tcl -out DIR -def block.def -lef tech.lef ?-lef cells.lef ...?
#            -power {MODE CORNER FILE} ... -nets nets.tsv -paths paths.tsv -coupling table.tsv -rules rules.tcl
#            -judge {MODE NET VOLTAGE_FILE} ... ?-protect nets.txt ...?
#            ?-changes list.def ?-withdraw nets.txt | -withdraw_boxes boxes.tsv ?-withdraw_reach um??? ?-release old.def?
#            ?-reach reach.tsv? ?-target_pct 67? ?-guard_ns 0.05? ?-reach_tracks 10? ?-reach_margin 0? ?-side_depth 3? ?-protect_depth 8?
#            ?-lift {REFUSAL|SOURCE ...} ?-lift_nets nets.txt?? ?-zero_charge fast|exact?
# Without -changes the step plans afresh and writes the nets that no addition may change to guarded_nets.txt.
# With -changes it reads that list and either withdraws the additions next to the -withdraw nets or within
# -withdraw_reach um of the -withdraw_boxes, or calibrates the block with the list against the -judge voltages.
# A written list names every protected net in its header, those of a list read with -changes included.
# -release offers the additions of an earlier list to a fresh plan of a rerouted block (ECO), and
# report/given_back.tsv gives the reason for each one that is given back.
# -lift plans without the named refusals (blocked_stack_layer, occupied_track, critical_neighbour) or
# with the nets of the named sources of kept-clear nets (protected, decisive, near_limit, clock,
# dont_touch, and change with the nets of -lift_nets) neither kept clear nor charged, to measure
# what they hold. Its list is written as whatif_changes.def, which read_changes refuses, and its
# rule violations are counted, not fatal.
# -zero_charge exact judges each wire in the reach of a kept-clear net with the whole model, for every
# net at once, to compare a plan with the quicker judgement of that net alone; both give the same plan.

proc say {text} {
    puts "plan: $text"
    flush stdout
}

# Take the options
set repeated {-lef -power -judge -protect}
set single {-out -def -nets -paths -coupling -reach -rules -changes -withdraw -withdraw_boxes -withdraw_reach -target_pct
            -guard_ns -reach_tracks -reach_margin -side_depth -protect_depth -tolerance -release -lift -lift_nets
            -zero_charge}
array set option {-lef {} -power {} -judge {} -protect {} -reach "" -changes "" -withdraw "" -withdraw_boxes "" -release ""
                  -withdraw_reach "" -target_pct 67 -guard_ns 0.05 -reach_tracks 10 -reach_margin 0 -side_depth 3
                  -protect_depth 8 -tolerance 5 -lift "" -lift_nets "" -zero_charge fast}
foreach {name value} $argv {
    if {$name in $repeated} {
        lappend option($name) $value
    } elseif {$name in $single} {
        set option($name) $value
    } else {
        error "unknown option '$name'"
    }
}
if {[llength $argv] % 2} { error "option [lindex $argv end] has no value" }
foreach name {-out -def -nets -paths -coupling -rules} {
    if {![info exists option($name)]} { error "$name is required" }
}
if {![llength $option(-lef)] || ![llength $option(-power)] || ![llength $option(-judge)]} {
    error "give -lef, -power and -judge at least once each"
}
if {($option(-withdraw) ne "" || $option(-withdraw_boxes) ne "") && $option(-changes) eq ""} {
    error "-withdraw and -withdraw_boxes need the -changes list they apply to"
}
if {$option(-withdraw) ne "" && $option(-withdraw_boxes) ne ""} { error "give -withdraw or -withdraw_boxes, not both" }
if {$option(-release) ne "" && $option(-changes) ne ""} { error "-release offers an earlier list to a fresh plan, so give it without -changes" }
if {$option(-release) ne "" && ![file readable $option(-release)]} { error "$option(-release) cannot be read" }
if {$option(-lift) ne "" && $option(-changes) ne ""} { error "-lift measures a fresh plan, so give it without -changes" }
set withdrawing [expr {$option(-withdraw) ne "" || $option(-withdraw_boxes) ne ""}]

# Read the nets of a list file, one a line. A name with bare bus brackets
# gets the backslashes that the DEF gives them, because verify.tcl loses
# them when it reads a path's nets as a Tcl list.
proc read_nets {path} {
    set stream [open $path r]
    set nets {}
    foreach line [split [read $stream] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[string first \\ $line] < 0} { set line [string map {\[ \\\[ \] \\\]} $line] }
        lappend nets $line
    }
    close $stream
    return $nets
}

# Load the block
foreach lef $option(-lef) { read_lef $lef }
read_def $option(-def)
source $option(-rules)
say "read [llength $option(-lef)] LEF files, the block and the kit rules"

# Read the power, counting a negative total as zero. Signoff's tables give
# antenna diodes a few pW below zero from their Liberty internal power, and
# read_power refuses any negative figure.
file mkdir $option(-out)
foreach entry $option(-power) {
    lassign $entry mode corner path
    set stream [open $path r]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    set column [lsearch -exact [split [lindex $lines 0] \t] total_w]
    set mended 0
    if {$column >= 0} {
        set lines [lmap line $lines {
            set fields [split $line \t]
            set value [lindex $fields $column]
            if {[string is double -strict $value] && $value < 0 && abs($value) < 1e-9} {
                lset fields $column 0.0
                incr mended
            }
            join $fields \t
        }]
    }
    if {$mended} {
        set path [file join $option(-out) power_${mode}_$corner.tsv]
        set stream [open $path w]
        puts $stream [join $lines \n]
        close $stream
        say "counted $mended negative totals of mode $mode at $corner as zero"
    }
    say "power of mode $mode at $corner: [read_power -mode $mode -corner $corner $path]"
}
say "budgets: [read_budgets -nets $option(-nets) -paths $option(-paths)]"
say "coupling table: [read_coupling $option(-coupling)]"
if {$option(-reach) ne ""} { say "reach table: [read_reach $option(-reach)]" }

# Withdraw by default within the table's largest reach to a signal wire, which
# the thin metals carry on SG13G2, as the flow's first guard pass does
if {$option(-withdraw_reach) eq ""} {
    set option(-withdraw_reach) 5.0
    if {$option(-reach) ne ""} {
        set largest 0.0
        set stream [open $option(-reach) r]
        foreach line [split [read $stream] \n] {
            set fields [split $line \t]
            if {[lindex $fields 0] eq "reach" && [string match Metal* [lindex $fields 2]]} {
                set largest [expr {max($largest, [lindex $fields 3])}]
            }
        }
        close $stream
        if {$largest > 0} { set option(-withdraw_reach) $largest }
    }
}

# Calibrate against the judge, cells and macros apart
proc calibrate_all {judged} {
    global option
    set failed {}
    foreach entry $option(-judge) {
        lassign $entry mode net path
        set result [calibrate -net $net -voltage_file $path -mode $mode -tolerance $option(-tolerance)]
        say "calibration of $judged $net in mode $mode: $result"
        if {[dict get $result verdict] ne "pass"} { lappend failed "$net in mode $mode" }
    }
    if {[llength $failed]} { error "calibration of the $judged failed for [join $failed {, }]" }
}

# Solve the start
foreach line [analyze_grid] { say "start: $line" }
if {$option(-changes) eq "" || $withdrawing} { calibrate_all start }

# Read an earlier list, which the judge's voltages are of unless it is withdrawn from
if {$option(-changes) ne ""} {
    read_changes $option(-changes)
    say "read [llength [list_additions]] additions from $option(-changes)"
    if {!$withdrawing} { calibrate_all "augmented block" }
}

# Withdraw the additions next to nets that still lost timing
if {$option(-withdraw) ne ""} {
    set nets [read_nets $option(-withdraw)]
    say "withdrawing additions next to [llength $nets] nets"
    # withdraw splits its net list at spaces instead of reading a Tcl list
    say [withdraw -near_nets [join $nets " "]]

    # Protect them too, so that the list carries them into an ECO
    protect_nets $nets
}

# Withdraw the additions near wires whose extracted capacitance changed. Each
# line of the file is a net, a node and a box in um.
if {$option(-withdraw_boxes) ne ""} {
    set stream [open $option(-withdraw_boxes) r]
    set boxes {}
    set number 0
    foreach line [split [read $stream] \n] {
        incr number
        if {$number == 1 || [string trim $line] eq ""} continue
        set fields [split $line \t]
        set box [lrange $fields end-3 end]
        if {[llength $fields] < 6 || ![string is list $box] || [llength [lmap value $box { expr {[string is double -strict $value] ? $value : [continue]} }]] != 4} {
            error "$option(-withdraw_boxes) line $number: expected a net, a node and four coordinates"
        }
        lappend boxes {*}$box
    }
    close $stream
    if {![llength $boxes]} { error "$option(-withdraw_boxes) lists no box" }
    say "withdrawing additions within $option(-withdraw_reach) um of [expr {[llength $boxes] / 4}] changed wires"
    say [withdraw -near_boxes $boxes -reach $option(-withdraw_reach)]
}

# Plan afresh, keeping the protected nets clear
if {$option(-changes) eq ""} {
    # Offer the additions of an earlier list first, protect the nets that it
    # protected, and give back what the block's wires now conflict with
    if {$option(-release) ne ""} {
        read_changes $option(-release) -release
        set offered [llength [list_additions -preferred]]
        set released [release_shapes -def $option(-def)]
        say "offered [expr {$offered - [llength $released]}] of $offered additions of $option(-release), [llength $released] given back for the block's wires"
    }

    set protected {}
    foreach path $option(-protect) { lappend protected {*}[read_nets $path] }
    set protected [lsort -unique $protected]
    if {[llength $protected]} {
        protect_nets $protected
        say "protected [llength $protected] nets"
    }
    set result [plan_grid -target_pct $option(-target_pct) -guard_ns $option(-guard_ns) -reach_tracks $option(-reach_tracks) \
                    -reach_margin $option(-reach_margin) -side_depth $option(-side_depth) \
                    -protect_depth $option(-protect_depth) -lift $option(-lift) -zero_charge $option(-zero_charge) \
                    -lift_nets [expr {$option(-lift_nets) eq "" ? "" : [read_nets $option(-lift_nets)]}]]
    foreach line [split $result \n] { say $line }
    if {$option(-release) ne ""} {
        say "gave back [llength [list_additions -given_back]] additions of $option(-release) in all, see [file join $option(-out) report given_back.tsv]"
    }
    set guarded [guarded_nets]
    set stream [open [file join $option(-out) guarded_nets.txt] w]
    puts $stream [join $guarded \n]
    close $stream
    say "guarded [llength $guarded] nets against any change of their extracted capacitance"
}

# Check every addition again
set violations [check_changes]
foreach violation [lrange $violations 0 19] { say "violation: $violation" }

file mkdir $option(-out)
if {$option(-lift) ne ""} {
    write_changes [file join $option(-out) whatif_changes.def]
} elseif {$option(-changes) eq "" || $withdrawing} {
    write_changes [file join $option(-out) changes.def]
}
write_report [file join $option(-out) report]
foreach line [analyze_grid] { say "end: $line" }
if {$option(-lift) ne ""} {
    say "what-if plan with $option(-lift) lifted: [llength $violations] rule violations, as lifted, and no list to apply"
} elseif {[llength $violations]} {
    error "check_changes found [llength $violations] violations"
}
say "done"
