# Coupling budget per endpoint

source [file join [file dirname [info script]] checks.tcl]

# Ask check_coupling; an answer with a total before the per-net list is read too, and counted once as off the specification
proc coupling {layer box} {
    set answer [check_coupling -net VDD -layer $layer -box $box]
    if {[llength $answer] == 5 && [lindex $answer 2] eq "added_ff" && [string is double -strict [lindex $answer 3]]} {
        if {![info exists ::format_noted]} {
            set ::format_noted 1
            fail "check_coupling answers '[shorten $answer]', which is not {verdict V added_ff {NET FF ...}}"
        }
        set answer [list verdict [lindex $answer 1] added_ff [lindex $answer 4]]
    }
    if {[llength $answer] % 2 || ![dict exists $answer verdict] || ![dict exists $answer added_ff]} {
        error "check_coupling gave '$answer'"
    }
    return $answer
}

proc added_on {answer net} {
    set added [dict get $answer added_ff]
    return [expr {[dict exists $added $net] ? [dict get $added $net] : 0.0}]
}

run_test {
    step "Load the signal wires, their budgets and the hand-written coupling table"
    read_kit
    read_def [case_file coupling.def]
    read_budgets -nets [case_file coupling_nets.tsv] -paths [case_file coupling_paths.tsv]
    read_coupling [case_file coupling.tsv]

    # A Metal4 strap one track over runs 0.28 um from each wire: 0.114 fF/um from the table
    set guard 0.05
    set drive 2.0
    set per_um 0.114

    step "Check a strap along the ten nets of one path (0.25 ns slack, 2 kohm drivers)"
    set answer [coupling Metal4 {20.54 10 20.74 510}]
    show "check_coupling" $answer
    set total 0.0
    foreach k {0 1 2 3 4 5 6 7 8 9} {
        set added [added_on $answer p$k]
        expect_near "added on p$k" $added [expr {$per_um * 49.5}] 0.03
        set delay [expr {2 * $drive * $added / 1000.0}]
        set total [expr {$total + $delay}]
        expect_true "p$k alone fits its own slack" {$delay < 0.25 - $guard} "[format %.4f $delay] ns"
    }
    puts "path sum [format %.4f $total] ns against [expr {0.25 - $guard}] ns"
    expect_true "the path sum exceeds the path's slack less the guard" {$total > 0.25 - $guard}
    expect_true "the endpoint budget rejects the strap" {[dict get $answer verdict] ne "ok"} [dict get $answer verdict]

    step "Check a strap along five of the ten nets"
    set answer [coupling Metal4 {20.54 10 20.74 259.5}]
    show "check_coupling" $answer
    expect_equal "verdict" [dict get $answer verdict] ok
    expect_near "added on p5" [added_on $answer p5] 0.0 0.0 0.01

    step "Check a net on no listed path against its own slack (0.10 ns)"
    set answer [coupling Metal4 {60.38 10 60.58 110}]
    expect_near "added on q over 100 um" [added_on $answer q] [expr {$per_um * 100}] 0.03
    expect_equal "verdict at 0.046 ns" [dict get $answer verdict] ok
    set answer [coupling Metal4 {60.38 10 60.58 130}]
    expect_true "verdict at 0.055 ns" {[dict get $answer verdict] ne "ok"} [dict get $answer verdict]

    step "Check the nets that may gain nothing"
    foreach {net box why} {
        c {100.70 10 100.90 20} "clock net"
        d {140.54 10 140.74 20} "dont-touch net"
        g {60.38 300 60.58 310} "setup slack below the guard"
        h {100.70 300 100.90 310} "hold slack below the guard"
    } {
        set answer [coupling Metal4 $box]
        expect_true "$why ($net) rejects a 10 um strap" {[dict get $answer verdict] ne "ok"} \
            "[dict get $answer verdict], [added_on $answer $net] fF"
    }

    step "Check the capacitance margin (3 fF) and the slew margin (0.02 ns / (2.2 * 2 kohm) = 4.5 fF)"
    expect_equal "m with 2.3 fF" [dict get [coupling Metal4 {140.54 300 140.74 320}] verdict] ok
    expect_true "m with 4.6 fF" {[dict get [coupling Metal4 {140.54 300 140.74 340}] verdict] ne "ok"}
    expect_equal "s with 3.4 fF" [dict get [coupling Metal4 {180.38 300 180.58 330}] verdict] ok
    expect_true "s with 5.7 fF" {[dict get [coupling Metal4 {180.38 300 180.58 350}] verdict] ne "ok"}

    step "Check interpolation of the table and zero beyond its last row"
    set answer [coupling Metal4 {180.49 450 180.69 550}]
    expect_near "added on i at 0.39 um" [added_on $answer i] [expr {100 * (0.114 + (0.060 - 0.114) * 0.11 / 0.22)}] 0.03
    set answer [coupling Metal4 {182.1 450 182.3 550}]
    expect_near "added on i at 2.0 um" [added_on $answer i] 0.0 0.0 0.001

    step "Check overlap of a TopMetal1 box with a Metal5 wire below it"
    set answer [coupling TopMetal1 {60 449.18 80 450.82}]
    expect_near "added on o (20 um by 0.2 um at 0.035 fF/um2)" [added_on $answer o] [expr {20 * 0.2 * 0.035}] 0.03
    expect_equal "verdict" [dict get $answer verdict] ok
}
