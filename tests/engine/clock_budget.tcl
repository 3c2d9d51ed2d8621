# Coupling budget of clock nets

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] clock_budget_straps.tcl]

# Every clock net has a 10 kohm driver, so it costs 20 ps per fF, and a Metal4
# strap one track over runs 0.28 um from it: 0.114 fF/um from the table
proc beside {label net x length want} {
    return [expect_verdict $label $net $x 15 $length $want 0.114 10.0]
}

run_test {
    step "Load the clock nets, their paths and the hand-written coupling table"
    read_kit
    read_def [case_file clock_budget.def]
    read_budgets -nets [case_file clock_budget_nets.tsv] -paths [case_file clock_budget_paths.tsv]
    read_coupling [case_file coupling.tsv]

    step "Check a clock net that no path lists (ck0)"
    lassign [beside "10 um beside ck0" ck0 20.16 10 refused] delay verdict
    expect_true "the refusal names the clock net" {[string match -nocase *clock* $verdict]} "verdict '$verdict'"

    # A clock net on a listed path gets nothing either, although the path's
    # slack would pay for it, because its delay moves the mean clock arrival
    # that port delays count from
    step "Check the clock nets that listed paths launch or capture"
    foreach {net x} {ck1 60.0 ck2 100.32 ck3 140.16} {
        lassign [beside "10 um beside $net" $net $x 10 refused] delay verdict
        expect_true "the refusal of $net names the clock net" {[string match -nocase *clock* $verdict]} "verdict '$verdict'"
    }
}
