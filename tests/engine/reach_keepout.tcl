# Reach keep-out per layer pair

source [file join [file dirname [info script]] checks.tcl]

# Load a block with no load in a session of its own, plan it so that the
# keep-out is drawn and nothing is added, and run the probes of the body. The
# block is {reach EXTRA} for the reach block with extra routing of sn, or
# {partner} for the block with Metal4 shapes left of sn. The body knows the
# reach table as $table ("" for none) and its rows as $rows.
proc keepout_session {label budgets table options block body} {
    set script [session_script [work_file $label.tcl] [string map [list \
        @SHAPES@ [file join $::check::here reach_shapes.tcl] @BLOCK@ [case_file reach_block.tcl] \
        @NETS@ [case_file ${budgets}_nets.tsv] @PATHS@ [case_file ${budgets}_paths.tsv] \
        @COUPLING@ [case_file coupling.tsv] @LABEL@ $label @TABLE@ [list $table] \
        @OPTIONS@ [list $options] @KIND@ [lindex $block 0] @EXTRA@ [list [lindex $block 1]] @BODY@ $body] {
        source @SHAPES@
        source @BLOCK@
        read_kit
        if {"@KIND@" eq "partner"} {
            read_def [write_partner_block [work_file @LABEL@.def]]
        } else {
            read_def [write_reach_block [work_file @LABEL@.def] @EXTRA@]
        }
        set loads [lmap {instance cell milliamps} [grid_block_loads] {list $instance $cell 0.0}]
        read_power -mode func -corner slow [write_power [work_file @LABEL@_idle.tsv] slow [concat {*}$loads]]
        read_budgets -nets @NETS@ -paths @PATHS@
        read_coupling @COUPLING@
        set table @TABLE@
        set rows {}
        if {$table ne ""} {
            show "read_reach" [read_reach $table]
            set rows [read_reach_table $table]
        }
        show "plan_grid @OPTIONS@" [plan_grid {*}@OPTIONS@]
        expect_equal "@LABEL@: additions of the idle block" [list_additions] {}
        @BODY@
    }]]
    expect_session "$label session" $script
}

