# Side-input cones of kept-clear nets

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] .. cases engine cone_block.tcl]

# Plan with the options given and return the guarded list, sorted
proc guarded_after {args} {
    show "plan_grid $args" [plan_grid {*}$args]
    return [lsort [guarded_nets]]
}

run_test {
    step "Load the cone block"
    set nets [load_cone_block]
    puts "nets: [llength $nets]"

    # The decisive nets d0 and q2 are the only kept-clear nets, so each depth
    # keeps exactly their cones up to it
    foreach depth {0 1 2 3 5 64} {
        step "Plan with -side_depth $depth"
        set guarded [guarded_after -side_depth $depth]
        show "guarded_nets" $guarded
        set expected [lsort -unique [concat [cone_nets d0 $depth] [cone_nets q2 $depth]]]
        expect_equal "-side_depth $depth keeps d0's and q2's cones $depth cells deep" $guarded $expected
        if {$depth < 5} {
            set beyond [lindex $::cone_levels(d0) [expr {$depth + 1}]]
            set found {}
            foreach net $beyond {
                if {$net in $guarded} { lappend found $net }
            }
            expect_equal "the nets one cell further back ($beyond) stay free" $found {}
        }
        expect_true "p0's chain ahead of q2 stays free" {"q1" ni $guarded && "f1" ni $guarded && "f2" ni $guarded}
        expect_true "the buffers' nets stay free" {"r0" ni $guarded && "r11" ni $guarded}
    }

    step "Plan with the default depth"
    set guarded [guarded_after]
    expect_equal "the default keeps the cones 3 cells deep" $guarded \
        [lsort -unique [concat [cone_nets d0 3] [cone_nets q2 3]]]

    step "Refuse depths that are not whole numbers from 0 to 64"
    set additions [list_additions]
    foreach {value reason} {
        -1 negative
        2.5 {a fraction}
        three {a word}
        65 {too large}
        1e9 {far too large}
        {} empty
    } {
        set message [expect_error "-side_depth '$value', $reason" [list plan_grid -side_depth $value]]
        expect_true "the message names -side_depth" {[string first "-side_depth" $message] >= 0} "\"$message\""
    }
    expect_equal "the guarded list is that of the last plan" [lsort [guarded_nets]] $guarded
    expect_equal "the additions are those of the last plan" [list_additions] $additions
}
