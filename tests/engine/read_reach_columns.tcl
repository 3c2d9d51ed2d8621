# Reach table columns in another order

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reach_shapes.tcl]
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
        if {$answer ne "2 layer pairs"} {
            error "answered '$answer'"
        }
    }

    # Metal3 over Metal4 has a reach of 2.5 um and a pixel of 0.2 um, Metal4
    # over Metal4 a reach of 2 um; sn spans x 59.9 to 60.1 um
    step "Plan the idle block and probe the keep-out of sn"
    show "plan_grid" [plan_grid]
    expect_in_reach "a Metal3 wire 0.195 um left of the left edge of sn" Metal3 [probe_beside Metal3 left 59.9 0.195] sn
    expect_legal "a Metal3 wire 0.205 um left of the left edge of sn" \
        [list check_shape -net VDD -layer Metal3 -box [probe_beside Metal3 left 59.9 0.205]]
    expect_legal "a Metal3 wire 2.495 um right of sn, within its reach" \
        [list check_shape -net VDD -layer Metal3 -box [probe_beside Metal3 right 60.1 2.495]]
    expect_reach_refused "a Metal4 wire 1.995 um right of sn" Metal4 [probe_beside Metal4 right 60.1 1.995] sn
    expect_legal "a Metal4 wire 2.005 um right of sn" \
        [list check_shape -net VDD -layer Metal4 -box [probe_beside Metal4 right 60.1 2.005]]
}
