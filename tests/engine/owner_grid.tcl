# Owner's grid with a TopMetal mesh at 60.48 um

source [file join [file dirname [info script]] checks.tcl]
source [case_file owner_grid_block.tcl]

# Centres (um) of a net's Metal5 stripes in the owner's block
proc metal5_stripes {net} {
    set centres {}
    for {set y [expr {$net eq "VDD" ? 12.56 : 27.68}]} {$y < 122.0} {set y [expr {$y + 30.24}]} {
        lappend centres $y
    }
    return $centres
}

run_test {
    step "Load the owner's block: Metal4 and Metal5 stripes, a TopMetal1 and TopMetal2 mesh, pins on TopMetal2"
    read_kit
    read_def [write_owner_grid_block [work_file owner.def] owner]
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow [owner_grid_block_loads]]
    read_budgets -nets [case_file no_nets.tsv] -paths [case_file no_paths.tsv]
    read_coupling [case_file coupling.tsv]
    show "analyze_grid" [analyze_grid]

    step "Read the layer roles and the grid model's layers"
    if {[catch {grid_roles} roles]} {
        fail "grid_roles: $roles"
        set roles {rail - upper - top - below_upper - signal - layers {}}
    }
    puts $roles
    foreach {role want} {rail Metal1 upper TopMetal1 top TopMetal2 below_upper Metal5 signal {Metal5 Metal4}} {
        expect_equal "$role layer" [dict get $roles $role] $want
    }
    set layers [dict get $roles layers]
    foreach layer {Metal1 Metal4 Metal5 TopMetal1 TopMetal2} {
        expect_true "$layer has nodes and wire elements" \
            {[dict exists $layers $layer] && [dict get $layers $layer nodes] > 0 && [dict get $layers $layer elements] > 0}
    }
    foreach layer {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
        expect_true "$layer has via elements" {[dict exists $layers $layer] && [dict get $layers $layer elements] > 0}
    }
    foreach {layer direction count} {Metal4 vertical 12 Metal5 horizontal 8} {
        expect_true "$count $direction stripes on $layer" {[dict exists $layers $layer] && [dict get $layers $layer $direction] == $count}
    }

    step "Plan with the engine's defaults and a 20% cut"
    set result [plan_grid -target_pct 80]
    puts $result
    expect_true "the plan meets its target" {[string match "*stop {target met}*" $result]}
    write_changes [work_file plan.chg]
    expect_equal "check_changes on the plan" [check_changes] {}

    step "Join each side stack to a stock pad of its net over the rail"
    write_report [work_file report]
    set stacks 0
    set loose {}
    foreach row [read_table [file join [work_file report] additions.tsv]] {
        if {[dict get $row kind] ne "via_stack" || [dict get $row layer] ne "Metal1"} continue
        incr stacks
        set rail [expr {([dict get $row ylo_um] + [dict get $row yhi_um]) / 2.0}]
        set under 0
        foreach y [metal5_stripes [dict get $row net]] {
            if {abs($y - $rail) <= 0.6} { set under 1 }
        }
        if {!$under} { lappend loose "[dict get $row addition] ([dict get $row net] rail at $rail um)" }
    }
    puts "  $stacks side stacks"
    expect_true "no side stack jogs to a stripe off its rail" {[llength $loose] == 0} [lrange $loose 0 4]
}
