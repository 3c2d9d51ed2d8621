# Planning beside a one-cut via

source [file join [file dirname [info script]] checks.tcl]

run_test {
    step "Load the stock case in which a strap near the load would overload the one-cut Via4"
    read_kit
    read_def [case_file em_stack.def]
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow {u_load sg13g2_inv_1 1.2}]
    read_budgets -nets [case_file no_nets.tsv] -paths [case_file no_paths.tsv]
    read_coupling [case_file coupling.tsv]
    analyze_grid
    set start [drop_of u_load func slow sum_mv]

    step "Plan, then check that every element over its limit is reported with a reason"
    lassign [plan_and_account [work_file report]] before after additions
    expect_equal "over-limit elements at the start" [llength $before] 0
    set element [element_at [element_currents -net VDD -layer Via4] Via4 205.0 35.0]
    if {[expect_true "the one-cut Via4 is an element after planning" {$element ne ""}]} {
        set ratio [element_field $element ratio]
        if {$ratio <= 1.0} {
            pass "the one-cut Via4 is within its limit after planning (ratio $ratio)"
        } else {
            expect_reported [list $element] [work_file report]
        }
    }
    set end [drop_of u_load func slow sum_mv]
    if {$end > 0.67 * $start} {
        set listed 0
        foreach row [read_table [work_file report/hotspots.tsv]] {
            if {[dict get $row instance] eq "u_load"} {
                set listed 1
            }
        }
        expect_true "u_load, still over its target, is a listed hot spot" $listed
    }
    puts "worst sum [format %.3f $start] mV at the start, [format %.3f [drop_of u_load func slow sum_mv]] mV after"
}
