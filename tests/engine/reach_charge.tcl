# Charge of a strap within the extractor's reach

source [file join [file dirname [info script]] checks.tcl]

# Load the charge block, bare or with w covered by VSS on Metal4, with its
# budgets and the kit's coupling and reach tables
proc load_charge_block {label covered} {
    set kit [file normalize [file join $::check::here .. .. kit]]
    read_kit
    read_def [write_charge_block [work_file $label.def] $covered]
    read_budgets -nets [case_file charge_nets.tsv] -paths [case_file charge_paths.tsv]
    read_coupling [file join $kit sg13g2_coupling.tsv]
    show "read_reach" [read_reach [file join $kit sg13g2_reach.tsv]]
}

# Ask check_coupling about a VDD wire and return what it puts on w (fF)
proc charge_on_w {label layer box} {
    set answer [check_coupling -net VDD -layer $layer -box $box]
    if {[llength $answer] % 2 || ![dict exists $answer verdict] || ![dict exists $answer added_ff]
            || [llength [dict get $answer added_ff]] % 2} {
        error "check_coupling gave '$answer', which is not {verdict V added_ff {NET FF ...}}"
    }
    set added [dict get $answer added_ff]
    set ff [expr {[dict exists $added w] ? [dict get $added w] : 0.0}]
    puts [format "%s: %s box {%s}, %.5f fF on w, verdict '%s'" $label $layer $box $ff [dict get $answer verdict]]
    return $ff
}

source [case_file charge_block.tcl]

run_test {
    step "Load the block with w bare"
    load_charge_block bare 0

    # The overlap table charges a Metal5 wire over w, which shows that the
    # query and the budgets work on this block
    step "Charge a Metal5 wire lying over w"
    set over [charge_on_w "over w" Metal5 {10.0 8.3 40.0 8.5}]
    expect_true "a Metal5 wire over w is charged" {$over > 0} [format "%.5f fF" $over]

    # The extractor reads the layers above w along its lower edge at y 8.3 um
    # and widens a Metal5 shape by 0.42 um there, so the strap 0.32 um below
    # that edge becomes w's nearest layer above over 30 um
    step "Charge the strap below the lower edge of w, within the extractor's pixel"
    set strap [charge_strap_box]
    set bare [charge_on_w "bare" Metal5 $strap]
    expect_true "the strap within the extractor's reach of w charges w" {$bare > 0} [format "%.5f fF" $bare]

    # VSS on Metal4 already covers that edge, so the strap changes nothing there
    step "Charge the same strap where a nearer layer covers that edge, in a session of its own"
    set procs [join [lmap name {load_charge_block charge_on_w} {
        list proc $name [info args $name] [info body $name]
    }] \n]
    set script [session_script [work_file covered.tcl] [string map [list \
        @BLOCK@ [case_file charge_block.tcl] @PROCS@ $procs @STRAP@ [list $strap] @OUT@ [work_file covered.txt]] {
        source @BLOCK@
        @PROCS@
        load_charge_block covered 1
        set covered [charge_on_w "covered" Metal5 @STRAP@]
        write_text @OUT@ $covered
        expect_true "the covered block answers with a charge" {[string is double -strict $covered]} "$covered fF"
    }]]
    set covered ""
    if {[expect_session "covered session" $script]} {
        set covered [string trim [read_text [work_file covered.txt]]]
    }
    expect_true "w is charged more where the strap is its nearest layer above than where Metal4 covers it" \
        {[string is double -strict $covered] && $bare > $covered} "bare $bare fF, covered '$covered' fF"
}
