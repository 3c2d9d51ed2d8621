# Straps cut short of a keep-out or split around it

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reach_shapes.tcl]
source [case_file kinds_block.tcl]

set ::columns {13.6 51.4 89.2 127.0}

# Wires of an addition kind on a layer, each as {addition xlo ylo xhi yhi}
proc wires_of {shapes kinds kind layer} {
    set found {}
    foreach shape $shapes {
        lassign $shape addition shape_layer xlo ylo xhi yhi what
        if {$what eq "wire" && $shape_layer eq $layer && [dict get $kinds $addition] eq $kind} {
            lappend found [list $addition $xlo $ylo $xhi $yhi]
        }
    }
    return $found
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

proc on_column {x} {
    foreach column $::columns {
        if {abs($x - $column) < 1e-3} {
            return 1
        }
    }
    return 0
}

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
    set kinds {}
    foreach item [list_additions] {
        lassign $item addition kind net
        dict set kinds $addition $kind
    }
    set shapes [change_list_shapes [work_file plan.chg]]

    step "Find Metal5 straps over rails crossed by ck4 that end on one column only"
    # ck4 runs on Metal4 at x 80.16 um from y 30 to 60 um, so a strap over a
    # rail there must keep off the strip of one Metal5 pixel about its left edge
    set strip_lo [expr {80.06 - [table_pixel $table {Metal5 Metal4}]}]
    set strip_hi [expr {80.06 + [table_pixel $table {Metal5 Metal4}]}]
    set before {}
    set beyond {}
    foreach wire [wires_of $shapes $kinds signal_strap Metal5] {
        lassign $wire addition xlo ylo xhi yhi
        if {$yhi < 30 || $ylo > 60} continue
        if {[on_column $xlo] && ![on_column $xhi] && $xhi <= $strip_lo + 1e-3 && $xhi > 70} {
            lappend before $wire
        }
        if {[on_column $xhi] && ![on_column $xlo] && $xlo >= $strip_hi - 1e-3 && $xlo < 90} {
            lappend beyond $wire
        }
    }
    foreach wire [concat $before $beyond] {
        puts "  $wire"
    }
    expect_true "a strap runs from a column to just short of ck4" {[llength $before] > 0} "[llength $before] straps"
    expect_true "a strap runs from just beyond ck4 to the next column" {[llength $beyond] > 0} "[llength $beyond] straps"
    set stacked 1
    foreach wire [concat $before $beyond] {
        lassign $wire addition xlo ylo xhi yhi
        foreach layer {Metal2 Metal3 Metal4} {
            if {![via_metal_in $shapes $addition $layer [list $xlo [expr {$ylo - 0.5}] $xhi [expr {$yhi + 0.5}]]]} {
                set stacked 0
                puts "  $addition has no stack pad on $layer under it"
            }
        }
    }
    expect_true "every such strap has a stack down to its rail" $stacked

    step "Find top straps over the hot cluster that reach one row only"
    # sc and sd cross every TopMetal1 strap between the VDD column at 89.2 um
    # and x 125 um, and VDD has rows at y 20 and 80 um
    set sc_strip [expr {40.22 - [table_pixel $table {TopMetal1 Metal5}]}]
    set sd_strip [expr {45.26 + [table_pixel $table {TopMetal1 Metal5}]}]
    set low_pieces {}
    set high_pieces {}
    foreach wire [wires_of $shapes $kinds top_strap TopMetal1] {
        lassign $wire addition xlo ylo xhi yhi
        if {$xhi < 93 || $xlo > 125} continue
        if {$ylo <= 18.9 + 1e-3 && $yhi <= $sc_strip + 1e-3} {
            lappend low_pieces $wire
        }
        if {$yhi >= 81.1 - 1e-3 && $ylo >= $sd_strip - 1e-3} {
            lappend high_pieces $wire
        }
    }
    foreach wire [concat $low_pieces $high_pieces] {
        puts "  $wire"
    }
    expect_true "a top strap runs from the row at 20 um to just short of sc" {[llength $low_pieces] > 0}
    expect_true "a top strap runs from just beyond sd to the row at 80 um" {[llength $high_pieces] > 0}
    set joined 1
    foreach wire [concat $low_pieces $high_pieces] {
        lassign $wire addition xlo ylo xhi yhi
        set row [expr {$ylo <= 18.9 + 1e-3 ? 20.0 : 80.0}]
        if {![via_metal_in $shapes $addition TopMetal2 [list $xlo [expr {$row - 1.1}] $xhi [expr {$row + 1.1}]]] ||
            ![via_metal_in $shapes $addition Metal2 [list [expr {$xlo - 10}] $ylo [expr {$xhi + 10}] $yhi]]} {
            set joined 0
            puts "  $addition lacks its cut to the row at $row um or a stack to a rail"
        }
    }
    expect_true "every such top strap joins its row and a rail" $joined
    expect_true "the plan counts pieces of both kinds" \
        {[regexp {\{signal strap piece\} ([0-9]+)} $result -> metal5] && $metal5 > 0 &&
         [regexp {\{top strap piece\} ([0-9]+)} $result -> top] && $top > 0}

    step "Leave every guarded net unchanged by the added wires in its keep-out"
    dict for {net wire} [kinds_block_guarded] {
        expect_zero_charge_in_keepout $shapes $net $wire $table
    }
}
