# Side-input cones that meet a protected net's cone

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] .. cases engine cone_block.tcl]

proc guarded_after {args} {
    show "plan_grid $args" [plan_grid {*}$args]
    return [lsort [guarded_nets]]
}

# Report the expected nets that the list lacks
proc expect_cones {label guarded expected} {
    set missing {}
    foreach net $expected {
        if {$net ni $guarded} { lappend missing $net }
    }
    expect_equal "$label, missing" $missing {}
    expect_equal $label $guarded $expected
}

run_test {
    step "Load the cone block and protect p0"
    load_cone_block
    protect_nets p0

    # p0 is kept clear like any decisive net, so its side cone reaches three
    # cells back even where its protected cone stops after one
    step "Plan with -protect_depth 1 -side_depth 3"
    set guarded [guarded_after -protect_depth 1 -side_depth 3]
    show "guarded_nets" $guarded
    expect_cones "p0's chain is kept three cells deep from p0 and from q2" $guarded \
        [lsort -unique [concat [cone_nets p0 3] [cone_nets q2 3] [cone_nets d0 3]]]

    # s1 lies twelve cells behind r0, the last cell of r0's protected cone at
    # twelve cells, and one cell behind d0. d0's side cone must still go on past s1.
    step "Protect r0 as well and plan with -protect_depth 12"
    protect_nets r0
    set guarded [guarded_after -protect_depth 12]
    show "guarded_nets" $guarded
    expect_cones "d0's cone is kept three cells deep where it meets r0's" $guarded \
        [lsort -unique [concat [cone_nets p0 5] [cone_nets d0 3] [cone_nets r0 12]]]
}
