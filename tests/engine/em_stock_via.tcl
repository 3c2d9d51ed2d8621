# Stock over-limit via beside a cell under its target

source [file join [file dirname [info script]] checks.tcl]

run_test {
    step "Load a one-cut Via1 feeding two cells near a TopMetal1 strap, and a distant hot spot"
    read_kit
    read_def [case_file stock_via.def]
    set loads {h_a1 sg13g2_inv_1 0.25 h_a2 sg13g2_inv_1 0.25 h_b sg13g2_inv_1 0.4}
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow $loads]
    read_budgets -nets [case_file no_nets.tsv] -paths [case_file no_paths.tsv]
    read_coupling [case_file coupling.tsv]
    analyze_grid

    step "Check the start against closed form"
    set stack_a [expr {[via_ohms Via1 1] + [via_ohms Via2 4] + [via_ohms Via3 4] + [via_ohms Via4 4] + [via_ohms TopVia1 2]}]
    set stack_b [expr {[via_ohms Via1 2] + [via_ohms Via2 2] + [via_ohms Via3 2] + [via_ohms Via4 2] + [via_ohms TopVia1 4]}]
    set vss_stack [expr {[via_ohms Via1 5] + [via_ohms Via2 5] + [via_ohms Via3 5] + [via_ohms Via4 5] + [via_ohms TopVia1 2]}]
    set rail_a1 [wire_ohms Metal1 4.0 0.44]
    set rail_b [wire_ohms Metal1 290.0 0.44]
    set vdd_a1 [expr {0.5 * $stack_a + 0.25 * $rail_a1}]
    set vdd_b [expr {0.4 * ($stack_b + $rail_b)}]
    set vss_b [expr {0.4 * ($vss_stack + [wire_ohms Metal1 5.0 0.44])}]
    expect_near "h_a1 VDD drop" [drop_of h_a1 func slow vdd_mv] $vdd_a1 0.02
    expect_near "h_b VDD drop" [drop_of h_b func slow vdd_mv] $vdd_b 0.02
    expect_near "h_b VSS bounce" [drop_of h_b func slow vss_mv] $vss_b 0.02

    # The default target is 67% of the worst sum, so the cells beside the via are already under it
    set worst [drop_of h_b func slow sum_mv]
    set target [expr {0.67 * $worst}]
    foreach cell {h_a1 h_a2} {
        set sum [drop_of $cell func slow sum_mv]
        expect_true "$cell is under the target" {$sum < $target} \
            "[format %.2f $sum] mV against [format %.2f $target] mV"
    }
    set over [element_currents -over_limit]
    expect_all_inside "at the start" $over Via1 {19.5 13.28 20.5 14.28}
    set via [element_at $over Via1 20.0 13.78]
    if {[expect_true "the one-cut Via1 is over its limit" {$via ne ""}]} {
        expect_near "via ratio" [element_field $via ratio] [expr {0.5 / [current_limit Via1]}] 0.02
    }

    step "Plan, then check that the via got relief or was listed only after its candidates were rejected"
    plan_and_account [work_file report]
    set via [element_at [element_currents -over_limit] Via1 20.0 13.78]
    set near_additions 0
    foreach row [read_table [work_file report/additions.tsv]] {
        if {[dict get $row xlo_um] <= 25.0 && [dict get $row xhi_um] >= 15.0 \
                && [dict get $row ylo_um] <= 18.0 && [dict get $row yhi_um] >= 9.0} {
            incr near_additions
        }
    }
    set near_rejected 0
    foreach row [read_table [work_file report/rejected.tsv]] {
        if {[dict get $row xlo_um] <= 25.0 && [dict get $row xhi_um] >= 15.0 \
                && [dict get $row ylo_um] <= 18.0 && [dict get $row yhi_um] >= 9.0} {
            incr near_rejected
        }
    }
    puts "additions near the via: $near_additions, rejected candidates near it: $near_rejected"
    expect_true "candidates beside the via were considered" {$near_additions + $near_rejected > 0}
    if {$via eq ""} {
        pass "the via is no longer over its limit"
    } else {
        set reason ""
        foreach row [read_table [work_file report/em.tsv]] {
            if {[dict get $row element] eq [element_field $via element]} {
                set reason [dict get $row reason]
            }
        }
        expect_true "the via still over its limit is listed as unfixable" {[string match unfixable* $reason]} \
            "reason '$reason'"
        expect_true "its candidates were rejected first" {$near_rejected > 0}
    }
}
