# Owner's mesh the other way round

source [file join [file dirname [info script]] checks.tcl]
source [case_file owner_grid_block.tcl]

run_test {
    step "Load the owner's block with horizontal TopMetal1 and vertical TopMetal2 straps"
    read_kit
    read_def [write_owner_grid_block [work_file swapped.def] swapped]
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow [owner_grid_block_loads]]
    read_budgets -nets [case_file no_nets.tsv] -paths [case_file no_paths.tsv]
    read_coupling [case_file coupling.tsv]
    show "analyze_grid" [analyze_grid]

    step "Refuse to plan on a mesh whose straps the engine cannot place"
    set message [expect_error "plan_grid" { plan_grid -target_pct 80 }]
    expect_true "the error names the vertical top layer" {[string match "*vertically on TopMetal2*" $message]}
    expect_equal "no addition is made" [llength [list_additions]] 0
    expect_error "grid_roles" { grid_roles }
}
