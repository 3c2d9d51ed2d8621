# Count of additions admitted in a reach

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reach_shapes.tcl]
source [case_file kinds_block.tcl]

run_test {
    set reach [file normalize [file join $::check::here .. .. kit sg13g2_reach.tsv]]
    set table [read_reach_table $reach]

    step "Load the block with clock and dont-touch wires across the straps' spans"
    read_kit
    set def [write_kinds_block [work_file kinds.def]]
    read_def $def
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow [grid_block_loads]]
    read_budgets -nets [case_file kinds_nets.tsv] -paths [case_file no_paths.tsv]
    read_coupling [case_file coupling.tsv]
    show "read_reach" [read_reach $reach]
    analyze_grid

    step "Plan with Metal5 straps towards a target out of reach"
    set result [plan_grid -target_pct 10 -layers Metal5]
    puts $result
    write_changes [work_file plan.chg]
    expect_equal "check_changes on the plan" [check_changes] {}
    set shapes [change_list_shapes [work_file plan.chg]]

    step "Find the additions with a wire in the keep-out of a guarded net"
    set inside {}
    set pieces 0
    dict for {net wire} [kinds_block_guarded] {
        foreach shape [shapes_of_kind [shapes_in_keepout $shapes $wire $table] wire] {
            lassign $shape addition layer
            dict set inside $addition 1
            if {$layer eq "Metal5"} { incr pieces }
        }
        expect_zero_charge_in_keepout $shapes $net $wire $table
    }
    puts "  [dict size $inside] additions, $pieces Metal5 wires"
    expect_true "a Metal5 strap piece runs through the keep-out of a guarded net" {$pieces > 0}

    step "Count them in the plan's summary"
    expect_true "the summary counts additions admitted in a reach" \
        {[regexp {zero_charge_in_reach ([0-9]+) } $result -> counted]} $result
    expect_true "the count covers every such addition and no more than all" \
        {$counted >= [dict size $inside] && $counted <= [llength [list_additions]]} \
        "counted $counted, found [dict size $inside] of [llength [list_additions]]"
}
