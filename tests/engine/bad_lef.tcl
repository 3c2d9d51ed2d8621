# Bad LEF input

source [file join [file dirname [info script]] checks.tcl]

run_test {
    step "Take the ladder's reading in a clean session"
    set clean [clean_ladder_reading]

    # Every LEF is read before the DEF, so the bad files come between the kit's LEFs and the ladder
    step "Read the kit's LEFs, then a LEF cut off inside its second macro"
    read_kit
    set lines [split [read_text [case_file probe.lef]] \n]
    set cut [lsearch $lines "  PIN VSS"]
    set cut [lsearch -start [expr {$cut + 1}] $lines "  PIN VSS"]
    set truncated [write_text [work_file truncated.lef] [join [lrange $lines 0 $cut] \n]]
    incr cut
    expect_file_error "truncated LEF" {read_lef $truncated} $truncated [list $cut [expr {$cut + 1}]]

    step "Read a LEF with a coordinate that does not parse"
    set line [lsearch $lines "        RECT 0 3.56 0.96 4 ;"]
    set broken [lreplace $lines $line $line "        RECT 0 3.56 0.96 4x ;"]
    set bad_number [write_text [work_file bad_number.lef] [join $broken \n]]
    expect_file_error "LEF with a bad number" {read_lef $bad_number} $bad_number [expr {$line + 1}]

    step "Read a LEF whose macro uses a layer that the technology lacks"
    set line [lsearch $lines "      LAYER Metal1 ;"]
    set unknown [write_text [work_file unknown_layer.lef] [join [lreplace $lines $line $line "      LAYER Metal9 ;"] \n]]
    expect_file_error "LEF with an unknown layer" {read_lef $unknown} $unknown [expr {$line + 1}]

    step "Give a kit rule for a layer that the technology lacks"
    expect_error "set_layer_rule on Metal9" {set_layer_rule -layer Metal9 -min_area 0.2}

    # Each refused file holds the complete macro probe_a, which must not have been loaded
    step "Place the refused files' complete macro"
    expect_error "a DEF placing probe_a" {read_def [case_file probe_use.def]}

    step "Load the ladder and compare it with the clean session"
    set reading [load_ladder]
    expect_equal "ladder reading after the refused files" $reading $clean

    step "Read the complete LEF and place its macro in a second session"
    set script [session_script [work_file probe.tcl] [string map [list @LEF@ [case_file probe.lef] \
        @DEF@ [case_file probe_use.def]] {
        read_kit
        read_lef @LEF@
        read_def @DEF@
        pass "the complete LEF and its DEF are read"
    }]]
    expect_session "probe session" $script
}
