# Strap that overloads a distant narrow segment

source [file join [file dirname [info script]] checks.tcl]

run_test {
    step "Load the rail fed at x 20 um and the unused Metal3 branch with its narrow 0.2 um piece"
    read_kit
    set def [case_file em_redirect.def]
    read_def $def
    set milliamps 1.2
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow [list u_load sg13g2_inv_1 $milliamps]]
    read_budgets -nets [case_file em_redirect_nets.tsv] -paths [case_file em_redirect_paths.tsv]
    read_coupling [case_file coupling.tsv]
    analyze_grid

    # Resistances from the branch point at x 20 um on the Metal3 wire to the rail at x 205 um
    set feed [expr {[wire_ohms Metal3 10.0 2.0]}]
    set tail [wire_ohms Metal1 5.0 1.5]
    set stock_path [expr {[via_ohms Via2 4] + [wire_ohms Metal2 21.22 1.0] + [via_ohms Via1 4] \
        + [wire_ohms Metal1 185.0 1.5]}]
    set branch [expr {[wire_ohms Metal3 10.0 2.0] + [wire_ohms Metal3 20.0 0.2] + [wire_ohms Metal3 155.0 2.0] \
        + [via_ohms Via3 4] + [wire_ohms Metal4 21.22 1.0] + [via_ohms Via3 4] + [via_ohms Via2 4] + [via_ohms Via1 4]}]

    step "Check the stock grid: nothing over its limit and no current in the narrow piece"
    expect_equal "over-limit elements at the start" [llength [element_currents -over_limit]] 0
    set narrow [element_at [element_currents -net VDD -layer Metal3] Metal3 40.0 35.0]
    if {[expect_true "the narrow piece is an element" {$narrow ne ""}]} {
        expect_near "narrow piece current" [element_field $narrow current_ma] 0.0 0.0 0.001
        expect_near "narrow piece limit" [element_field $narrow limit_ma] [expr {0.2 * [current_limit Metal3]}] 0.01
    }
    set start_drop [drop_of u_load func slow vdd_mv]
    expect_near "VDD drop at the start" $start_drop [expr {$milliamps * ($feed + $stock_path + $tail)}] 0.02

    step "Add a Metal4 strap and a via stack that join the branch to the rail near the load"
    set changes [fill_changes [case_file branch.chg.in] $def [work_file branch.chg]]
    read_changes $changes
    show "check_changes" [check_changes]
    analyze_grid

    step "Check the relief and the current pushed into the narrow piece"
    set parallel [expr {$stock_path * $branch / ($stock_path + $branch)}]
    set drop [drop_of u_load func slow vdd_mv]
    expect_near "VDD drop with the strap" $drop [expr {$milliamps * ($feed + $parallel + $tail)}] 0.02
    expect_true "the strap relieves the drop" {$drop < $start_drop} "[format %.3f $start_drop] to [format %.3f $drop] mV"
    set pushed [expr {$milliamps * $stock_path / ($stock_path + $branch)}]
    set limit [expr {0.2 * [current_limit Metal3]}]
    puts "expected narrow piece current [format %.4f $pushed] mA against [format %.3f $limit] mA"
    set over [element_currents -over_limit]
    expect_all_inside "with the strap" $over Metal3 {29.5 34.9 50.5 35.1}
    set narrow [element_at $over Metal3 40.0 35.0]
    if {[expect_true "the narrow piece is over its limit" {$narrow ne ""}]} {
        expect_near "narrow piece current" [element_field $narrow current_ma] $pushed 0.02
        expect_near "narrow piece ratio" [element_field $narrow ratio] [expr {$pushed / $limit}] 0.02
    }

    step "Check that the report gives the overloaded piece a reason"
    write_report [work_file report]
    expect_reported $over [work_file report]
}
