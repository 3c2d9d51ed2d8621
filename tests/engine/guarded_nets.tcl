# Nets guarded against any change of their extracted capacitance

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] .. cases engine guarded_block.tcl]

run_test {
    step "Load the guarded block without budgets"
    read_kit
    read_def [write_guarded_block [work_file guarded.def]]
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow [grid_block_loads]]
    read_coupling [case_file coupling.tsv]
    expect_error "guarded_nets before the budgets are read" {guarded_nets}

    step "Read the budgets, protect pr and plan"
    read_budgets -nets [case_file guarded_nets.tsv] -paths [case_file guarded_paths.tsv]
    expect_error "guarded_nets with an argument" {guarded_nets dp}
    protect_nets pr
    show plan_grid [plan_grid]
    set guarded [guarded_nets]
    show guarded_nets $guarded

    # The worst setup path has 0.300 ns and the worst hold path -0.100 ns
    step "Check each kind of net against the list"
    foreach {net reason} {
        ck_a {a clock net on no path}
        ck_b {a clock net on a path 20 ps above the worst}
        dp {the net of the worst setup path}
        nr {the net of a setup path 5 ps above the worst}
        hm {the net of the worst hold path}
        hn {the net of a hold path with negative slack 80 ps above the worst}
        cl {a net 0.5 fF from its capacitance limit}
        sl {a net 4 ps from its slew limit}
        da {an input of u_dp, which drives dp}
        db {the other input of u_dp}
        pr {a protected net}
    } {
        expect_true "$net, $reason, is guarded" {$net in $guarded}
    }
    foreach {net reason} {
        op {the net of a setup path 20 ps above the worst}
        oa {an input of u_op on that path}
        ob {the other input of u_op, which drives no kept net}
        ho {the net of a hold path 300 ps above the worst}
        ok {a net with ample margins on no path}
    } {
        expect_true "$net, $reason, is not guarded" {$net ni $guarded}
    }
    expect_equal "guarded nets" [lsort $guarded] {ck_a ck_b cl da db dp hm hn nr pr sl}
}
