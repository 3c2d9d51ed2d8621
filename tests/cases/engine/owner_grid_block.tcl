# Small block with an owner's grid

# Write a DEF of a block whose grid is not the platform's: Metal1 rails,
# Metal4 and Metal5 stripes 30.24 um apart, and 3 um TopMetal1 and TopMetal2
# straps at 60.48 um, with the rails stacked to Metal4 only. The style picks
# the mesh: "owner" as above, "low" with the grid ending at Metal5 and the
# pins there, "swapped" with horizontal TopMetal1 and vertical TopMetal2,
# "short" as "owner" with the stacks of two stripes changed (see
# owner_grid_short_stripes).
proc write_owner_grid_block {path {style owner}} {
    set rail_count 32
    set rail_pitch 3780
    set rail_base 5000
    set width 190000
    set height 130000

    set def {}
    lappend def "VERSION 5.8 ;" "DIVIDERCHAR \"/\" ;" "BUSBITCHARS \"\[\]\" ;" "DESIGN owner_grid_block ;"
    lappend def "UNITS DISTANCE MICRONS 1000 ;" "DIEAREA ( 0 0 ) ( $width $height ) ;"

    # Rows between the rails
    for {set row 0} {$row < $rail_count - 1} {incr row} {
        set orient [expr {$row % 2 ? "FS" : "N"}]
        lappend def "ROW ROW_$row CoreSite 5040 [expr {$rail_base + $row * $rail_pitch}] $orient DO 370 BY 1 STEP 480 0 ;"
    }
    foreach {layer step} {Metal1 420 Metal2 480 Metal3 420 Metal4 480 Metal5 420} {
        lappend def "TRACKS X $step DO [expr {$width / $step}] STEP $step LAYER $layer ;"
        lappend def "TRACKS Y $step DO [expr {$height / $step}] STEP $step LAYER $layer ;"
    }
    lappend def "TRACKS X 1640 DO 83 STEP 2280 LAYER TopMetal1 ;" "TRACKS Y 2000 DO 32 STEP 4000 LAYER TopMetal2 ;"

    # Stripe and strap places (nm); each net's stripe lies half a pitch from the other's
    set places {}
    foreach {net first} {VDD 12560 VSS 27680} {
        set thin_x {}
        for {set x $first} {$x < $width - 8000} {incr x 30240} { lappend thin_x $x }
        set thin_y {}
        for {set y $first} {$y < $height - 8000} {incr y 30240} { lappend thin_y $y }
        set thick {}
        for {set at [expr {$first + 11620 + ($net eq "VSS" ? 15120 : 0)}]} {$at < $width - 8000} {incr at 60480} {
            lappend thick $at
        }
        set thick_y [lmap at $thick { if {$at >= $height - 8000} continue; set at }]
        dict set places $net [list $thin_x $thin_y $thick $thick_y]
    }

    lappend def "VIAS 6 ;"
    lappend def "    - via1_2_1200_440_1_3_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 3  ;"
    lappend def "    - via2_3_1200_440_1_3_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 3  ;"
    lappend def "    - via3_4_1200_440_1_3_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 95 50  + ROWCOL 1 3  ;"
    lappend def "    - via4_5_1200_1200_2_2_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 300 300 300 300  + ROWCOL 2 2  ;"
    lappend def "    - via5_6_3000_1200_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 390 870 1290  + ROWCOL 1 2  ;"
    lappend def "    - via6_7_3000_3000_1_1_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 1050 1050 1050 1050  + ROWCOL 1 1  ;"
    lappend def "END VIAS"

    # Hot cluster in rows 12 to 16 and one light cell in every row
    set cells {}
    for {set row 12} {$row <= 16} {incr row} {
        set orient [expr {$row % 2 ? "FS" : "N"}]
        for {set column 0} {$column < 8} {incr column} {
            lappend cells "h_${row}_$column" [expr {95040 + 2400 * $column}] [expr {$rail_base + $row * $rail_pitch}] $orient
        }
    }
    for {set row 0} {$row < $rail_count - 1} {incr row} {
        set orient [expr {$row % 2 ? "FS" : "N"}]
        lappend cells "l_$row" 30720 [expr {$rail_base + $row * $rail_pitch}] $orient
    }
    lappend def "COMPONENTS [expr {[llength $cells] / 4}] ;"
    foreach {name x y orient} $cells {
        lappend def "    - $name sg13g2_inv_1 + PLACED ( $x $y ) $orient ;"
    }
    lappend def "END COMPONENTS"

    # Pins over the full length of every stripe of the highest layer
    set pins {}
    set pin_names {VDD {} VSS {}}
    foreach {net use} {VDD POWER VSS GROUND} {
        lassign [dict get $places $net] thin_x thin_y thick thick_y
        switch $style {
            owner - short { set shapes [lmap y $thick_y { list TopMetal2 -92000 -1500 92000 1500 95000 $y }] }
            low { set shapes [lmap y $thin_y { list Metal5 -92000 -600 92000 600 95000 $y }] }
            swapped { set shapes [lmap x $thick { list TopMetal2 -1500 -62000 1500 62000 $x 65000 }] }
        }
        foreach shape $shapes {
            lassign $shape layer xlo ylo xhi yhi x y
            set name $net.[llength [dict get $pin_names $net]]
            dict lappend pin_names $net $name
            lappend pins "    - $name + NET $net + SPECIAL + DIRECTION INOUT + USE $use"
            lappend pins "      + PORT" "        + LAYER $layer ( $xlo $ylo ) ( $xhi $yhi )" "        + FIXED ( $x $y ) N ;"
        }
    }
    lappend def "PINS [expr {[llength $pins] / 4}] ;" {*}$pins "END PINS"

    lappend def "SPECIALNETS 2 ;"
    foreach {net use parity} {VDD POWER 1 VSS GROUND 0} {
        lassign [dict get $places $net] thin_x thin_y thick thick_y
        set lines {}
        foreach x $thin_x {
            lappend lines "Metal4 1200 + SHAPE STRIPE ( $x 3000 ) ( $x 127000 )"
        }
        foreach y $thin_y {
            lappend lines "Metal5 1200 + SHAPE STRIPE ( 3000 $y ) ( 187000 $y )"
            foreach x $thin_x {
                lappend lines "Metal4 0 + SHAPE STRIPE ( $x $y ) via4_5_1200_1200_2_2_410_410"
            }
        }
        if {$style in {owner short}} {
            foreach x $thick {
                lappend lines "TopMetal1 3000 + SHAPE STRIPE ( $x 3000 ) ( $x 127000 )"
                foreach y $thin_y {
                    lappend lines "Metal5 0 + SHAPE STRIPE ( $x $y ) via5_6_3000_1200_1_2_840_840"
                }
            }
            foreach y $thick_y {
                lappend lines "TopMetal2 3000 + SHAPE STRIPE ( 3000 $y ) ( 187000 $y )"
                foreach x $thick {
                    lappend lines "TopMetal1 0 + SHAPE STRIPE ( $x $y ) via6_7_3000_3000_1_1_1960_1960"
                }
            }
        }

        # Swapped, the TopMetal1 rows lie over every other Metal5 stripe, cut down at each Metal4 stripe
        if {$style eq "swapped"} {
            foreach {y skip} $thin_y {
                lappend lines "TopMetal1 3000 + SHAPE STRIPE ( 3000 $y ) ( 187000 $y )"
                foreach x $thin_x {
                    lappend lines "Metal5 0 + SHAPE STRIPE ( $x $y ) via5_6_3000_1200_1_2_840_840"
                }
                foreach x $thick {
                    lappend lines "TopMetal1 0 + SHAPE STRIPE ( $x $y ) via6_7_3000_3000_1_1_1960_1960"
                }
            }
            foreach x $thick {
                lappend lines "TopMetal2 3000 + SHAPE STRIPE ( $x 3000 ) ( $x 127000 )"
            }
        }
        for {set rail 0} {$rail < $rail_count} {incr rail} {
            if {$rail % 2 != $parity} continue
            set y [expr {$rail_base + $rail * $rail_pitch}]
            lappend lines "Metal1 440 + SHAPE FOLLOWPIN ( 5000 $y ) ( 185000 $y )"
            foreach x $thin_x {
                set change [expr {$style eq "short" && $x == [dict get [owner_grid_short_stripes] $net]}]
                if {$change && $net eq "VDD"} {
                    lappend lines "Metal1 0 + SHAPE STRIPE ( $x $y ) via1_2_1200_440_1_3_410_410"
                    continue
                }
                if {$change} {
                    set raised [expr {$y + 1200}]
                    lappend lines "Metal3 0 + SHAPE STRIPE ( $x $raised ) via3_4_1200_440_1_3_410_410"
                    lappend lines "Metal2 0 + SHAPE STRIPE ( $x $raised ) via2_3_1200_440_1_3_410_410"
                    lappend lines "Metal2 1020 + SHAPE STRIPE ( $x $y ) ( $x $raised )"
                    lappend lines "Metal1 0 + SHAPE STRIPE ( $x $y ) via1_2_1200_440_1_3_410_410"
                    continue
                }
                foreach {layer via} {Metal3 via3_4 Metal2 via2_3 Metal1 via1_2} {
                    lappend lines "$layer 0 + SHAPE STRIPE ( $x $y ) ${via}_1200_440_1_3_410_410"
                }
            }
        }
        set connections [lmap name [dict get $pin_names $net] { string cat "( PIN $name )" }]
        lappend def "    - $net [join $connections] ( * $net ) + USE $use"
        set first 1
        foreach line $lines {
            lappend def "      [expr {$first ? "+ ROUTED" : "NEW"}] $line"
            set first 0
        }
        lset def end "[lindex $def end] ;"
    }
    lappend def "END SPECIALNETS"

    # Signal wires over the hot cluster
    lappend def "NETS 4 ;"
    lappend def "    - sa + ROUTED Metal4 ( 100080 40000 ) ( 100080 70000 ) ;"
    lappend def "    - sb + ROUTED Metal4 ( 110160 40000 ) ( 110160 70000 ) ;"
    lappend def "    - sc + ROUTED Metal5 ( 90000 51240 ) ( 120000 51240 ) ;"
    lappend def "    - sd + ROUTED Metal3 ( 90000 61320 ) ( 120000 61320 ) ;"
    lappend def "END NETS" "END DESIGN"

    set stream [open $path w]
    puts $stream [join $def \n]
    close $stream
    return $path
}

