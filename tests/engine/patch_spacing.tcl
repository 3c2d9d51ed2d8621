# Spacing to router patches

source [file join [file dirname [info script]] checks.tcl]

# Expect an answer of check_shape to name the spacing rule
proc expect_spacing {label command} {
    set answer [uplevel 1 $command]
    expect_true $label {[string match spacing* $answer]} "answered '$answer'"
}

# Expect check_changes to flag the strap pdnaug_1 for spacing on Metal2
proc expect_strap_flagged {violations} {
    set found 0
    foreach violation $violations {
        if {[lindex $violation 0] eq "pdnaug_1" && [string first spacing $violation] >= 0} {
            set found 1
        }
    }
    expect_true "check_changes flags pdnaug_1 for spacing" $found [shorten $violations]
}

# The strap ends 0.21 um from the end of wire s, which is the Metal2 spacing,
# and 0.11 um from the patch that the router left 0.1 um past that end.
# With the RECT deleted from patch_end.def this test fails at its first checks.
set strap {20.06 13.78 20.26 15.69}
set short_strap {20.06 13.78 20.26 15.59}
set close_strap {20.06 13.78 20.26 15.70}

run_test {
    step "Load the block whose signal wire s ends in a patch"
    read_kit
    set def [case_file patch_end.def]
    read_def $def
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow {u_load sg13g2_inv_1 0.1}]
    set changes [fill_changes [case_file patch_end.chg.in] $def [work_file patch_end.chg]]

    step "Check a VDD strap at LEF spacing from the wire end, 0.11 um from the patch"
    expect_spacing "strap 0.11 um from the patch" [list check_shape -net VDD -layer Metal2 -box $strap]
    expect_legal "strap 0.21 um from the patch" [list check_shape -net VDD -layer Metal2 -box $short_strap]

    step "Check the change list that holds the strap and its via"
    set violations [check_changes $changes]
    show "check_changes" $violations
    expect_strap_flagged $violations

    step "Take the patch out of the DEF"
    set text [read_text $def]
    set patch "\n      NEW Metal2 ( 20160 16000 ) RECT ( -100 -200 100 0 )"
    set bare [string map [list $patch ""] $text]
    if {![expect_true "the DEF held the patch" {$bare ne $text}]} {
        finish
    }
    set bare_def [write_text [work_file patch_end_bare.def] $bare]

    step "Check the same strap against the DEF without the patch in a second session"
    set script [session_script [work_file bare.tcl] [string map [list @DEF@ $bare_def @CHANGES@ $changes \
        @STRAP@ [list $strap] @CLOSE@ [list $close_strap]] {
        read_kit
        read_def @DEF@
        read_power -mode func -corner slow [write_power [work_file bare_slow.tsv] slow {u_load sg13g2_inv_1 0.1}]
        expect_legal "strap 0.21 um from the bare wire end" {check_shape -net VDD -layer Metal2 -box @STRAP@}
        expect_illegal "strap 0.20 um from the bare wire end" {check_shape -net VDD -layer Metal2 -box @CLOSE@}
        set violations [check_changes @CHANGES@]
        show "check_changes" $violations
        expect_equal "violations of the change list" $violations {}
    }]]
    expect_session "session without the patch" $script
}
