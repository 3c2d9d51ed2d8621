# Keep-out within the extractor's reach

source [file join [file dirname [info script]] checks.tcl]

# Plan the reach block in a session of its own, because a session reads one
# DEF, and judge the added shapes within reach of sn there
proc plan_session {label budgets protect options tracks expect} {
    set script [session_script [work_file $label.tcl] [string map [list \
        @SHAPES@ [file join $::check::here reach_shapes.tcl] @BLOCK@ [case_file reach_block.tcl] \
        @NETS@ [case_file ${budgets}_nets.tsv] @PATHS@ [case_file ${budgets}_paths.tsv] \
        @COUPLING@ [case_file coupling.tsv] @LABEL@ $label @PROTECT@ [list $protect] \
        @OPTIONS@ [list $options] @TRACKS@ $tracks @EXPECT@ $expect] {
        source @SHAPES@
        source @BLOCK@
        read_kit
        read_def [write_reach_block [work_file @LABEL@.def]]
        read_power -mode func -corner slow [write_power [work_file @LABEL@_slow.tsv] slow [grid_block_loads]]
        read_budgets -nets @NETS@ -paths @PATHS@
        read_coupling @COUPLING@
        if {[llength @PROTECT@]} {
            protect_nets @PROTECT@
        }
        analyze_grid

        show "plan_grid @OPTIONS@" [plan_grid {*}@OPTIONS@]
        write_changes [work_file @LABEL@.chg]
        set shapes [change_list_shapes [work_file @LABEL@.chg]]
        expect_true "the plan adds shapes" {[llength $shapes] > 0} "[llength [list_additions]] additions, [llength $shapes] shapes"

        set wire [reach_block_wire]
        set near [shapes_in_reach $shapes $wire @TRACKS@ 5]
        set names [lsort -unique [lmap shape $near {lindex $shape 0}]]
        puts "shapes within @TRACKS@ tracks and 5 layers of sn: [llength $near] (additions: [shorten $names])"
        foreach shape [lrange $near 0 9] {
            puts "  $shape"
        }
        if {"@EXPECT@" eq "none"} {
            expect_equal "additions within reach of sn" $names {}
        } else {
            expect_true "an addition lies within reach of sn" {[llength $names] > 0}

            # Neighbours already pay through the coupling budget, so look for a
            # shape that is neither within three pitches on Metal4 nor across sn
            set neighbours [concat [shapes_in_reach $near $wire 3 0] [shapes_in_reach $near $wire 0 5]]
            set beyond [lmap shape $near {if {$shape in $neighbours} continue; set shape}]
            expect_true "a shape within reach is no neighbour of sn, so only the keep-out can refuse it" \
                {[llength $beyond] > 0} "[llength $beyond] shapes, first [lindex $beyond 0]"
        }
    }]]
    expect_session "$label session" $script
}

run_test {
    # sn lies on the worst setup path of its group at 0.30 ns in the decisive
    # budgets, and at 1.50 ns, 0.90 ns above the worst, in the open ones
    step "Plan with sn on a path far above the worst of its group"
    plan_session open reach_open {} {} 10 some

    step "Plan with sn on the worst path of its group"
    plan_session decisive reach_decisive {} {} 10 none

    step "Plan with sn far above the worst but protected"
    plan_session protected reach_open sn {} 10 none

    step "Plan with sn on the worst path and the reach widened to 20 tracks"
    plan_session wider reach_decisive {} {-reach_tracks 20} 20 none
}
