# Reach keep-out of the newer candidate kinds

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reach_shapes.tcl]
source [case_file kinds_block.tcl]

# Wires of the plan as {addition kind net layer xlo ylo xhi yhi}
proc plan_wires {shapes owner} {
    set found {}
    foreach shape [shapes_of_kind $shapes wire] {
        lassign $shape addition layer xlo ylo xhi yhi
        lassign [dict get $owner $addition] kind net
        lappend found [list $addition $kind $net $layer $xlo $ylo $xhi $yhi]
    }
    return $found
}

run_test {
    set reach [file normalize [file join $::check::here .. .. kit sg13g2_reach.tsv]]
    set table [read_reach_table $reach]

    step "Load the block with the clock wires cf and c4 within reach of the hot cluster"
    read_kit
    set def [write_kinds_reach_block [work_file kinds_reach.def]]
    read_def $def
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow [grid_block_loads]]
    read_budgets -nets [case_file kinds_reach_nets.tsv] -paths [case_file no_paths.tsv]
    read_coupling [case_file coupling.tsv]
    show "read_reach" [read_reach $reach]
    analyze_grid

    step "Plan with Metal4 straps towards a target out of reach"
    set result [plan_grid -target_pct 10 -layers Metal4]
    puts $result
    write_changes [work_file plan.chg]
    expect_equal "check_changes on the plan" [check_changes] {}
    set owner {}
    foreach item [list_additions] {
        lassign $item addition kind net
        dict set owner $addition [list $kind $net]
    }
    set shapes [change_list_shapes [work_file plan.chg]]
    set wires [plan_wires $shapes $owner]
    expect_true "the plan adds far side stacks" {[regexp {\{far side stack\} ([0-9]+)} $result -> far] && $far > 0}
    expect_true "the plan adds vertical straps" {[regexp {\{vertical strap\} ([0-9]+)} $result -> vertical] && $vertical > 0}

    step "Find the side stacks right of the VDD column at x 89.2 um on the rail below cf"
    # A nearer stack there lets the search go on to further ones, whose jogs
    # would end within the reach of cf
    set jogs {}
    foreach wire $wires {
        lassign $wire addition kind net layer xlo ylo xhi yhi
        if {$kind ne "via_stack" || $layer ne "Metal5" || abs($xlo - 89.2) > 1e-3} continue
        if {abs(($ylo + $yhi) / 2.0 - 46.58) > 1e-3} continue
        lappend jogs $wire
        puts "  $wire"
    }
    expect_true "a side stack stands right of the column on that rail" {[llength $jogs] > 0}

    step "Find VDD's Metal4 straps by the hot cluster"
    set straps {}
    foreach wire $wires {
        lassign $wire addition kind net layer xlo ylo xhi yhi
        if {$kind ne "signal_strap" || $layer ne "Metal4" || $net ne "VDD"} continue
        if {$xhi < 95 || $xlo > 110 || $yhi - $ylo <= $xhi - $xlo} continue
        lappend straps $wire
        puts "  $wire"
    }
    expect_true "VDD has a Metal4 strap by the hot cluster" {[llength $straps] > 0}

    step "Leave cf and c4 unchanged by the added wires in their keep-outs"
    dict for {net wire} [kinds_reach_guarded] {
        expect_zero_charge_in_keepout $shapes $net $wire $table
    }
}
