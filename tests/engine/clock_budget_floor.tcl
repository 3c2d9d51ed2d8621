# Floor of a path's coupling budget

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] clock_budget_straps.tcl]

# Nets f, a and b have 20 kohm drivers, so they cost 40 ps per fF, and a
# Metal4 strap one track over runs 0.28 um from them: 0.114 fF/um
proc beside {label net x length want} {
    return [lindex [expect_verdict $label $net $x 310 $length $want 0.114 20.0] 0]
}

run_test {
    step "Load a setup group whose worst path (f_end/D) has 1.000 ns"
    read_kit
    read_def [case_file clock_budget.def]
    read_budgets -nets [case_file clock_budget_nets.tsv] -paths [case_file clock_budget_floor_paths.tsv]
    read_coupling [case_file coupling.tsv]
    set floor [expr {max(0.05, 1.000 + 0.01)}]
    puts "floor of the group [format %.3f $floor] ns"

    step "Check the worst path and the path 5 ps above it, which are decisive"
    beside "1 um beside f (1.000 ns)" f 20.16 1 refused
    beside "1 um beside a (1.005 ns)" a 60.0 1 refused
    beside "10 um beside a (1.005 ns)" a 60.0 10 refused

    # b may take (1.500 - 1.010) ns = 0.490 ns of stage delay, 12.25 fF or
    # 107.5 um. The 108.5 um strap costs 0.495 ns, which a floor of the worst
    # slack alone (1.000 ns) would still accept.
    step "Check the path 0.5 ns above the worst (b_end/D, 1.500 ns)"
    set budget [expr {1.500 - $floor}]
    puts "budget of b_end/D [format %.3f $budget] ns"
    expect_true "105 um stays under the budget" {[beside "105 um beside b" b 100.32 105 ok] < $budget}
    expect_true "108.5 um exceeds the budget" {[beside "108.5 um beside b" b 100.32 108.5 refused] > $budget}
    beside "115 um beside b" b 100.32 115 refused
}
