# Vertical straps on Metal4

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reach_shapes.tcl]
source [case_file kinds_block.tcl]

# Rails of each net (um), every other row of the grid block
proc rails_of {net} {
    set rails {}
    for {set rail [expr {$net eq "VDD" ? 1 : 0}]} {$rail < 22} {incr rail 2} {
        lappend rails [expr {5.0 + 3.78 * $rail}]
    }
    return $rails
}

# True when the addition has via metal on the layer inside the box (um)
proc via_metal_in {shapes addition layer box} {
    foreach shape $shapes {
        lassign $shape name shape_layer xlo ylo xhi yhi what
        if {$name eq $addition && $shape_layer eq $layer && $what eq "via" && [boxes_overlap [list $xlo $ylo $xhi $yhi] $box]} {
            return 1
        }
    }
    return 0
}

run_test {
    set reach [file normalize [file join $::check::here .. .. kit sg13g2_reach.tsv]]
    set table [read_reach_table $reach]

    step "Load the block with sq on VDD's first Metal4 track and guarded wires over the hot cluster"
    read_kit
    set def [write_kinds_block [work_file kinds.def]]
    read_def $def
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow [grid_block_loads]]
    read_budgets -nets [case_file kinds_nets.tsv] -paths [case_file no_paths.tsv]
    read_coupling [case_file coupling.tsv]
    show "read_reach" [read_reach $reach]
    analyze_grid

    step "Plan with Metal4 as the only signal layer for straps"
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

    step "Find the Metal4 straps"
    set straps {}
    foreach shape $shapes {
        lassign $shape addition layer xlo ylo xhi yhi what
        if {$what ne "wire" || $layer ne "Metal4" || [lindex [dict get $owner $addition] 0] ne "signal_strap"} continue
        if {$yhi - $ylo <= $xhi - $xlo} continue
        lappend straps [list $addition [lindex [dict get $owner $addition] 1] $xlo $ylo $xhi $yhi]
    }
    foreach strap $straps {
        puts "  $strap"
    }
    expect_true "the plan adds vertical Metal4 straps" {[llength $straps] > 0} "[llength $straps] straps"
    expect_true "the plan counts them" {[regexp {\{vertical strap\} ([0-9]+)} $result -> count] && $count == [llength $straps]}

    step "Hold every strap to a stack at each rail it joins and a join to a shape above"
    set down 1
    set up 1
    foreach strap $straps {
        lassign $strap addition net xlo ylo xhi yhi
        set rails 0
        foreach y [rails_of $net] {
            if {$y < $ylo || $y > $yhi} continue
            set box [list $xlo [expr {$y - 0.22}] $xhi [expr {$y + 0.22}]]
            if {[via_metal_in $shapes $addition Metal2 $box] && [via_metal_in $shapes $addition Metal3 $box]} {
                incr rails
            }
        }
        if {$rails == 0} {
            set down 0
            puts "  $addition has no stack to a rail of $net"
        }
        if {![via_metal_in $shapes $addition Metal5 [list $xlo $ylo $xhi $yhi]]} {
            set up 0
            puts "  $addition has no cut up to Metal5"
        }

        # A strap that reaches a row of VDD's TopMetal2 joins it through pads on Metal5 and TopMetal1
        foreach row [expr {$net eq "VDD" ? {20.0 80.0} : {60.0}}] {
            if {$row - 1.1 < $ylo || $row + 1.1 > $yhi} continue
            set box [list $xlo [expr {$row - 1.1}] $xhi [expr {$row + 1.1}]]
            if {![via_metal_in $shapes $addition TopMetal1 $box] || ![via_metal_in $shapes $addition TopMetal2 $box]} {
                set up 0
                puts "  $addition crosses the row at $row um without a stack up to it"
            }
        }
    }
    expect_true "every strap has a stack down to a rail of its net" $down
    expect_true "every strap joins a shape of its net above" $up

    step "Find VDD's straps by the hot cluster, moved off sq and cut short of sc and sd"
    lassign [kinds_block_blocker] layer sq_xlo sq_ylo sq_xhi sq_yhi
    set spacing 0.21
    set below {}
    set above {}
    set clear 1
    foreach strap $straps {
        lassign $strap addition net xlo ylo xhi yhi
        if {$net ne "VDD" || $xhi < 95 || $xlo > 110} continue
        set wire [lindex [lsearch -inline -all -index 0 [shapes_of_kind $shapes wire] $addition] 0]
        lassign [lrange $wire 2 5] wxlo wylo wxhi wyhi
        if {$wxlo < $sq_xhi + $spacing && $wxhi > $sq_xlo - $spacing} {
            set clear 0
        }
        if {$wylo <= 18.9 + 1e-3 && $wyhi <= 40.22 - [table_pixel $table {Metal4 Metal5}] + 1e-3} {
            lappend below $strap
        }
        if {$wyhi >= 81.1 - 1e-3 && $wylo >= 45.46 + [table_pixel $table {Metal4 Metal5}] - 1e-3} {
            lappend above $strap
        }
    }
    expect_true "VDD's straps by the hot cluster keep their spacing to sq" $clear
    expect_true "a strap runs from the row at 20 um to just short of sc" {[llength $below] > 0}
    expect_true "a strap runs from just beyond sd to the row at 80 um" {[llength $above] > 0}

    step "Charge sq for the straps beside it, within three Metal4 pitches"
    write_report [work_file report]
    set rows {}
    foreach row [read_table [file join [work_file report] additions.tsv]] {
        dict set rows [dict get $row addition] $row
    }
    foreach strap [concat $below $above] {
        set addition [lindex $strap 0]
        set row [dict get $rows $addition]
        puts "  $addition: [dict get $row neighbour_nets], [dict get $row added_ff] fF"
        expect_true "$addition is charged for sq" \
            {"sq" in [dict get $row neighbour_nets] && [dict get $row added_ff] > 0} [dict get $row neighbour_nets]
    }

    step "Leave every guarded net unchanged by the added wires in its keep-out"
    dict for {net wire} [kinds_block_guarded] {
        expect_zero_charge_in_keepout $shapes $net $wire $table
    }
}
