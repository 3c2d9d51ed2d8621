# Cones of protected nets

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] .. cases engine cone_block.tcl]

proc guarded_after {args} {
    show "plan_grid $args" [plan_grid {*}$args]
    return [lsort [guarded_nets]]
}

run_test {
    step "Load the cone block and protect p0"
    load_cone_block
    protect_nets p0

    # With -side_depth 0 only p0's own cone grows, and it must pass through q2,
    # which is kept already, to reach q3 and f3
    foreach depth {0 1 2 3 4 5 12 256} {
        step "Plan with -protect_depth $depth -side_depth 0"
        set guarded [guarded_after -protect_depth $depth -side_depth 0]
        show "guarded_nets" $guarded
        set expected [lsort -unique [concat d0 q2 [cone_nets p0 $depth]]]
        expect_equal "-protect_depth $depth keeps p0's cone $depth cells deep" $guarded $expected
        if {$depth >= 3} {
            expect_true "q3 and f3, behind the kept net q2, are guarded" {"q3" in $guarded && "f3" in $guarded}
        }
        expect_true "d0's side inputs stay free" {"s1" ni $guarded && "e1" ni $guarded}
    }

    # The defaults follow p0 eight cells back and every kept net three
    step "Plan with the default depths"
    set guarded [guarded_after]
    expect_equal "the defaults keep p0's whole chain and d0's cone 3 cells deep" $guarded \
        [lsort -unique [concat [cone_nets p0 5] [cone_nets d0 3]]]
    expect_true "s4, four cells behind d0, stays free" {"s4" ni $guarded}

    # A protected net that drives nothing kept adds its own cone alone
    step "Protect r0 as well and plan with -protect_depth 4 -side_depth 0"
    protect_nets r0
    set guarded [guarded_after -protect_depth 4 -side_depth 0]
    expect_equal "r0's cone reaches r4" $guarded [lsort -unique [concat d0 q2 [cone_nets p0 4] [cone_nets r0 4]]]
    expect_true "r5 stays free" {"r5" ni $guarded}

    step "Refuse depths that are not whole numbers from 0 to 256"
    set additions [list_additions]
    foreach {value reason} {
        -1 negative
        0.5 {a fraction}
        twelve {a word}
        257 {too large}
        {} empty
    } {
        set message [expect_error "-protect_depth '$value', $reason" [list plan_grid -protect_depth $value]]
        expect_true "the message names -protect_depth" {[string first "-protect_depth" $message] >= 0} "\"$message\""
    }
    expect_equal "the guarded list is that of the last plan" [lsort [guarded_nets]] $guarded
    expect_equal "the additions are those of the last plan" [list_additions] $additions
}
