# Zero charge in the reach, judged with the reach margin

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reach_shapes.tcl]
source [case_file reach_block.tcl]

run_test {
    set kit [file normalize [file join $::check::here .. .. kit sg13g2_reach.tsv]]

    step "Load the block with sp 2.2 um left of sn from y 50 um, on an idle grid"
    read_kit
    set def [write_partner_block [work_file partner.def]]
    read_def $def
    set loads [lmap {instance cell milliamps} [grid_block_loads] {list $instance $cell 0.0}]
    read_power -mode func -corner slow [write_power [work_file idle.tsv] slow [concat {*}$loads]]
    read_budgets -nets [case_file reach_decisive_nets.tsv] -paths [case_file reach_decisive_paths.tsv]
    read_coupling [case_file coupling.tsv]
    show "read_reach" [read_reach $kit]
    show "plan_grid" [plan_grid]
    expect_equal "additions of the idle block" [list_additions] {}

    # sp spans x 57.5 to 57.7 um, so a Metal4 wire 0.21 um left of it lies behind it as sn sees it
    set behind {57.090 52.000 57.290 58.000}
    step "Admit a Metal4 wire behind sp with no margin"
    lassign [check_shape -net VDD -layer Metal4 -box $behind -detail] rule detail
    expect_equal "check_shape behind sp" [list $rule $detail] {legal {zero charge in critical path reach of sn}}
    set changed [predict_coupling -net VDD -layer Metal4 -box $behind -on start]
    show "nets it changes on the block as read" $changed
    expect_true "sn is not among them" {![dict exists $changed sn]} $changed
    expect_true "sp is, as its new neighbour" {[dict exists $changed sp] && [dict get $changed sp] > 0.0} $changed

    step "Refuse it with a margin of 0.5 um, which brings it nearer to sn than sp"
    show "plan_grid -reach_margin 0.5" [plan_grid -reach_margin 0.5]
    lassign [check_shape -net VDD -layer Metal4 -box $behind -detail] rule detail
    expect_true "check_shape behind sp with the margin" \
        {$rule eq "keep-out" && [string match "critical path reach of sn (charged) at *" $detail]} "$rule, $detail"

    step "Admit it again once the margin is gone"
    show "plan_grid" [plan_grid]
    expect_legal "check_shape behind sp" [list check_shape -net VDD -layer Metal4 -box $behind]

    step "Refuse an unknown -on"
    expect_error "predict_coupling -on plan" [list predict_coupling -net VDD -layer Metal4 -box $behind -on plan]

    step "Refuse it without a reach table, with the plain reason"
    set script [session_script [work_file no_table.tcl] [string map [list @SHAPES@ [file join $::check::here reach_shapes.tcl] \
        @BLOCK@ [case_file reach_block.tcl] @DEF@ $def @NETS@ [case_file reach_decisive_nets.tsv] \
        @PATHS@ [case_file reach_decisive_paths.tsv] @COUPLING@ [case_file coupling.tsv] @POWER@ [work_file idle.tsv] \
        @BOX@ $behind] {
        source @SHAPES@
        source @BLOCK@
        read_kit
        read_def @DEF@
        read_power -mode func -corner slow @POWER@
        read_budgets -nets @NETS@ -paths @PATHS@
        read_coupling @COUPLING@
        show "plan_grid" [plan_grid]
        lassign [check_shape -net VDD -layer Metal4 -box {@BOX@} -detail] rule detail
        expect_true "check_shape behind sp with no reach table" \
            {$rule eq "keep-out" && [string match "critical path reach of sn at *" $detail]} "$rule, $detail"
        expect_error "predict_coupling -on start" {predict_coupling -net VDD -layer Metal4 -box {@BOX@} -on start}
    }]]
    expect_session "no table session" $script
}
