# Mesh side stacks

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reach_shapes.tcl]
source [case_file owner_grid_block.tcl]

# Plan a case in a session of its own, towards a target out of reach so that
# every useful candidate is taken, and keep the plan's summary, change list,
# check_changes answer on that list and report
proc plan_case {name setup {options {}}} {
    set script [session_script [work_file $name.tcl] [string map [list @NAME@ $name @SETUP@ $setup @OPTIONS@ $options] {
        @SETUP@
        analyze_grid
        set result [plan_grid -target_pct 10 @OPTIONS@]
        puts $result
        write_text [work_file @NAME@.result] $result
        write_changes [work_file @NAME@.chg]
        write_text [work_file @NAME@.check] [check_changes [work_file @NAME@.chg]]
        write_report [work_file @NAME@]
        pass "planned @NAME@"
    }]]
    if {![expect_session "$name planning session" $script]} {
        finish
    }
    return [work_file $name]
}

# Family counts of a plan's summary, from its families line
proc plan_families {folder} {
    set result [read_text $folder.result]
    if {![regexp -line {^families (.*)$} $result -> families] || [catch {dict size $families}]} {
        error "no families line in the plan of [file tail $folder]"
    }
    return $families
}

proc family_count {families name} {
    return [expr {[dict exists $families $name] ? [dict get $families $name] : 0}]
}

