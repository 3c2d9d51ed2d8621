# Reach table columns in another order

source [file join [file dirname [info script]] checks.tcl]
source [case_file reach_block.tcl]

# A table names its columns in its header, so their order is free
run_test {
    step "Load the reach block with sn on the worst path and no load"
    read_kit
    read_def [write_reach_block [work_file block.def]]
    set loads [lmap {instance cell milliamps} [grid_block_loads] {list $instance $cell 0.0}]
    read_power -mode func -corner slow [write_power [work_file idle.tsv] slow [concat {*}$loads]]
    read_budgets -nets [case_file reach_decisive_nets.tsv] -paths [case_file reach_decisive_paths.tsv]
    read_coupling [case_file coupling.tsv]

    step "Read a reach table whose columns stand in another order"
    require "read_reach of reach_reordered.tsv" {
        set answer [read_reach [case_file reach_reordered.tsv]]
        if {$answer ne "1 layer pairs"} {
            error "answered '$answer'"
        }
    }

    step "Plan the idle block and probe the band of sn on Metal3"
    show "plan_grid" [plan_grid]
    lassign [check_shape -net VDD -layer Metal3 -box {62.595 40.0 65.595 40.2} -detail] rule detail
    expect_true "a Metal3 wire 2.495 um from sn is refused by the reach of sn" \
        {$rule eq "keep-out" && [string match "*critical path reach of sn*" $detail]} "$rule, $detail"
    expect_equal "a Metal3 wire 2.505 um from sn" [check_shape -net VDD -layer Metal3 -box {62.605 40.0 65.605 40.2}] legal
}
