# Strap that overloads a single-cut via

source [file join [file dirname [info script]] checks.tcl]

run_test {
    step "Load the rail fed at x 20 um and the unused Metal5 branch that ends in a one-cut Via4"
    read_kit
    set def [case_file em_stack.def]
    read_def $def
    set milliamps 1.2
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow [list u_load sg13g2_inv_1 $milliamps]]
    read_budgets -nets [case_file no_nets.tsv] -paths [case_file no_paths.tsv]
    read_coupling [case_file coupling.tsv]
    analyze_grid

    # Resistances from the branch point at x 20 um on the Metal5 wire to the rail at x 205 um
    set feed [wire_ohms Metal5 10.0 2.0]
    set tail [wire_ohms Metal1 5.0 1.5]
    set stock_path [expr {[via_ohms Via4 4] + [via_ohms Via3 4] + [via_ohms Via2 4] + [wire_ohms Metal2 21.22 1.0] \
        + [via_ohms Via1 4] + [wire_ohms Metal1 185.0 1.5]}]
    set branch [expr {[wire_ohms Metal5 185.0 2.0] + [via_ohms Via4 1] + [wire_ohms Metal4 21.22 1.0] \
        + [via_ohms Via3 4] + [via_ohms Via2 4] + [via_ohms Via1 4]}]

    step "Check the stock grid"
    expect_equal "over-limit elements at the start" [llength [element_currents -over_limit]] 0
    set via [element_at [element_currents -net VDD -layer Via4] Via4 205.0 35.0]
    if {[expect_true "the one-cut Via4 is an element" {$via ne ""}]} {
        expect_near "one-cut Via4 current" [element_field $via current_ma] 0.0 0.0 0.001
    }
    expect_near "VDD drop at the start" [drop_of u_load func slow vdd_mv] \
        [expr {$milliamps * ($feed + $stock_path + $tail)}] 0.02

    step "Add the Metal4 strap and via stack that join the branch to the rail"
    read_changes [fill_changes [case_file branch.chg.in] $def [work_file branch.chg]]
    show "check_changes" [check_changes]
    analyze_grid

    step "Check the current pushed through the one-cut Via4"
    set parallel [expr {$stock_path * $branch / ($stock_path + $branch)}]
    expect_near "VDD drop with the strap" [drop_of u_load func slow vdd_mv] \
        [expr {$milliamps * ($feed + $parallel + $tail)}] 0.02
    set pushed [expr {$milliamps * $stock_path / ($stock_path + $branch)}]
    set limit [current_limit Via4]
    puts "expected Via4 current [format %.4f $pushed] mA against [format %.3f $limit] mA"
    set over [element_currents -over_limit]
    expect_all_inside "with the strap" $over Via4 {204.5 34.5 205.5 35.5}
    set via [element_at $over Via4 205.0 35.0]
    if {[expect_true "the one-cut Via4 is over its limit" {$via ne ""}]} {
        expect_near "one-cut Via4 current" [element_field $via current_ma] $pushed 0.02
        expect_near "one-cut Via4 ratio" [element_field $via ratio] [expr {$pushed / $limit}] 0.02
    }

    step "Check that the report gives the overloaded via a reason"
    write_report [work_file report]
    expect_reported $over [work_file report]
}
