# What-if plans with a refusal source lifted

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reach_shapes.tcl]
source [case_file kinds_block.tcl]

run_test {
    set reach [file normalize [file join $::check::here .. .. kit sg13g2_reach.tsv]]

    step "Load the block with the clock wires cf and c4 within reach of the hot cluster"
    read_kit
    set def [write_kinds_reach_block [work_file lift.def]]
    read_def $def
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow [grid_block_loads]]
    read_budgets -nets [case_file kinds_reach_nets.tsv] -paths [case_file no_paths.tsv]
    read_coupling [case_file coupling.tsv]
    show "read_reach" [read_reach $reach]
    analyze_grid

    step "Refuse a source that does not exist, and the change without its nets"
    set message [expect_error "plan_grid -lift clocks" { plan_grid -target_pct 10 -lift clocks }]
    expect_true "the refusal names the source" {[string first "unknown refusal or source 'clocks'" $message] >= 0} $message
    set message [expect_error "plan_grid -lift change" { plan_grid -target_pct 10 -lift change }]
    expect_true "the refusal asks for the change's nets" {[string first "-lift_nets" $message] >= 0} $message

    step "Plan with the clock nets neither kept clear nor charged"
    set result [plan_grid -target_pct 10 -layers Metal4 -lift clock]
    puts $result
    set guarded [guarded_nets]
    expect_true "cf is not guarded" {"cf" ni $guarded} $guarded
    expect_true "c4 is not guarded" {"c4" ni $guarded} $guarded

    step "Write the what-if list and refuse to read it back"
    write_changes [work_file whatif.chg]
    set stream [open [work_file whatif.chg]]
    set text [read $stream]
    close $stream
    expect_true "the list says what was lifted" {[string first "# lifted kept-clear clock" $text] >= 0}
    set message [expect_error "read_changes of the what-if list" { read_changes [work_file whatif.chg] }]
    expect_true "the refusal says the list is not legal" {[string first "not a legal list" $message] >= 0} $message
}
