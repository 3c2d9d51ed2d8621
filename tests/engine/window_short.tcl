# Path table short of its decisive paths

source [file join [file dirname [info script]] checks.tcl]

# Write a path table of a negative endpoint and a better one, both through x,
# with the negative endpoint's window given
proc window_table {name window} {
    set path [work_file $name]
    set stream [open $path w]
    puts $stream "endpoint\tmode\tcorner\tcheck\tslack_ns\tnets\twindow_ns"
    puts $stream "n_end/D\tfunc\tslow\tsetup\t-0.500\tx\t$window"
    puts $stream "x_end/D\tfunc\tslow\tsetup\t0.400\tx\tinf"
    close $stream
    return $path
}

run_test {
    step "Load the stock case with a strap's room beside the load"
    read_kit
    read_def [case_file em_redirect.def]
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow {u_load sg13g2_inv_1 1.2}]
    read_coupling [case_file coupling.tsv]
    analyze_grid

    # n_end/D must be listed to 10 ps behind its worst, -0.490 ns
    step "Plan with the negative endpoint listed 5 ps deep"
    read_budgets -nets [case_file em_redirect_nets.tsv] -paths [window_table short.tsv 0.005]
    set message [expect_error "plan_grid on a table short of a decisive path" {plan_grid}]
    expect_true "the refusal names the endpoint" {[string first "n_end/D" $message] >= 0} $message
    expect_equal "additions after the refusal" [llength [list_additions]] 0

    step "Plan with it listed 10 ps deep"
    read_budgets -nets [case_file em_redirect_nets.tsv] -paths [window_table deep.tsv 0.010]
    show "plan_grid" [plan_grid]
    expect_true "additions after planning" {[llength [list_additions]] > 0}
}
