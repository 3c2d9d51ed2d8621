# Via over its limit only at the fast corner

source [file join [file dirname [info script]] checks.tcl]

run_test {
    step "Load a one-cut Via1 that feeds a single cell"
    read_kit
    read_def [case_file em_fast.def]

    # Scale the current with the supply, as switching current does: 90% of the limit at slow is 110% at fast
    set limit [current_limit Via1]
    set slow_ma [expr {0.9 * $limit}]
    set fast_ma [expr {$slow_ma * $::supply(fast) / $::supply(slow)}]
    puts "via current [format %.4f $slow_ma] mA at slow and [format %.4f $fast_ma] mA at fast, limit $limit mA"
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow [list u_load sg13g2_inv_1 $slow_ma]]
    read_power -mode func -corner fast [write_power [work_file fast.tsv] fast [list u_load sg13g2_inv_1 $fast_ma]]
    read_budgets -nets [case_file no_nets.tsv] -paths [case_file no_paths.tsv]
    read_coupling [case_file coupling.tsv]
    analyze_grid

    step "Check the drop at each corner"
    set ohms [expr {[wire_ohms Metal2 8.78 1.0] + [via_ohms Via1 1] + [wire_ohms Metal1 20.0 1.0]}]
    expect_near "VDD drop at slow" [drop_of u_load func slow vdd_mv] [expr {$slow_ma * $ohms}] 0.02
    expect_near "VDD drop at fast" [drop_of u_load func fast vdd_mv] [expr {$fast_ma * $ohms}] 0.02

    step "Check that the via is judged on its fast-corner current"
    set via [element_at [element_currents -net VDD -layer Via1] Via1 20.0 13.78]
    if {[expect_true "the via is an element" {$via ne ""}]} {
        expect_near "worst via current" [element_field $via current_ma] $fast_ma 0.02
        expect_near "worst via ratio" [element_field $via ratio] 1.1 0.02
    }
    set over [element_currents -over_limit]
    expect_all_inside "at the fast corner" $over Via1 {19.5 13.28 20.5 14.28}

    step "Check that the report names the fast corner"
    write_report [work_file report]
    expect_reported $over [work_file report]
    set rows {}
    foreach row [read_table [work_file report/em.tsv]] {
        if {[dict get $row layer] eq "Via1"} {
            lappend rows $row
        }
    }
    if {[expect_true "em.tsv has a Via1 row" {[llength $rows] > 0}]} {
        set row [lindex $rows 0]
        expect_equal "corner of the worst current" [dict get $row corner] fast
        expect_near "reported current" [dict get $row current_ma] $fast_ma 0.02
        expect_near "reported ratio" [dict get $row ratio] 1.1 0.02
    }

    step "Plan, then check that the via is relieved or reported"
    plan_and_account [work_file planned]
    set via [element_at [element_currents -over_limit] Via1 20.0 13.78]
    if {$via eq ""} {
        pass "the via is no longer over its limit"
    } else {
        puts "the via is still over its limit: $via"
    }
}
