# Change list write, read back and refusal

source [file join [file dirname [info script]] checks.tcl]

run_test {
    step "Load the branch case and a hand-written change list"
    read_kit
    set def [case_file em_redirect.def]
    read_def $def
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow {u_load sg13g2_inv_1 1.2}]
    read_budgets -nets [case_file em_redirect_nets.tsv] -paths [case_file em_redirect_paths.tsv]
    read_coupling [case_file coupling.tsv]
    analyze_grid
    expect_equal "additions before reading" [llength [list_additions]] 0

    step "Refuse a list made for another DEF"
    set other [work_file other.def]
    write_text $other [string map {"DESIGN em_redirect ;" "DESIGN em_redirect_rerouted ;"} [read_text $def]]
    set foreign [fill_changes [case_file branch.chg.in] $other [work_file foreign.chg]]
    set before [element_currents]
    set refusal [expect_error "read_changes of a list for another DEF" {read_changes $foreign}]
    expect_equal "additions after the refusal" [llength [list_additions]] 0
    analyze_grid
    expect_equal "element currents after the refusal" [element_currents] $before

    step "Read the list made for this DEF and write it out"
    read_changes [fill_changes [case_file branch.chg.in] $def [work_file branch.chg]]
    set additions [list_additions]
    show "list_additions" $additions
    expect_equal "additions read" [llength $additions] 2

    # The same template was read for this DEF, so the refusal above was for the DEF and not for the syntax
    expect_true "the refusal was for the DEF" {$refusal ne "" && [llength $additions] > 0} $refusal
    write_changes [work_file written.chg]
    write_text [work_file written_additions.txt] $additions

    step "Read the written list back in a second session and write it again"
    set script [session_script [work_file read_back.tcl] [string map [list @DEF@ $def \
        @NETS@ [case_file em_redirect_nets.tsv] @PATHS@ [case_file em_redirect_paths.tsv] @COUPLING@ [case_file coupling.tsv]] {
        read_kit
        read_def @DEF@
        read_power -mode func -corner slow [work_file slow.tsv]
        read_budgets -nets @NETS@ -paths @PATHS@
        read_coupling @COUPLING@
        read_changes [work_file written.chg]
        write_changes [work_file read_back.chg]
        write_text [work_file read_back_additions.txt] [list_additions]
        pass "read back"
    }]]
    if {[expect_session "second session" $script]} {
        expect_true "the list written again is identical" \
            {[read_text [work_file written.chg]] eq [read_text [work_file read_back.chg]]}
        expect_equal "additions read back" [read_text [work_file read_back_additions.txt]] $additions
    }

    step "Check the written header against this DEF"
    set text [read_text [work_file written.chg]]
    expect_true "first line names the tool" {[string match "# pdnaug change list*" $text]}
    expect_true "header holds this DEF's SHA-256" {[string first [sha256_of $def] $text] >= 0}
    set section ""
    regexp {SPECIALNETS.*END SPECIALNETS} $text section
    set nets {}
    foreach {match net} [regexp -all -inline -line {^\s*-\s+(\S+)\s*$} $section] {
        lappend nets $net
    }
    expect_equal "nets in SPECIALNETS" $nets VDD

    step "Accept the list for another DEF with -release in a second session"
    set script [session_script [work_file release.tcl] [string map [list @DEF@ $def @FOREIGN@ $foreign] {
        read_kit
        read_def @DEF@
        read_power -mode func -corner slow [work_file slow.tsv]
        read_changes @FOREIGN@ -release
        pass "read_changes -release"
    }]]
    expect_session "release session" $script

    step "Plan the small stock grid block in a second session and write its list"
    source [case_file grid_block.tcl]
    set grid [write_grid_block [work_file grid.def]]
    set inputs [string map [list @GRID@ $grid @NETS@ [case_file grid_nets.tsv] @PATHS@ [case_file grid_paths.tsv] \
        @COUPLING@ [case_file coupling.tsv] @CASES@ [case_file grid_block.tcl]] {
        source @CASES@
        read_kit
        read_def @GRID@
        read_power -mode func -corner slow [write_power [work_file grid_slow.tsv] slow [grid_block_loads]]
        read_budgets -nets @NETS@ -paths @PATHS@
        read_coupling @COUPLING@
    }]
    set script [session_script [work_file plan.tcl] "$inputs
        analyze_grid
        show plan_grid \[plan_grid\]
        write_changes \[work_file planned.chg\]
        write_text \[work_file planned_additions.txt\] \[list_additions\]
        pass planned
    "]
    if {![expect_session "planning session" $script]} {
        finish
    }
    set planned [read_text [work_file planned_additions.txt]]
    set kinds {}
    foreach addition $planned {
        lappend kinds [lindex $addition 1]
    }
    set kinds [lsort -unique $kinds]
    set unknown {}
    foreach kind $kinds {
        if {$kind ni {crossing_upgrade top_strap signal_strap macro_strap via_stack relief}} {
            lappend unknown $kind
        }
    }
    expect_equal "kinds that the specification does not name (of $kinds)" $unknown {}
    expect_true "the plan added something" {[llength $planned] > 0} "[llength $planned] additions"
    set text [read_text [work_file planned.chg]]
    expect_true "planned list holds the grid DEF's SHA-256" {[string first [sha256_of $grid] $text] >= 0}
    set comments [regexp -all -line {^\s*# pdnaug_[0-9]+ } $text]
    expect_true "every addition has its comment line" {$comments >= [llength $planned]} \
        "$comments comment lines for [llength $planned] additions"
    set vias ""
    regexp {\nVIAS.*END VIAS} $text vias
    foreach {match name} [regexp -all -inline -line {^\s*-\s+(\S+)} $vias] {
        expect_true "generated via $name is named pdnaug_" {[string match pdnaug_* $name]}
    }

    set script [session_script [work_file plan_back.tcl] "$inputs
        read_changes \[work_file planned.chg\]
        write_changes \[work_file planned_back.chg\]
        write_text \[work_file planned_back_additions.txt\] \[list_additions\]
        pass {read back}
    "]
    if {[expect_session "planned list read back" $script]} {
        expect_true "the planned list written again is identical" \
            {[read_text [work_file planned.chg]] eq [read_text [work_file planned_back.chg]]}
        expect_equal "planned additions read back" [read_text [work_file planned_back_additions.txt]] $planned
    }
}
