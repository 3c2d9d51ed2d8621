# Keep-out within the extractor's reach

source [file join [file dirname [info script]] checks.tcl]

# Plan the reach block in a session of its own, because a session reads one
# DEF, and judge the added shapes near sn there. The reach is {tracks N} for
# the rule without a reach table, or {table FILE}. Expect is a list of words:
# clear when no added wire may lie within the keep-out of sn (the tracks
# without a table), wires when one must, vias when an addition's via metal
# must, and room when a wire must lie within the table's whole reach of sn
# but outside its keep-out.
proc plan_session {label budgets protect options reach expect} {
    lassign $reach rule value
    set script [session_script [work_file $label.tcl] [string map [list \
        @SHAPES@ [file join $::check::here reach_shapes.tcl] @BLOCK@ [case_file reach_block.tcl] \
        @NETS@ [case_file ${budgets}_nets.tsv] @PATHS@ [case_file ${budgets}_paths.tsv] \
        @COUPLING@ [case_file coupling.tsv] @LABEL@ $label @PROTECT@ [list $protect] \
        @OPTIONS@ [list $options] @RULE@ $rule @VALUE@ [list $value] @EXPECT@ $expect] {
        source @SHAPES@
        source @BLOCK@
        read_kit
        read_def [write_reach_block [work_file @LABEL@.def]]
        read_power -mode func -corner slow [write_power [work_file @LABEL@_slow.tsv] slow [grid_block_loads]]
        read_budgets -nets @NETS@ -paths @PATHS@
        read_coupling @COUPLING@
        if {"@RULE@" eq "table"} {
            show "read_reach" [read_reach @VALUE@]
        }
        if {[llength @PROTECT@]} {
            protect_nets @PROTECT@
        }
        analyze_grid

        show "plan_grid @OPTIONS@" [plan_grid {*}@OPTIONS@]
        write_changes [work_file @LABEL@.chg]
        set shapes [change_list_shapes [work_file @LABEL@.chg]]
        expect_true "the plan adds shapes" {[llength $shapes] > 0} "[llength [list_additions]] additions, [llength $shapes] shapes"

        # Split what lies within the keep-out of sn into wires and via metal.
        # No shape of the block lies left of sn within its Metal4 reach, so
        # the only line read on other layers is the left edge of sn.
        set wire [reach_block_wire]
        if {"@RULE@" eq "table"} {
            set table [read_reach_table @VALUE@]
            set where "within the keep-out of sn"
            set near [shapes_in_keepout $shapes $wire $table]
        } else {
            set where "within @VALUE@ tracks and 5 layers of sn"
            set near [shapes_in_reach $shapes $wire @VALUE@ 5]
        }
        set near_wires [shapes_of_kind $near wire]
        set near_vias [shapes_of_kind $near via]
        set wire_names [lsort -unique [lmap shape $near_wires {lindex $shape 0}]]
        set via_names [lsort -unique [lmap shape $near_vias {lindex $shape 0}]]
        puts "wires $where: [llength $near_wires] (additions: [shorten $wire_names])"
        puts "via metal $where: [llength $near_vias] (additions: [shorten $via_names])"
        foreach shape [lrange $near 0 9] {
            puts "  $shape"
        }

        # Neighbours pay through the coupling budget: wires within three
        # pitches on Metal4 and wires across sn
        proc beyond_neighbours {wires} {
            set wire [reach_block_wire]
            set neighbours [concat [shapes_in_reach $wires $wire 3 0] [shapes_in_reach $wires $wire 0 5]]
            return [lmap shape $wires {if {$shape in $neighbours} continue; set shape}]
        }

        set expect {@EXPECT@}
        if {"clear" in $expect} {
            expect_equal "additions with a wire $where" $wire_names {}
        }
        if {"wires" in $expect} {
            expect_true "an addition has a wire $where" {[llength $wire_names] > 0}

            # On a horizontal layer every wire in a strip about the left edge
            # of sn crosses sn, so only the rule without a table looks for a
            # wire that the keep-out alone can refuse
            if {"@RULE@" ne "table"} {
                set beyond [beyond_neighbours $near_wires]
                expect_true "a wire within reach is no neighbour of sn, so only the keep-out can refuse it" \
                    {[llength $beyond] > 0} "[llength $beyond] wires, first [lindex $beyond 0]"
            }
        }
        if {"room" in $expect} {
            set band [shapes_of_kind [shapes_in_band $shapes $wire $table] wire]
            set room [beyond_neighbours [lmap shape $band {if {$shape in $near_wires} continue; set shape}]]
            puts "wires within the reach of sn outside its keep-out, no neighbour of sn: [llength $room]"
            foreach shape [lrange $room 0 4] {
                puts "  $shape"
            }
            expect_true "an addition has a wire within the reach of sn but outside its keep-out" \
                {[llength $room] > 0} "first [lindex $room 0]"
        }
        if {"vias" in $expect} {
            expect_true "an addition has via metal $where, as vias are not held to the keep-out" \
                {[llength $via_names] > 0} "first [lindex $near_vias 0]"
        }
    }]]
    expect_session "$label session" $script
}

run_test {
    set kit_reach [file normalize [file join $::check::here .. .. kit sg13g2_reach.tsv]]

    # sn lies on the worst setup path of its group at 0.30 ns in the decisive
    # budgets, and at 1.50 ns, 0.90 ns above the worst, in the open ones
    step "Plan with sn on a path far above the worst of its group"
    plan_session open reach_open {} {} {tracks 10} wires

    step "Plan with sn on the worst path of its group"
    plan_session decisive reach_decisive {} {} {tracks 10} clear

    step "Plan with sn far above the worst but protected"
    plan_session protected reach_open sn {} {tracks 10} clear

    step "Plan with sn on the worst path and the reach widened to 20 tracks"
    plan_session wider reach_decisive {} {-reach_tracks 20} {tracks 20} {clear vias}

    # With the table the plan also keeps its wires across sn off for their
    # charge, so the clear plans below do not hold the strips alone.
    # reach_keepout.tcl probes them with check_shape.
    step "Plan with the kit's reach table and sn far above the worst"
    plan_session table_open reach_open {} {} [list table $kit_reach] wires

    step "Plan with the kit's reach table and sn on the worst path"
    plan_session table_decisive reach_decisive {} {} [list table $kit_reach] {clear room}

    step "Plan with the kit's reach table and sn a clock net far from any limit"
    plan_session table_clock reach_clock {} {} [list table $kit_reach] {clear room}
}
