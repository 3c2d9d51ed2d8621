# Withdraw near boxes beyond the range of database units

source [file join [file dirname [info script]] checks.tcl]

# Run one withdrawal on the loaded list in a session of its own, since a
# withdrawal cannot be undone. A value that is no finite number must be
# refused. A box or reach that covers the whole die may instead withdraw
# every addition, but never silently fewer.
proc range_session {label arguments may_cover} {
    set script [session_script [work_file $label.tcl] [string map [list \
        @BLOCK@ [file join $::check::here withdraw_boxes_block.tcl] @ARGUMENTS@ [list $arguments] \
        @COVER@ $may_cover @LABEL@ [list $label]] {
        source @BLOCK@
        load_withdraw_boxes
        set all [addition_names]
        if {[catch {withdraw {*}@ARGUMENTS@} message]} {
            pass "@LABEL@: refused with \"$message\""
            expect_equal "@LABEL@ leaves the additions" [addition_names] $all
        } elseif {@COVER@} {
            puts "withdraw @ARGUMENTS@: $message"
            expect_equal "@LABEL@ withdraws every addition or is refused" [addition_names] {}
        } else {
            fail "@LABEL@: accepted, expected an error (returned \"$message\")"
        }
    }]]
    expect_session $label $script
}

run_test {
    step "Refuse a coordinate that is not a number"
    range_session nan_coordinate {-near_boxes {29.0 12.5 31.0 nan} -reach 0} 0

    step "Withdraw everything or refuse a box without bounds"
    range_session infinite_box {-near_boxes {-inf -inf inf inf} -reach 0} 1

    step "Withdraw everything or refuse a box far beyond the die"
    range_session huge_box {-near_boxes {-1e300 -1e300 1e300 1e300} -reach 0} 1

    step "Withdraw everything or refuse a reach far beyond the die"
    range_session huge_reach {-near_boxes {0.0 0.0 1.0 1.0} -reach 1e300} 1
}
