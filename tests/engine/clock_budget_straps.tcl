# Straps beside the clock budget nets

# Ask check_coupling about a VDD strap one Metal4 track right of a wire at x,
# from y up over a run of length (um), 0.28 um from the wire's edge
proc strap_beside {x y length} {
    set box [list [expr {$x + 0.38}] $y [expr {$x + 0.58}] [expr {$y + $length}]]
    set answer [check_coupling -net VDD -layer Metal4 -box $box]
    if {[llength $answer] % 2 || ![dict exists $answer verdict] || ![dict exists $answer added_ff]
            || [llength [dict get $answer added_ff]] % 2} {
        error "check_coupling gave '$answer', which is not {verdict V added_ff {NET FF ...}}"
    }
    return $answer
}

proc added_on {answer net} {
    set added [dict get $answer added_ff]
    return [expr {[dict exists $added $net] ? [dict get $added $net] : 0.0}]
}

# Expect a strap beside a net to be accepted or refused, and its capacitance
# to follow the table (per_um fF/um); return its stage delay at drive_kohm
proc expect_verdict {label net x y length want per_um drive_kohm} {
    set answer [strap_beside $x $y $length]
    set added [added_on $answer $net]
    set delay [expr {2 * $drive_kohm * $added / 1000.0}]
    set verdict [dict get $answer verdict]
    puts [format "%s: %.1f um, %.3f fF, stage delay %.4f ns, verdict '%s'" $net $length $added $delay $verdict]
    expect_near "$label: added on $net" $added [expr {$per_um * $length}] 0.03
    if {$want eq "ok"} {
        expect_equal "$label: verdict" $verdict ok
    } else {
        expect_true "$label: refused" {$verdict ne "ok"} "verdict '$verdict'"
    }
    return [list $delay $verdict]
}
