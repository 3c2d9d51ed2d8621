# Reach keep-out per layer pair

source [file join [file dirname [info script]] checks.tcl]

# Load the reach block with no load in a session of its own, plan it so that
# the keep-out is drawn and nothing is added, and run the probes of the body.
# The body knows the reach table as $table ("" for none).
proc keepout_session {label budgets table options sn_extra body} {
    set script [session_script [work_file $label.tcl] [string map [list \
        @SHAPES@ [file join $::check::here reach_shapes.tcl] @BLOCK@ [case_file reach_block.tcl] \
        @NETS@ [case_file ${budgets}_nets.tsv] @PATHS@ [case_file ${budgets}_paths.tsv] \
        @COUPLING@ [case_file coupling.tsv] @LABEL@ $label @TABLE@ [list $table] \
        @OPTIONS@ [list $options] @EXTRA@ [list $sn_extra] @BODY@ $body] {
        source @SHAPES@
        source @BLOCK@
        read_kit
        read_def [write_reach_block [work_file @LABEL@.def] @EXTRA@]
        set loads [lmap {instance cell milliamps} [grid_block_loads] {list $instance $cell 0.0}]
        read_power -mode func -corner slow [write_power [work_file @LABEL@_idle.tsv] slow [concat {*}$loads]]
        read_budgets -nets @NETS@ -paths @PATHS@
        read_coupling @COUPLING@
        set table @TABLE@
        if {$table ne ""} {
            show "read_reach" [read_reach $table]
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
    keepout_session kit reach_decisive $kit {} "" {
        dict for {pair reach} [read_reach_rows $table] {
            lassign $pair layer other
            if {$other ne "Metal4"} continue
            expect_reach_refused "$layer wire 0.005 um inside its reach of $reach um" $layer \
                [probe_box $layer 60.1 [expr {$reach - 0.005}]] sn
            expect_legal "$layer wire 0.005 um beyond its reach of $reach um" \
                [list check_shape -net VDD -layer $layer -box [probe_box $layer 60.1 [expr {$reach + 0.005}]]]
        }

        # The extractor reads no via metal, so vias may stand in the band
        foreach {via at} {
            pdnaug_Via1_2x2 {61.5 40.3} pdnaug_Via2_2x2 {61.5 40.3} pdnaug_Via3_2x2 {61.5 40.3}
            pdnaug_Via4_2x2 {61.5 40.3} pdnaug_TopVia1_1x1 {61.5 40.3} pdnaug_TopVia2_2x2 {63.0 41.0}
        } {
            expect_legal "$via at {$at}, 1 um or less from sn" [list check_via -net VDD -via $via -at $at]
        }
    }

    step "Probe the hand-written table, which has no row for Metal1, Metal5 or TopMetal2 over Metal4"
    keepout_session pairs reach_decisive $pairs {} "" {
        dict for {pair reach} [read_reach_rows $table] {
            lassign $pair layer other
            if {$other ne "Metal4"} continue
            expect_reach_refused "$layer wire 0.005 um inside its reach of $reach um" $layer \
                [probe_box $layer 60.1 [expr {$reach - 0.005}]] sn
            expect_legal "$layer wire 0.005 um beyond its reach of $reach um" \
                [list check_shape -net VDD -layer $layer -box [probe_box $layer 60.1 [expr {$reach + 0.005}]]]
        }
        foreach layer {Metal1 Metal5 TopMetal2} {
            expect_legal "$layer wire 0.5 um from sn, beyond the extractor's reach" \
                [list check_shape -net VDD -layer $layer -box [probe_box $layer 60.1 0.5]]
        }
    }

    step "Widen every band by 0.5 um with -reach_margin"
    keepout_session margin reach_decisive $kit {-reach_margin 0.5} "" {
        set reach [read_reach_rows $table]
        foreach layer {Metal3 TopMetal1} {
            set edge [expr {[dict get $reach [list $layer Metal4]] + 0.5}]
            expect_reach_refused "$layer wire 0.005 um inside its reach and the margin of $edge um" $layer \
                [probe_box $layer 60.1 [expr {$edge - 0.005}]] sn
            expect_legal "$layer wire 0.005 um beyond its reach and the margin" \
                [list check_shape -net VDD -layer $layer -box [probe_box $layer 60.1 [expr {$edge + 0.005}]]]
        }
    }

    step "Refuse a margin that is negative or no number"
    keepout_session margin_bad reach_decisive $kit {} "" {
        expect_error "-reach_margin -1" {plan_grid -reach_margin -1}
        expect_error "-reach_margin wide" {plan_grid -reach_margin wide}
    }

    # The patch reaches 0.7 um right of the wire, so its band ends 0.7 um further out
    step "Draw the band around a patch of sn as well as its wire"
    keepout_session patch reach_decisive $kit {} "\n      NEW Metal4 ( 60000 45000 ) RECT ( 0 -100 800 100 )" {
        set edge [dict get [read_reach_rows $table] {Metal3 Metal4}]
        expect_reach_refused "Metal3 wire 0.005 um inside the reach of the patch" Metal3 \
            [probe_box Metal3 60.8 [expr {$edge - 0.005}]] sn
        expect_legal "Metal3 wire 0.005 um beyond the reach of the patch" \
            [list check_shape -net VDD -layer Metal3 -box [probe_box Metal3 60.8 [expr {$edge + 0.005}]]]
    }

    step "Draw the band around sn as a clock net far from any limit"
    keepout_session clock reach_clock $kit {} "" {
        set edge [dict get [read_reach_rows $table] {Metal3 Metal4}]
        expect_reach_refused "Metal3 wire 0.005 um inside the reach of the clock net" Metal3 \
            [probe_box Metal3 60.1 [expr {$edge - 0.005}]] sn
        expect_legal "Metal3 wire 0.005 um beyond it" \
            [list check_shape -net VDD -layer Metal3 -box [probe_box Metal3 60.1 [expr {$edge + 0.005}]]]
        expect_legal "pdnaug_Via3_2x2 1 um from the clock net" {check_via -net VDD -via pdnaug_Via3_2x2 -at {61.5 40.3}}
    }

    step "Draw no band around sn as a data net far from any limit"
    keepout_session open reach_open $kit {} "" {
        set edge [dict get [read_reach_rows $table] {Metal3 Metal4}]
        expect_legal "Metal3 wire 0.005 um inside the reach of sn" \
            [list check_shape -net VDD -layer Metal3 -box [probe_box Metal3 60.1 [expr {$edge - 0.005}]]]
    }

    step "Keep ten tracks of Metal4 without a reach table"
    keepout_session tracks reach_decisive "" {} "" {
        expect_reach_refused "Metal3 wire 4.795 um from sn" Metal3 [probe_box Metal3 60.1 4.795] sn
        expect_legal "Metal3 wire 4.805 um from sn" [list check_shape -net VDD -layer Metal3 -box [probe_box Metal3 60.1 4.805]]
    }

    step "Ignore -reach_tracks once a reach table is read"
    keepout_session table_tracks reach_decisive $kit {-reach_tracks 20} "" {
        set edge [dict get [read_reach_rows $table] {Metal3 Metal4}]
        expect_legal "Metal3 wire 0.005 um beyond the table's reach, inside 20 tracks" \
            [list check_shape -net VDD -layer Metal3 -box [probe_box Metal3 60.1 [expr {$edge + 0.005}]]]
    }
}
