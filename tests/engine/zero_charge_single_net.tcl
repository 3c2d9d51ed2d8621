# Zero charge judged for one net alone

source [file join [file dirname [info script]] checks.tcl]
source [case_file judge_block.tcl]
source [case_file kinds_block.tcl]

# Plan a block in a session of its own with the given -zero_charge judgement,
# writing the change list, the report and the plan's result into the work folder
proc plan_session {label def power nets paths mode arguments} {
    set script [session_script [work_file ${label}_$mode.tcl] [string map [list \
        @KIT@ [file normalize [file join $::check::here .. .. kit]] @DEF@ $def @POWER@ $power \
        @NETS@ $nets @PATHS@ $paths @MODE@ $mode @ARGUMENTS@ $arguments @OUT@ [work_file ${label}_$mode]] {
        read_kit
        read_def @DEF@
        read_power -mode func -corner slow @POWER@
        read_budgets -nets @NETS@ -paths @PATHS@
        read_coupling [file join @KIT@ sg13g2_coupling.tsv]
        show "read_reach" [read_reach [file join @KIT@ sg13g2_reach.tsv]]
        analyze_grid
        set result [plan_grid @ARGUMENTS@ -zero_charge @MODE@]
        puts $result
        file mkdir @OUT@
        write_changes [file join @OUT@ changes.def]
        write_report [file join @OUT@ report]
        write_text [file join @OUT@ result.txt] $result
        pass "planned with -zero_charge @MODE@"
    }]]
    expect_session "$label plan with -zero_charge $mode" $script
    return [work_file ${label}_$mode]
}

# Counts of the phase line in a plan's result
proc zero_charge_counts {result} {
    if {![regexp -line {^phases .* zero_charge_judged (\d+) zero_charge_cached (\d+) zero_charge_single_net (\d+)$} \
              $result -> judged cached single]} {
        error "no zero-charge counts in the phase line of '$result'"
    }
    return [dict create judged $judged cached $cached single $single]
}

# Result and summary of a plan without the figures that time it
proc untimed {text} {
    set at [string first "\nplan phase\t" $text]
    if {$at >= 0} { set text [string range $text 0 $at] }
    set lines {}
    foreach line [split $text \n] {
        if {[string match "phases *" $line]} continue
        lappend lines [regsub { seconds [0-9.]+$} $line { seconds -}]
    }
    return [join $lines \n]
}

run_test {
    set reach [file normalize [file join $::check::here .. .. kit sg13g2_reach.tsv]]

    step "Load the woven block with the kit's reach table"
    read_kit
    set def [write_judge_block [work_file judge.def]]
    read_def $def
    show "read_reach" [read_reach $reach]

    # Pieces of VDD wires along tracks through the weave, each judged for every
    # signal net both with the whole model and for that net alone
    set total 0
    set total_changed 0
    foreach sweep [judge_block_sweeps] {
        lassign $sweep layer width vertical first step tracks from to along lengths
        step "Judge VDD wires on $layer, $width um wide, for every signal net"
        set wires 0
        set judged 0
        set changed 0
        set differ {}
        for {set track 0} {$track < $tracks} {incr track} {
            set centre [expr {$first + $step * $track}]
            foreach length $lengths {
                for {set start $from} {$start + $length <= $to} {set start [expr {$start + $along}]} {
                    set end [expr {$start + $length}]
                    set low [expr {$centre - $width / 2.0}]
                    set high [expr {$centre + $width / 2.0}]
                    set box [expr {$vertical ? [list $low $start $high $end] : [list $start $low $end $high]}]
                    set box [lmap value $box {format %.3f $value}]
                    set answer [compare_zero_charge -net VDD -layer $layer -box $box]
                    incr wires
                    incr judged [dict get $answer judged]
                    incr changed [dict get $answer changed]
                    foreach net [dict get $answer differ] {
                        if {[llength $differ] < 10} { lappend differ "$net for {$box}" }
                    }
                }
            }
        }
        puts "  $wires wires, $judged judgements, $changed nets changed"
        expect_equal "$layer: judgements of one net that differ from the whole model" $differ {}
        expect_true "$layer: some judgements find a change and some find none" \
            {$changed >= 100 && $judged - $changed >= 100} "$changed of $judged changed"
        incr total $judged
        incr total_changed $changed
    }
    expect_true "the sweeps made more than 100,000 judgements" {$total > 100000} "$total, $total_changed changed"

    # Each plan must be the same whichever way it judges
    foreach {label writer loads nets paths arguments} [list \
        grid write_grid_block [grid_block_loads] [case_file grid_nets.tsv] [case_file grid_paths.tsv] {-target_pct 50} \
        kinds write_kinds_block [grid_block_loads] [case_file kinds_nets.tsv] [case_file no_paths.tsv] \
            {-target_pct 10 -layers Metal4}] {
        step "Plan the $label block with each judgement and compare the plans"
        set block [$writer [work_file $label.def]]
        set power [write_power [work_file ${label}_slow.tsv] slow $loads]
        set fast [plan_session $label $block $power $nets $paths fast $arguments]
        set exact [plan_session $label $block $power $nets $paths exact $arguments]
        set fast_result [read_text [file join $fast result.txt]]
        set exact_result [read_text [file join $exact result.txt]]

        expect_true "$label: the plan admits additions in the reach of kept-clear nets" \
            {[regexp {zero_charge_in_reach ([1-9]\d*)} $fast_result]} [lindex [split $fast_result \n] end-2]
        expect_equal "$label: change lists that differ" \
            [expr {[read_text [file join $fast changes.def]] ne [read_text [file join $exact changes.def]]}] 0
        expect_equal "$label: plan results apart from times" [untimed $fast_result] [untimed $exact_result]
        set differ {}
        foreach path [glob -directory [file join $fast report] *] {
            set name [file tail $path]
            set other [file join $exact report $name]
            if {![file exists $other] || [untimed [read_text $path]] ne [untimed [read_text $other]]} { lappend differ $name }
        }
        expect_equal "$label: report files that differ apart from times" $differ {}

        set fast_counts [zero_charge_counts $fast_result]
        set exact_counts [zero_charge_counts $exact_result]
        puts "  fast $fast_counts"
        puts "  exact $exact_counts"
        expect_equal "$label: judgements asked for" [dict get $fast_counts judged] [dict get $exact_counts judged]
        expect_true "$label: the fast plan judged some nets alone" {[dict get $fast_counts single] > 0}
        expect_equal "$label: nets judged alone by the exact plan" [dict get $exact_counts single] 0
        expect_true "$label: the exact plan's report says how it judged" \
            {[string match "*zero charge judged\tfor every net at once*" [read_text [file join $exact report summary.txt]]]}
    }
}
