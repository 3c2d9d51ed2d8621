# Withdraw near nets, then check the change set again

source [file join [file dirname [info script]] checks.tcl]

run_test {
    step "Load the branch case with the strap, the stack and a parallel relief piece beside net x"
    read_kit
    set def [case_file em_redirect.def]
    read_def $def
    set milliamps 1.2
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow [list u_load sg13g2_inv_1 $milliamps]]
    read_budgets -nets [case_file em_redirect_nets.tsv] -paths [case_file em_redirect_paths.tsv]
    read_coupling [case_file coupling.tsv]
    read_changes [fill_changes [case_file branch_relief.chg.in] $def [work_file branch_relief.chg]]
    show "check_changes" [check_changes]
    analyze_grid

    # The relief piece is twice as wide as the narrow piece, so the narrow piece keeps a third of the branch
    set stock_path [expr {[via_ohms Via2 4] + [wire_ohms Metal2 21.22 1.0] + [via_ohms Via1 4] \
        + [wire_ohms Metal1 185.0 1.5]}]
    set narrow_ohms [wire_ohms Metal3 20.0 0.2]
    set relief_ohms [wire_ohms Metal3 20.0 0.4]
    set pair [expr {$narrow_ohms * $relief_ohms / ($narrow_ohms + $relief_ohms)}]
    set branch [expr {[wire_ohms Metal3 10.0 2.0] + $pair + [wire_ohms Metal3 155.0 2.0] \
        + [via_ohms Via3 4] + [wire_ohms Metal4 21.22 1.0] + [via_ohms Via3 4] + [via_ohms Via2 4] + [via_ohms Via1 4]}]
    set branch_ma [expr {$milliamps * $stock_path / ($stock_path + $branch)}]
    set narrow [element_at [element_currents -net VDD -layer Metal3] Metal3 40.0 35.0]
    if {[expect_true "the narrow piece is an element" {$narrow ne ""}]} {
        expect_near "narrow piece current beside its relief" [element_field $narrow current_ma] [expr {$branch_ma / 3}] 0.03
    }
    expect_equal "over-limit elements with the relief" [llength [element_currents -over_limit]] 0

    step "Check that the report lists x beside the relief piece"
    write_report [work_file before]
    set near [additions_near [work_file before] x]
    expect_true "an addition lists x as a neighbour" {[llength $near] > 0} $near

    step "Withdraw every addition next to x, then check the change set again"
    show "withdraw" [withdraw -near_nets {x}]
    show "check_changes" [check_changes]
    analyze_grid
    set over [element_currents -over_limit]
    expect_equal "over-limit elements after the withdrawal" [llength $over] 0
    foreach element $over {
        puts "  $element"
    }
    expect_true "the relief piece is gone" {[element_at [element_currents -net VDD -layer Metal3] Metal3 40.0 35.7] eq ""}
    write_report [work_file after]
    expect_equal "additions next to x" [additions_near [work_file after] x] {}

    step "Plan the small stock grid block in a second session, withdraw near its neighbours and check again"
    source [case_file grid_block.tcl]
    set grid [write_grid_block [work_file grid.def]]
    set script [session_script [work_file grid_withdraw.tcl] [string map [list @GRID@ $grid \
        @NETS@ [case_file grid_nets.tsv] @PATHS@ [case_file grid_paths.tsv] @COUPLING@ [case_file coupling.tsv] \
        @CASES@ [case_file grid_block.tcl]] {
        source @CASES@
        read_kit
        read_def @GRID@
        read_power -mode func -corner slow [write_power [work_file grid_slow.tsv] slow [grid_block_loads]]
        read_budgets -nets @NETS@ -paths @PATHS@
        read_coupling @COUPLING@
        analyze_grid
        set start {}
        foreach element [element_currents -over_limit] {
            lappend start [element_key $element]
        }
        show plan_grid [plan_grid]
        write_report [work_file grid_before]
        set nets {}
        foreach row [read_table [work_file grid_before/additions.tsv]] {
            foreach net [split [dict get $row neighbour_nets] " ,"] {
                if {$net ne "" && $net ne "-"} {
                    lappend nets $net
                }
            }
        }
        set nets [lsort -unique $nets]
        if {![expect_true "planned additions list neighbour nets" {[llength $nets] > 0} $nets]} {
            finish
        }
        show withdraw [withdraw -near_nets $nets]
        show check_changes [check_changes]
        analyze_grid
        foreach element [element_currents -over_limit] {
            expect_true "[element_field $element element] was over its limit at the start" \
                {[element_key $element] in $start} [element_key $element]
        }
        write_report [work_file grid_after]
        expect_equal "additions next to $nets" [additions_near [work_file grid_after] $nets] {}
    }]]
    expect_session "grid session" $script
}