# Cells of the block with the current (mA) each draws
proc owner_grid_block_loads {} {
    set loads {}
    for {set row 12} {$row <= 16} {incr row} {
        for {set column 0} {$column < 8} {incr column} {
            lappend loads "h_${row}_$column" sg13g2_inv_1 0.03
        }
    }
    for {set row 0} {$row < 31} {incr row} {
        lappend loads "l_$row" sg13g2_inv_1 0.005
    }
    return $loads
}

# Metal4 stripes (nm) whose stacks the short style changes: under the VDD
# stripe they stop at Metal2, and under the VSS stripe Via2 and Via3 stand
# 1.2 um above the rail on a Metal2 piece, so no Metal3 covers the rail there
proc owner_grid_short_stripes {} {
    return {VDD 103280 VSS 118400}
}

# Centres (um) of a net's Metal4 stripes and of its rails
proc owner_grid_columns {net} {
    set centres {}
    for {set x [expr {$net eq "VDD" ? 12560 : 27680}]} {$x < 182000} {incr x 30240} {
        lappend centres [expr {$x / 1000.0}]
    }
    return $centres
}

proc owner_grid_rails {net} {
    set centres {}
    for {set rail [expr {$net eq "VDD" ? 1 : 0}]} {$rail < 32} {incr rail 2} {
        lappend centres [expr {(5000 + $rail * 3780) / 1000.0}]
    }
    return $centres
}

# Metal3 pads of a net's stock stacks as {column rail xlo ylo xhi yhi} in um
proc owner_grid_metal3_pads {net {style owner}} {
    set short [expr {[dict get [owner_grid_short_stripes] $net] / 1000.0}]
    set pads {}
    foreach x [owner_grid_columns $net] {
        set y_offset 0.0
        if {$style eq "short" && abs($x - $short) < 1e-3} {
            if {$net eq "VDD"} continue
            set y_offset 1.2
        }
        foreach rail [owner_grid_rails $net] {
            set y [expr {$rail + $y_offset}]
            lappend pads [list $x $rail [expr {$x - 0.555}] [expr {$y - 0.1}] [expr {$x + 0.555}] [expr {$y + 0.1}]]
        }
    }
    return $pads
}
