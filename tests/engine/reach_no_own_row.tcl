# Reach strips without an own-layer row

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reach_shapes.tcl]
source [case_file reach_block.tcl]

# A layer with a reach row for the wire's layer keeps its strip about the
# wire's lower or left edge whether or not the wire's own layer has a row
run_test {
    step "Load the reach block with sn on the worst path and no load"
    read_kit
    read_def [write_reach_block [work_file block.def]]
    set loads [lmap {instance cell milliamps} [grid_block_loads] {list $instance $cell 0.0}]
    read_power -mode func -corner slow [write_power [work_file idle.tsv] slow [concat {*}$loads]]
    read_budgets -nets [case_file reach_decisive_nets.tsv] -paths [case_file reach_decisive_paths.tsv]
    read_coupling [case_file coupling.tsv]
    set table [case_file reach_no_own_row.tsv]
    expect_equal "read_reach of reach_no_own_row.tsv" [read_reach $table] "2 layer pairs"

    step "Plan the idle block and probe the strips about the left edge of sn at x 59.9 um"
    show "plan_grid" [plan_grid]
    dict for {pair values} [read_reach_table $table] {
        set layer [lindex $pair 0]
        set pixel [lindex $values 1]
        expect_in_reach "$layer wire 0.005 um inside its strip of $pixel um left of the left edge of sn" $layer \
            [probe_beside $layer left 59.9 [expr {$pixel - 0.005}]] sn
        expect_legal "$layer wire 0.005 um beyond its strip left of the left edge of sn" \
            [list check_shape -net VDD -layer $layer -box [probe_beside $layer left 59.9 [expr {$pixel + 0.005}]]]
    }
}
