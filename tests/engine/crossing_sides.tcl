# Later arrays of a crossing upgrade

source [file join [file dirname [info script]] checks.tcl]
source [case_file grid_block.tcl]

# The VSS TopMetal2 strap at 63.96 um puts the crossing at x = 127 um 6.04 um above
# the stack of the rail at 57.92 um, as on the full-size blocks. The keep-outs leave
# that stack no side stack and one second top-cut row, on the side away from the
# crossing. That row's TopMetal1 pad ends 1.135 um under the place of the crossing's
# array below, within the 1.64 um TopMetal1 notch, so the two cannot both be added.
run_test {
    step "Plan the block with a second top-cut row possible under the crossing"
    read_kit
    read_def [write_grid_block [work_file grid.def] 63960 2]
    read_power -mode func -corner slow [write_power [work_file grid_slow.tsv] slow [grid_block_loads]]
    read_budgets -nets [case_file grid_nets.tsv] -paths [case_file grid_paths.tsv]
    read_coupling [case_file coupling.tsv]
    set_keepout -box {115 55 139 59.5} -layers {Metal2 Metal3 Metal4}
    set_keepout -box {125 58.3 129 59.3} -layers {Metal5}
    analyze_grid
    set result [plan_grid -target_pct 10]
    puts $result
    write_changes [work_file plan.chg]
    write_report [work_file plan]
    expect_equal "check_changes on the written list" [check_changes [work_file plan.chg]] {}

    step "Sort the additions at the crossing and under it"
    set above {}
    set below {}
    set rows {}
    foreach row [read_table [work_file plan/additions.tsv]] {
        if {[dict get $row net] ne "VSS"} continue
        set box [lmap key {xlo_um ylo_um xhi_um yhi_um} { dict get $row $key }]
        lassign $box xlo ylo xhi yhi
        if {$xlo > 127.0 || $xhi < 127.0} continue
        set name "[dict get $row addition] ($box)"
        if {[dict get $row kind] eq "crossing_upgrade"} {
            if {$ylo > 63.96} { lappend above $name } elseif {$yhi < 63.96} { lappend below $name }
        } elseif {[dict get $row layer] eq "TopVia1" && $yhi <= 57.92 && $ylo > 55.0} {
            lappend rows $name
        }
    }
    puts "  arrays above: $above"
    puts "  arrays below: $below"
    puts "  rows under the stack at 57.92 um: $rows"

    step "Expect the crossing's array below in place of the row"
    expect_equal "arrays above the crossing, added in the first round" [llength $above] 1
    expect_equal "arrays below the crossing, offered from the second round on" [llength $below] 1
    expect_equal "second top-cut rows under the stack, which would hold the array's place" $rows {}
}
