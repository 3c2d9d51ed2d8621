# Owner's grid that ends at Metal5

source [file join [file dirname [info script]] checks.tcl]
source [case_file owner_grid_block.tcl]

run_test {
    step "Load the owner's block with its mesh on Metal4 and Metal5 and its pins on Metal5"
    read_kit
    read_def [write_owner_grid_block [work_file low.def] low]
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow [owner_grid_block_loads]]
    read_budgets -nets [case_file no_nets.tsv] -paths [case_file no_paths.tsv]
    read_coupling [case_file coupling.tsv]
    show "analyze_grid" [analyze_grid]

    step "Take the mesh layers from the block"
    if {[catch {grid_roles} roles]} {
        fail "grid_roles: $roles"
        set roles {rail - upper - top - below_upper - signal - layers {}}
    }
    puts $roles
    foreach {role want} {rail Metal1 upper Metal4 top Metal5 below_upper Metal3 signal {Metal3 Metal2}} {
        expect_equal "$role layer" [dict get $roles $role] $want
    }

    step "Plan with the engine's defaults and a 20% cut"
    set result [plan_grid -target_pct 80]
    puts $result
    expect_true "the plan meets its target" {[string match "*stop {target met}*" $result]}
    expect_true "crossings of the mesh are upgraded" {[regexp {\{crossing upgrade\} ([0-9]+)} $result -> count] && $count > 0}
    write_changes [work_file plan.chg]
    expect_equal "check_changes on the plan" [check_changes] {}

    step "Put every crossing upgrade and top strap on the block's own mesh"
    write_report [work_file report]
    set layers {}
    foreach row [read_table [file join [work_file report] additions.tsv]] {
        if {[dict get $row kind] in {crossing_upgrade top_strap}} { dict incr layers [dict get $row layer] }
    }
    expect_equal "layers of crossing upgrades and top straps" [dict keys $layers] Metal4
}
