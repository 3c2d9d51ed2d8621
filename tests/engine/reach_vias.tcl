# Vias beside a clock net

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reach_shapes.tcl]
source [case_file reach_block.tcl]

# The hand-written list holds a VDD stack of 2 by 2 arrays from Via1 to Via4
# on the rail at y 31.46 um, its Metal2 pad 0.5 um right of ck (pdnaug_1), a
# Metal2 strap 0.5 um right of ck from y 40 to 50 um (pdnaug_2), and a single
# Via1 cut on the rail at y 23.9 um whose Metal2 pad is stretched to the
# minimum area and written as a wire 1.4 um right of ck (pdnaug_3)
set ::stack_pad {92.0 31.075 92.68 31.845}
set ::strap {92.0 40.0 92.2 50.0}

# Plan the clock block with the kit's reach table in a second session and
# judge the plan and the hand-written list against the keep-out of ck there
proc plan_session {reach} {
    set script [session_script [work_file plan.tcl] [string map [list \
        @SHAPES@ [file join $::check::here reach_shapes.tcl] @BLOCK@ [case_file reach_block.tcl] \
        @REACH@ [list $reach] @LIST@ [case_file clock_vias.chg.in]] {
        source @SHAPES@
        source @BLOCK@
        read_kit
        set def [write_clock_block [work_file plan.def]]
        read_def $def
        read_power -mode func -corner slow [write_power [work_file plan_slow.tsv] slow [grid_block_loads]]
        read_budgets -nets [case_file clock_vias_nets.tsv] -paths [case_file no_paths.tsv]
        read_coupling [case_file coupling.tsv]
        show "read_reach" [read_reach @REACH@]
        analyze_grid
        show "plan_grid" [plan_grid]
        write_changes [work_file plan.chg]

        # Left of ck within its Metal2 reach lie only the Metal2 pads of the
        # VDD stacks, which are via metal, so the only line read on other
        # layers is the left edge of ck
        set shapes [change_list_shapes [work_file plan.chg]]
        set table [read_reach_table @REACH@]
        set near [shapes_in_keepout $shapes [clock_block_wire] $table]
        foreach shape $near {
            puts "  within the keep-out of ck: $shape"
        }
        expect_equal "added wires within the keep-out of ck" [shapes_of_kind $near wire] {}
        expect_true "added via metal lies within the keep-out of ck" {[llength [shapes_of_kind $near via]] > 0}

        # Wires on other layers may now stand within the reach of ck, off its left edge
        set band [shapes_of_kind [shapes_in_band $shapes [clock_block_wire] $table] wire]
        foreach shape [lrange $band 0 4] {
            puts "  within the reach of ck: $shape"
        }
        expect_true "added wires lie within the reach of ck, outside its keep-out" \
            {[llength $band] > 0 && [llength [shapes_in_keepout $band [clock_block_wire] $table]] == 0} \
            "[llength $band] wires"

        # Check the hand-written list against the keep-out that the plan drew
        set found [check_changes [fill_changes @LIST@ $def [work_file clock_vias.chg]] -rules_only]
        show "check_changes clock_vias.chg" $found
        set reach_breaks {}
        foreach item $found {
            lassign $item addition check layer detail
            if {$check eq "keep-out" && [string match "*reach of ck *" $detail]} {
                lappend reach_breaks $addition
            }
        }
        expect_equal "additions of the list that break the reach keep-out of ck" [lsort $reach_breaks] {pdnaug_2 pdnaug_3}
        expect_equal "findings on the list" [llength $found] 2

        # The report names the kind of each keep-out that refused a candidate and what it keeps
        # clear. A plan for a cut that no block can reach leaves every hot spot with its refusals.
        show "plan_grid -target_pct 1" [plan_grid -target_pct 1]
        write_report [work_file report]
        set kinds {}
        foreach row [read_table [work_file report/rejected.tsv]] {
            set reason [dict get $row reason]
            if {[string match keep-out* $reason]} { dict incr kinds $reason }
        }
        show "keep-out reasons of the rejections" $kinds
        expect_true "candidates refused for the reach of ck name it and its charge" \
            {[dict exists $kinds "keep-out: critical path reach of ck (charged)"]} $kinds
        expect_true "no keep-out reason leaves out its kind" {![dict exists $kinds keep-out]} $kinds
    }]]
    expect_session "plan session" $script
}

run_test {
    set reach [file normalize [file join $::check::here .. .. kit sg13g2_reach.tsv]]

    step "Load the grid block with the clock net ck beside the VDD column at x 89.2 um"
    read_kit
    set def [write_clock_block [work_file clock.def]]
    read_def $def
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow [grid_block_loads]]
    read_budgets -nets [case_file clock_vias_nets.tsv] -paths [case_file no_paths.tsv]
    read_coupling [case_file coupling.tsv]
    show "read_reach" [read_reach $reach]

    step "Charge a Metal2 strap and the stack's pad as a wire, 0.5 um beside ck"
    set answer [check_coupling -net VDD -layer Metal2 -box $::strap]
    show "check_coupling" $answer
    expect_true "the strap is refused, as a clock net gets no added capacitance" \
        {[dict get $answer verdict] ne "ok" && [dict exists [dict get $answer added_ff] ck]} $answer
    set pad_ff [predict_coupling -net VDD -layer Metal2 -box $::stack_pad]
    expect_true "the pad's metal, drawn as a wire, would charge ck" {[dict exists $pad_ff ck] && [dict get $pad_ff ck] > 0} $pad_ff

    step "Read the stacks and the strap as a change list and report what each is charged"
    read_changes [fill_changes [case_file clock_vias.chg.in] $def [work_file clock_vias.chg]]
    analyze_grid
    write_report [work_file report]
    set rows {}
    foreach row [read_table [file join [work_file report] additions.tsv]] {
        dict set rows [dict get $row addition] $row
        puts "  [dict get $row addition] [dict get $row kind]: [dict get $row neighbour_nets], [dict get $row added_ff] fF"
    }
    expect_equal "neighbours of the stack" [dict get $rows pdnaug_1 neighbour_nets] -
    expect_near "capacitance charged for the stack" [dict get $rows pdnaug_1 added_ff] 0.0 0 1e-9
    expect_equal "neighbours of the strap" [dict get $rows pdnaug_2 neighbour_nets] ck
    expect_true "capacitance charged for the strap" {[dict get $rows pdnaug_2 added_ff] > 0} [dict get $rows pdnaug_2 added_ff]
    expect_equal "neighbours of the stack with a stretched pad" [dict get $rows pdnaug_3 neighbour_nets] ck

    step "Plan the block and hold the plan and the list to the keep-out of ck"
    plan_session $reach
}
