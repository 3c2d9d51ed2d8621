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

    # The worst setup path of the group (w_end/D) has 0.20 ns, so the floor is
    # 0.21 ns, and r1/D at 0.50 ns leaves ck1 0.29 ns, 14.5 fF or 127 um of strap.
    # Against its own setup slack less the guard (0.45 ns) ck1 would take 197 um.
    step "Check the clock net that launches r1/D (0.50 ns, floor 0.21 ns)"
    beside "10 um beside ck1" ck1 60.0 10 ok
    beside "120 um beside ck1" ck1 60.0 120 ok
    beside "135 um beside ck1" ck1 60.0 135 refused

    # ck2 is the capture clock of the hold path r2/D (0.40 ns) and of no other
    # path. The worst hold path (v_end/D) has 0.10 ns, so r2/D leaves 0.29 ns.
    step "Check the clock net that captures the hold path r2/D (0.40 ns, floor 0.11 ns)"
    beside "10 um beside ck2" ck2 100.32 10 ok
    beside "120 um beside ck2" ck2 100.32 120 ok
    beside "135 um beside ck2" ck2 100.32 135 refused

    # ck3 launches r3a/D at 0.50 ns and r3b/D at 0.40 ns. The tighter path
    # leaves 0.19 ns, 9.5 fF or 83 um, where r3a/D alone would allow 127 um.
    step "Check the clock net that launches two paths (0.50 ns and 0.40 ns)"
    beside "75 um beside ck3" ck3 140.16 75 ok
    beside "90 um beside ck3" ck3 140.16 90 refused
}
