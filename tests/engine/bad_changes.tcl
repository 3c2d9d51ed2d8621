# Bad change list

source [file join [file dirname [info script]] checks.tcl]

run_test {
    step "Load the branch case"
    read_kit
    set def [case_file em_redirect.def]
    read_def $def
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow {u_load sg13g2_inv_1 1.2}]
    analyze_grid
    set currents [element_currents]

    step "Read a change list whose strap statement is cut short"
    set good [fill_changes [case_file branch_relief.chg.in] $def [work_file good.chg]]
    set lines [split [read_text $good] \n]
    set line [lsearch -glob $lines "*+ ROUTED Metal4 1000*"]
    set lines [lreplace $lines $line $line "  + ROUTED Metal4 1000 + SHAPE STRIPE ( 205000 13780 ) ( 205000"]
    set broken [write_text [work_file broken.chg] [join $lines \n]]
    expect_file_error "broken change list" {read_changes $broken} $broken [list [expr {$line + 1}] [expr {$line + 2}]]
    expect_equal "additions after the broken list" [llength [list_additions]] 0
    analyze_grid
    expect_equal "element currents after the broken list" [element_currents] $currents

    step "Read a change list that places a via it does not define"
    set lines [split [read_text $good] \n]
    set line [lsearch -glob $lines "*pdnaug_Via2_2x2"]
    set lines [lreplace $lines $line $line "  NEW Metal2 0 + SHAPE STRIPE ( 205000 13780 ) pdnaug_Via2_9x9"]
    set unknown [write_text [work_file unknown_via.chg] [join $lines \n]]
    expect_file_error "change list with an unknown via" {read_changes $unknown} $unknown [expr {$line + 1}]
    expect_equal "additions after the unknown via" [llength [list_additions]] 0

    step "Read the good list"
    read_changes $good
    expect_equal "additions of the good list" [llength [list_additions]] 3
}