# Cut layers of each addition's vias in a change list, as a dict from addition
# to a sorted list
proc addition_cuts {path} {
    set routing [routing_layers]
    set via_layers {}
    set cuts {}
    set section ""
    set addition ""
    foreach line [split [read_text $path] \n] {
        set line [string trim $line]
        if {[regexp {^(VIAS|SPECIALNETS)\s+[0-9]+\s*;$} $line -> section]} continue
        if {[regexp {^END\s+(VIAS|SPECIALNETS)$} $line]} {
            set section ""
            continue
        }
        if {$section eq "VIAS"} {
            if {[regexp {^-\s+(\S+)$} $line -> via]} {
                dict set via_layers $via {}
            } elseif {[regexp {^\+\s+RECT\s+(\S+)} $line -> layer] && $layer ni $routing} {
                dict lappend via_layers $via $layer
            }
        } elseif {$section eq "SPECIALNETS"} {
            if {[regexp {^#\s+(pdnaug_[0-9]+)\s} $line -> addition]} continue
            if {[regexp {\)\s+([A-Za-z_]\S*?)\s*;?$} $line -> via]} {
                if {![dict exists $via_layers $via]} {
                    error "[file tail $path]: via $via is not defined in the change list"
                }
                foreach layer [dict get $via_layers $via] {
                    dict lappend cuts $addition $layer
                }
            }
        }
    }
    return [dict map {addition layers} $cuts { lsort -unique $layers }]
}

# Metal1 via stacks of a planned case as {addition net rail cuts shapes}
proc rail_stacks {folder} {
    set shapes {}
    foreach shape [change_list_shapes $folder.chg] {
        dict lappend shapes [lindex $shape 0] $shape
    }
    set cuts [addition_cuts $folder.chg]
    set stacks {}
    foreach row [read_table [file join $folder additions.tsv]] {
        if {[dict get $row kind] ne "via_stack" || [dict get $row layer] ne "Metal1"} continue
        set addition [dict get $row addition]
        set rail [expr {([dict get $row ylo_um] + [dict get $row yhi_um]) / 2.0}]
        lappend stacks [list $addition [dict get $row net] $rail \
            [expr {[dict exists $cuts $addition] ? [dict get $cuts $addition] : {}}] \
            [expr {[dict exists $shapes $addition] ? [dict get $shapes $addition] : {}}]]
    }
    return $stacks
}

# Metal3 wires of a stack that run along its rail
proc joining_pieces {shapes rail} {
    set pieces {}
    foreach shape $shapes {
        lassign $shape addition layer xlo ylo xhi yhi kind
        if {$layer eq "Metal3" && $kind eq "wire" && $xhi - $xlo > $yhi - $ylo &&
                abs(($ylo + $yhi) / 2.0 - $rail) < 0.005} {
            lappend pieces $shape
        }
    }
    return $pieces
}

# Stock Metal3 pad of the net on the rail that one of the pieces reaches, or empty
proc reached_pad {pieces net rail style} {
    foreach pad [owner_grid_metal3_pads $net $style] {
        lassign $pad column pad_rail pxlo pylo pxhi pyhi
        if {abs($pad_rail - $rail) > 1e-3} continue
        foreach piece $pieces {
            if {[boxes_touch [lrange $piece 2 5] [list $pxlo $pylo $pxhi $pyhi]]} {
                return $pad
            }
        }
    }
    return ""
}

proc boxes_touch {first second} {
    lassign $first axlo aylo axhi ayhi
    lassign $second bxlo bylo bxhi byhi
    return [expr {$axlo <= $bxhi + 1e-3 && $axhi >= $bxlo - 1e-3 && $aylo <= $byhi + 1e-3 && $ayhi >= $bylo - 1e-3}]
}

set mesh_cuts {Via1 Via2}
set upper_cuts {Via1 Via2 Via3 Via4}

run_test {
    set owner_setup [string map [list @CASES@ [case_file owner_grid_block.tcl] @NETS@ [case_file no_nets.tsv] \
        @PATHS@ [case_file no_paths.tsv] @COUPLING@ [case_file coupling.tsv]] {
        source @CASES@
        read_kit
        read_def [write_owner_grid_block [work_file @STYLE@.def] @STYLE@]
        read_power -mode func -corner slow [write_power [work_file @STYLE@_slow.tsv] slow [owner_grid_block_loads]]
        read_budgets -nets @NETS@ -paths @PATHS@
        read_coupling @COUPLING@
    }]

    step "Plan the owner's block with Metal4 stripes stacked to every rail"
    set owner [plan_case owner [string map {@STYLE@ owner} $owner_setup]]
    set families [plan_families $owner]
    puts "families: $families"
    set mesh_count [expr {[family_count $families {mesh side stack}] + [family_count $families {far mesh side stack}]}]
    set upper_count [expr {[family_count $families {side stack}] + [family_count $families {far side stack}]}]
    expect_true "the plan adds mesh side stacks" {[family_count $families {mesh side stack}] > 0} \
        "$mesh_count near and far"
    expect_equal "check_changes on the written list" [read_text [work_file owner.check]] {}

    step "Stop each mesh side stack at Metal3 and join it to the stock pad on its rail"
    set stacks [rail_stacks $owner]
    set mesh {}
    set upper {}
    set other {}
    foreach stack $stacks {
        lassign $stack addition net rail cuts
        if {$cuts eq $mesh_cuts} {
            lappend mesh $stack
        } elseif {$cuts eq $upper_cuts} {
            lappend upper $stack
        } else {
            lappend other "$addition ($cuts)"
        }
    }
    puts "  [llength $stacks] Metal1 via stacks: [llength $mesh] with $mesh_cuts, [llength $upper] with $upper_cuts"
    expect_equal "via stacks with other cuts than Via1 and Via2 or Via1 to Via4" $other {}
    expect_equal "via stacks with Via1 and Via2 alone, as the mesh side stack families count" [llength $mesh] $mesh_count
    expect_equal "via stacks with Via1 to Via4, as the side stack families count" [llength $upper] $upper_count

    set unjoined {}
    set unreached {}
    set columns {}
    foreach stack $mesh {
        lassign $stack addition net rail cuts shapes
        set pieces [joining_pieces $shapes $rail]
        if {[llength $pieces] == 0} {
            lappend unjoined "$addition ($net rail at $rail um)"
            continue
        }
        set pad [reached_pad $pieces $net $rail owner]
        if {$pad eq ""} {
            lappend unreached "$addition ($net rail at $rail um)"
        } else {
            dict incr columns "$net [lindex $pad 0]"
        }
    }
    puts "  stripes joined: $columns"
    expect_true "every mesh side stack has a Metal3 joining piece on its rail" {[llength $mesh] > 0 && [llength $unjoined] == 0} \
        [lrange $unjoined 0 4]
    expect_true "every joining piece reaches the stock Metal3 pad of its net at a Metal4 stripe on its rail" \
        {[llength $mesh] > 0 && [llength $unreached] == 0} [lrange $unreached 0 4]

    # Plan every round, since a rail bypass of an earlier round can cover the
    # rail at a stripe that has no stock pad there
    step "Plan the block with no stock Metal3 over the rail at one stripe of each net"
    set short [plan_case short [string map {@STYLE@ short} $owner_setup]]
    set families [plan_families $short]
    puts "families: $families"
    expect_true "the other stripes still get mesh side stacks" {[family_count $families {mesh side stack}] > 0}
    set reaching {VDD {} VSS {}}
    set unreached {}
    set short_stacks 0
    foreach stack [rail_stacks $short] {
        lassign $stack addition net rail cuts shapes
        if {$cuts ne $mesh_cuts} continue
        incr short_stacks
        set column [expr {[dict get [owner_grid_short_stripes] $net] / 1000.0}]
        foreach shape $shapes {
            lassign $shape name layer xlo ylo xhi yhi
            if {$layer eq "Metal3" && [boxes_touch [lrange $shape 2 5] [list [expr {$column - 0.6}] $rail [expr {$column + 0.6}] $rail]]} {
                dict lappend reaching $net "$addition (rail at $rail um)"
                break
            }
        }
        if {[reached_pad [joining_pieces $shapes $rail] $net $rail short] eq ""} {
            lappend unreached "$addition ($net rail at $rail um)"
        }
    }
    puts "  $short_stacks Metal1 via stacks with $mesh_cuts"
    set vdd_column [expr {[dict get [owner_grid_short_stripes] VDD] / 1000.0}]
    set vss_column [expr {[dict get [owner_grid_short_stripes] VSS] / 1000.0}]
    expect_equal "mesh side stacks at the VDD stripe at $vdd_column um, whose stacks stop at Metal2" \
        [dict get $reaching VDD] {}
    expect_equal "mesh side stacks at the VSS stripe at $vss_column um, whose Metal3 pads stand off the rail" \
        [dict get $reaching VSS] {}
    expect_true "every mesh side stack reaches a stock Metal3 pad on its rail" \
        {$short_stacks > 0 && [llength $unreached] == 0} [lrange $unreached 0 4]

    step "Plan the platform's grid, which has no vertical mesh under TopMetal1"
    set platform_setup [string map [list @CASES@ [case_file grid_block.tcl] @NETS@ [case_file grid_nets.tsv] \
        @PATHS@ [case_file grid_paths.tsv] @COUPLING@ [case_file coupling.tsv]] {
        source @CASES@
        read_kit
        read_def [write_grid_block [work_file grid.def]]
        read_power -mode func -corner slow [write_power [work_file grid_slow.tsv] slow [grid_block_loads]]
        read_budgets -nets @NETS@ -paths @PATHS@
        read_coupling @COUPLING@
    }]
    set platform [plan_case platform $platform_setup]
    set families [plan_families $platform]
    puts "families: $families"
    expect_true "the plan adds side stacks" {[family_count $families {side stack}] > 0}
    expect_equal "mesh side stacks in the plan" \
        [list [family_count $families {mesh side stack}] [family_count $families {far mesh side stack}]] {0 0}
    set stopped {}
    foreach stack [rail_stacks $platform] {
        lassign $stack addition net rail cuts
        if {$cuts eq $mesh_cuts} { lappend stopped "$addition ($net rail at $rail um)" }
    }
    expect_equal "via stacks that stop at Metal3" $stopped {}
}