run_test {
    set kit [file normalize [file join $::check::here .. .. kit sg13g2_reach.tsv]]
    set pairs [case_file reach_pairs.tsv]

    step "Probe every added layer of the kit's table beside sn on the worst path"
    keepout_session kit reach_decisive $kit {} reach {
        probe_beside_sn $rows 0

        # The strip runs one Metal3 pitch (0.42 um) past each end of sn, which ends at y 60.1 um,
        # because a crossing Metal3 wire covers whole rows of that pitch along the line
        set run 0.42
        expect_in_reach "Metal3 wire across the left edge of sn 0.005 um inside the strip past its end" Metal3 \
            [probe_beside Metal3 above 60.1 [expr {$run - 0.005}] 58.0] sn
        expect_legal "Metal3 wire across the left edge of sn 0.005 um beyond the strip past its end" \
            [list check_shape -net VDD -layer Metal3 -box [probe_beside Metal3 above 60.1 [expr {$run + 0.005}] 58.0]]

        # The extractor reads no via metal, so vias may stand in the keep-out:
        # the pads of the first two in the strips about the left edge of sn,
        # the Metal4 pads of the next two in its own reach, and the TopMetal1
        # pads of the last two in the TopMetal1 strip
        foreach {via at} {
            pdnaug_Via1_2x2 {59.5 40.3} pdnaug_Via2_2x2 {59.5 40.3} pdnaug_Via3_2x2 {61.5 40.3}
            pdnaug_Via4_2x2 {61.5 40.3} pdnaug_TopVia1_1x1 {61.5 40.3} pdnaug_TopVia2_2x2 {63.0 41.0}
        } {
            expect_legal "$via at {$at}, 1 um or less from sn" [list check_via -net VDD -via $via -at $at]
        }
    }

    step "Probe the hand-written table, which has no row for Metal1, Metal5 or TopMetal2 over Metal4"
    keepout_session pairs reach_decisive $pairs {} reach {
        probe_beside_sn $rows 0
        foreach layer {Metal1 Metal5 TopMetal2} {
            expect_legal "$layer wire across sn, beyond the extractor's reach" \
                [list check_shape -net VDD -layer $layer -box [probe_beside $layer right 58.0 0.0]]
        }
    }

    step "Widen the band and every strip by 0.5 um with -reach_margin"
    keepout_session margin reach_decisive $kit {-reach_margin 0.5} reach {
        probe_beside_sn $rows 0.5
    }

    step "Refuse a margin that is negative or no number"
    keepout_session margin_bad reach_decisive $kit {} reach {
        expect_error "-reach_margin -1" {plan_grid -reach_margin -1}
        expect_error "-reach_margin wide" {plan_grid -reach_margin wide}
    }

    # The patch spans x 60 to 60.8 um and y 44.9 to 45.1 um, so it is read along its lower edge
    step "Draw a strip about the lower edge of a patch of sn"
    keepout_session patch reach_decisive $kit {} [list reach "\n      NEW Metal4 ( 60000 45000 ) RECT ( 0 -100 800 100 )"] {
        set pixel [table_pixel $rows {Metal3 Metal4}]
        expect_in_reach "Metal3 wire 0.005 um inside the strip below the patch" Metal3 \
            [probe_beside Metal3 below 44.9 [expr {$pixel - 0.005}] 60.2] sn
        expect_legal "Metal3 wire 0.005 um beyond the strip below the patch" \
            [list check_shape -net VDD -layer Metal3 -box [probe_beside Metal3 below 44.9 [expr {$pixel + 0.005}] 60.2]]
        expect_legal "Metal3 wire 0.005 um above the patch, within its reach" \
            [list check_shape -net VDD -layer Metal3 -box [probe_beside Metal3 above 45.1 0.005 60.2]]
    }

    # The Metal3 piece spans x 61.9 to 70.1 um and y 49.9 to 50.1 um
    step "Draw a strip about the lower edge of a horizontal wire of sn"
    keepout_session horizontal reach_decisive $kit {} [list reach "\n      NEW Metal3 ( 62000 50000 ) ( 70000 50000 )"] {
        foreach layer {Metal2 TopMetal1} {
            set pixel [table_pixel $rows [list $layer Metal3]]
            foreach side {below above} {
                expect_in_reach "$layer wire 0.005 um inside the strip $side the lower edge of the Metal3 wire" $layer \
                    [probe_beside $layer $side 49.9 [expr {$pixel - 0.005}]] sn
                expect_legal "$layer wire 0.005 um beyond the strip $side the lower edge of the Metal3 wire" \
                    [list check_shape -net VDD -layer $layer -box [probe_beside $layer $side 49.9 [expr {$pixel + 0.005}]]]
            }
        }
        set reach [table_reach $rows {Metal3 Metal3}]
        expect_reach_refused "Metal3 wire 0.005 um inside its own reach of $reach um above the Metal3 wire" Metal3 \
            [probe_beside Metal3 above 50.1 [expr {$reach - 0.005}]] sn
        expect_legal "Metal3 wire 0.005 um beyond its own reach above the Metal3 wire" \
            [list check_shape -net VDD -layer Metal3 -box [probe_beside Metal3 above 50.1 [expr {$reach + 0.005}]]]
    }

    # sp spans x 57.5 to 57.7 um and y 49.9 to 70.1 um, so it may be paired with
    # sn from y 49.9 to 60.1 um, and is read there along its left edge
    step "Draw a strip about the left edge of a shape left of sn, over their common length"
    keepout_session partner reach_decisive $kit {} partner {
        set pixel [table_pixel $rows {Metal3 Metal4}]
        expect_in_reach "Metal3 wire 0.005 um inside the strip left of sp" Metal3 \
            [probe_beside Metal3 left 57.5 [expr {$pixel - 0.005}] 55.0] sn
        expect_legal "Metal3 wire 0.005 um beyond the strip left of sp" \
            [list check_shape -net VDD -layer Metal3 -box [probe_beside Metal3 left 57.5 [expr {$pixel + 0.005}] 55.0]]
        set pixel [table_pixel $rows {Metal2 Metal4}]
        expect_in_reach "Metal2 wire 0.005 um inside the strip right of the left edge of sp" Metal2 \
            [probe_beside Metal2 right 57.5 [expr {$pixel - 0.005}] 55.0] sn
        expect_legal "Metal2 wire 0.005 um beyond the strip right of the left edge of sp" \
            [list check_shape -net VDD -layer Metal2 -box [probe_beside Metal2 right 57.5 [expr {$pixel + 0.005}] 55.0]]

        # The common length ends with sn at y 60.1 um, although sp runs on, and the strip runs one
        # Metal3 pitch (0.42 um) past it
        set run 0.42
        expect_in_reach "Metal3 wire across the left edge of sp 0.005 um inside the strip past the end of sn" Metal3 \
            [probe_beside Metal3 above 60.1 [expr {$run - 0.005}] 56.0] sn
        expect_legal "Metal3 wire across the left edge of sp 0.005 um beyond the strip past the end of sn" \
            [list check_shape -net VDD -layer Metal3 -box [probe_beside Metal3 above 60.1 [expr {$run + 0.005}] 56.0]]

        # Beyond the own reach, and via metal, are no partners
        expect_legal "Metal3 wire across the left edge of sq, 5.2 um from sn" \
            [list check_shape -net VDD -layer Metal3 -box [probe_beside Metal3 right 53.5 0.0 40.0]]
        expect_legal "Metal5 wire across the left edge of the via pad of sv" \
            [list check_shape -net VDD -layer Metal5 -box {55.000 46.900 56.500 47.100}]
        expect_legal "Metal5 wire across the left edge of the VDD via pad" \
            [list check_shape -net VDD -layer Metal5 -box {55.000 32.900 56.500 33.100}]
    }

    step "Draw the keep-out around sn as a clock net far from any limit"
    keepout_session clock reach_clock $kit {} reach {
        lassign [dict get $rows {Metal3 Metal4}] reach pixel
        expect_in_reach "Metal3 wire 0.005 um inside the strip left of the clock net" Metal3 \
            [probe_beside Metal3 left 59.9 [expr {$pixel - 0.005}]] sn
        expect_legal "Metal3 wire 0.005 um beyond the strip" \
            [list check_shape -net VDD -layer Metal3 -box [probe_beside Metal3 left 59.9 [expr {$pixel + 0.005}]]]
        expect_legal "Metal3 wire 0.005 um inside its reach of $reach um right of the clock net" \
            [list check_shape -net VDD -layer Metal3 -box [probe_beside Metal3 right 60.1 [expr {$reach - 0.005}]]]
        expect_legal "pdnaug_Via3_2x2 1 um from the clock net" {check_via -net VDD -via pdnaug_Via3_2x2 -at {61.5 40.3}}
    }

    step "Draw no keep-out around sn as a data net far from any limit"
    keepout_session open reach_open $kit {} reach {
        expect_legal "Metal3 wire across sn" [list check_shape -net VDD -layer Metal3 -box [probe_beside Metal3 right 58.0 0.0]]
        expect_legal "Metal4 wire 0.5 um right of sn" [list check_shape -net VDD -layer Metal4 -box [probe_beside Metal4 right 60.1 0.5]]
    }

    step "Keep ten tracks of Metal4 without a reach table"
    keepout_session tracks reach_decisive "" {} reach {
        expect_reach_refused "Metal3 wire 4.795 um from sn" Metal3 [probe_beside Metal3 right 60.1 4.795] sn
        expect_legal "Metal3 wire 4.805 um from sn" [list check_shape -net VDD -layer Metal3 -box [probe_beside Metal3 right 60.1 4.805]]
    }

    step "Ignore -reach_tracks once a reach table is read"
    keepout_session table_tracks reach_decisive $kit {-reach_tracks 20} reach {
        set reach [table_reach $rows {Metal4 Metal4}]
        expect_legal "Metal4 wire 0.005 um beyond its own reach, inside 20 tracks" \
            [list check_shape -net VDD -layer Metal4 -box [probe_beside Metal4 right 60.1 [expr {$reach + 0.005}]]]
        set pixel [table_pixel $rows {Metal3 Metal4}]
        expect_legal "Metal3 wire 0.005 um beyond the strip left of sn, inside 20 tracks" \
            [list check_shape -net VDD -layer Metal3 -box [probe_beside Metal3 left 59.9 [expr {$pixel + 0.005}]]]
    }
}
