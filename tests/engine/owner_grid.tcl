# Owner's grid with a TopMetal mesh at 60.48 um

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reach_shapes.tcl]
source [case_file owner_grid_block.tcl]

# Centres (um) of a net's Metal5 stripes in the owner's block
proc metal5_stripes {net} {
    set centres {}
    for {set y [expr {$net eq "VDD" ? 12.56 : 27.68}]} {$y < 122.0} {set y [expr {$y + 30.24}]} {
        lappend centres $y
    }
    return $centres
}

# Kind of side stack that a Metal1 via stack is, from the metal it joins over
# its rail: "upper" when its Metal5 lies on the rail under a Metal5 stripe of
# its net, "mesh" when its Metal3 on the rail reaches the stock Metal3 pad of
# its net at a Metal4 stripe, and empty when it joins neither
proc side_stack_join {shapes net rail} {
    set layers [lmap shape $shapes { if {[lindex $shape 6] ne "via"} continue; lindex $shape 1 }]
    set on_rail {}
    foreach shape $shapes {
        lassign $shape addition layer xlo ylo xhi yhi
        if {$ylo <= $rail + 1e-3 && $yhi >= $rail - 1e-3} { lappend on_rail $shape }
    }
    set own_rail 0
    foreach y [owner_grid_rails $net] {
        if {abs($y - $rail) < 1e-3} { set own_rail 1 }
    }
    if {!$own_rail} { return "" }

    if {"Metal5" in $layers} {
        set under 0
        foreach y [metal5_stripes $net] {
            if {abs($y - $rail) <= 0.6} { set under 1 }
        }
        if {!$under} { return "" }
        foreach shape $on_rail {
            if {[lindex $shape 1] eq "Metal5"} { return upper }
        }
        return ""
    }

    if {"Metal3" in $layers && "Metal4" ni $layers} {
        foreach pad [owner_grid_metal3_pads $net] {
            lassign $pad column pad_rail pxlo pylo pxhi pyhi
            if {abs($pad_rail - $rail) > 1e-3} continue
            foreach shape $on_rail {
                lassign $shape addition layer xlo ylo xhi yhi
                if {$layer eq "Metal3" && $xlo <= $pxhi + 1e-3 && $xhi >= $pxlo - 1e-3 &&
                        $ylo <= $pyhi + 1e-3 && $yhi >= $pylo - 1e-3} {
                    return mesh
                }
            }
        }
    }
    return ""
}

# Move shapes by dx and dy (um)
proc moved_shapes {shapes dx dy} {
    return [lmap shape $shapes {
        lassign $shape addition layer xlo ylo xhi yhi kind
        list $addition $layer [expr {$xlo + $dx}] [expr {$ylo + $dy}] [expr {$xhi + $dx}] [expr {$yhi + $dy}] $kind
    }]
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
    set shapes {}
    foreach shape [change_list_shapes [work_file plan.chg]] {
        dict lappend shapes [lindex $shape 0] $shape
    }
    set joined {upper {} mesh {}}
    set loose {}
    foreach row [read_table [file join [work_file report] additions.tsv]] {
        if {[dict get $row kind] ne "via_stack" || [dict get $row layer] ne "Metal1"} continue
        set addition [dict get $row addition]
        set net [dict get $row net]
        set rail [expr {([dict get $row ylo_um] + [dict get $row yhi_um]) / 2.0}]
        set own [expr {[dict exists $shapes $addition] ? [dict get $shapes $addition] : {}}]
        set kind [side_stack_join $own $net $rail]
        if {$kind eq ""} {
            lappend loose "$addition ($net rail at $rail um)"
        } else {
            dict lappend joined $kind [list $addition $net $rail]
        }
    }
    puts "  [llength [dict get $joined upper]] side stacks joined on Metal5,\
        [llength [dict get $joined mesh]] on Metal3 at a Metal4 stripe, [llength $loose] loose"
    expect_true "no side stack jogs to a stripe off its rail" {[llength $loose] == 0} [lrange $loose 0 4]

    # Plant a mesh side stack half a stripe pitch along its rail and a side
    # stack of the upper layer onto the next rail of its net, where neither
    # joins anything, so that the check above is seen to refuse them
    step "Refuse side stacks planted where they join nothing over their rail"
    set planted {}
    foreach {kind dx dy} {mesh 15.12 0.0 upper 0.0 7.56} {
        set stack [lindex [dict get $joined $kind] 0]
        if {$stack eq ""} {
            lappend planted "no $kind side stack to plant"
            continue
        }
        lassign $stack addition net rail
        set moved [moved_shapes [dict get $shapes $addition] $dx $dy]
        set verdict [side_stack_join $moved $net [expr {$rail + $dy}]]
        puts "  $addition moved by ($dx $dy) um: '$verdict'"
        if {$verdict ne ""} { lappend planted "$addition moved by ($dx $dy) um taken as $verdict" }
    }
    expect_true "planted stacks are taken as loose" {[llength $planted] == 0} $planted
}
