# Small stock grid block

# Write a DEF of a reduced block with the platform's grid structure: Metal1
# rails, TopMetal1 and TopMetal2 straps, a four-cut stack at every rail and
# strap crossing of a net, one TopVia2 cut at each strap crossing, a hot
# cluster of cells and a few signal wires over and beside it. VSS_TOP places the
# VSS TopMetal2 strap, and TOP_CUTS gives the stacks one TopVia1 cut or two in a
# row, as the full-size blocks have under their 2.2 um TopMetal1 straps.
proc write_grid_block {path {vss_top 60000} {top_cuts 1}} {
    set rail_count 22
    set rail_pitch 3780
    set rail_base 5000
    set vdd_straps {13600 89200}
    set vss_straps {51400 127000}
    set vdd_top 20000

    set def {}
    lappend def "VERSION 5.8 ;" "DIVIDERCHAR \"/\" ;" "BUSBITCHARS \"\[\]\" ;" "DESIGN grid_block ;"
    lappend def "UNITS DISTANCE MICRONS 1000 ;" "DIEAREA ( 0 0 ) ( 170000 90000 ) ;"

    # Rows between the rails
    for {set row 0} {$row < $rail_count - 1} {incr row} {
        set orient [expr {$row % 2 ? "FS" : "N"}]
        lappend def "ROW ROW_$row CoreSite 5040 [expr {$rail_base + $row * $rail_pitch}] $orient DO 333 BY 1 STEP 480 0 ;"
    }
    foreach {layer step} {Metal1 420 Metal2 480 Metal3 420 Metal4 480 Metal5 420} {
        lappend def "TRACKS X $step DO [expr {170000 / $step}] STEP $step LAYER $layer ;"
        lappend def "TRACKS Y $step DO [expr {90000 / $step}] STEP $step LAYER $layer ;"
    }
    lappend def "TRACKS X 1640 DO 74 STEP 2280 LAYER TopMetal1 ;" "TRACKS Y 2000 DO 22 STEP 4000 LAYER TopMetal2 ;"

    # Stack and crossing vias as the platform's grid generator names them
    lappend def "VIAS 6 ;"
    lappend def "    - via1_2_2200_440_1_4_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 4  ;"
    lappend def "    - via2_3_2200_440_1_4_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 4  ;"
    lappend def "    - via3_4_2200_440_1_4_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 4  ;"
    lappend def "    - via4_5_2200_440_1_4_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 4  ;"
    set top_via via5_6_2200_440_1_${top_cuts}_840_840
    set top_enclosure [expr {$top_cuts == 1 ? "890 630" : "470 420"}]
    lappend def "    - $top_via + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 $top_enclosure  + ROWCOL 1 $top_cuts  ;"
    lappend def "    - via6_7_2200_2200_1_1_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 650 650 650 650  + ROWCOL 1 1  ;"
    lappend def "END VIAS"

    # Hot cluster in rows 8 to 12 and one light cell in every row
    set cells {}
    for {set row 8} {$row <= 12} {incr row} {
        set orient [expr {$row % 2 ? "FS" : "N"}]
        for {set column 0} {$column < 8} {incr column} {
            lappend cells "h_${row}_$column" [expr {100080 + 2400 * $column}] [expr {$rail_base + $row * $rail_pitch}] $orient
        }
    }
    for {set row 0} {$row < $rail_count - 1} {incr row} {
        set orient [expr {$row % 2 ? "FS" : "N"}]
        lappend cells "l_$row" 30240 [expr {$rail_base + $row * $rail_pitch}] $orient
    }
    lappend def "COMPONENTS [expr {[llength $cells] / 4}] ;"
    foreach {name x y orient} $cells {
        lappend def "    - $name sg13g2_inv_1 + PLACED ( $x $y ) $orient ;"
    }
    lappend def "END COMPONENTS"

    # Feed each net over its whole TopMetal2 strap
    lappend def "PINS 2 ;"
    foreach {net use y} [list VDD POWER $vdd_top VSS GROUND $vss_top] {
        lappend def "    - $net + NET $net + SPECIAL + DIRECTION INOUT + USE $use"
        lappend def "      + PORT" "        + LAYER TopMetal2 ( -82000 -1100 ) ( 82000 1100 )" "        + FIXED ( 85000 $y ) N ;"
    }
    lappend def "END PINS"

    lappend def "SPECIALNETS 2 ;"
    foreach {net use straps top parity} [list VDD POWER $vdd_straps $vdd_top 1 VSS GROUND $vss_straps $vss_top 0] {
        set lines {}
        lappend lines "TopMetal2 2200 + SHAPE STRIPE ( 3000 $top ) ( 167000 $top )"
        foreach x $straps {
            lappend lines "TopMetal1 2200 + SHAPE STRIPE ( $x 3000 ) ( $x 87000 )"
            lappend lines "TopMetal1 0 + SHAPE STRIPE ( $x $top ) via6_7_2200_2200_1_1_1960_1960"
        }
        for {set rail 0} {$rail < $rail_count} {incr rail} {
            if {$rail % 2 != $parity} continue
            set y [expr {$rail_base + $rail * $rail_pitch}]
            lappend lines "Metal1 440 + SHAPE FOLLOWPIN ( 5000 $y ) ( 165000 $y )"
            foreach x $straps {
                lappend lines "Metal5 0 + SHAPE STRIPE ( $x $y ) $top_via"
                foreach {layer via} {Metal4 via4_5 Metal3 via3_4 Metal2 via2_3 Metal1 via1_2} {
                    lappend lines "$layer 0 + SHAPE STRIPE ( $x $y ) ${via}_2200_440_1_4_410_410"
                }
            }
        }
        lappend def "    - $net ( PIN $net ) ( * $net ) + USE $use"
        set first 1
        foreach line $lines {
            lappend def "      [expr {$first ? "+ ROUTED" : "NEW"}] $line"
            set first 0
        }
        lset def end "[lindex $def end] ;"
    }
    lappend def "END SPECIALNETS"

    # Signal wires over the hot cluster
    lappend def "NETS 6 ;"
    lappend def "    - sa + ROUTED Metal4 ( 105120 30000 ) ( 105120 55000 ) ;"
    lappend def "    - sb + ROUTED Metal4 ( 112800 30000 ) ( 112800 55000 ) ;"
    lappend def "    - sc + ROUTED Metal5 ( 95000 40320 ) ( 125000 40320 ) ;"
    lappend def "    - sd + ROUTED Metal5 ( 95000 45360 ) ( 125000 45360 ) ;"
    lappend def "    - se + ROUTED Metal4 ( 60000 30000 ) ( 60000 60000 ) ;"
    lappend def "    - sf + ROUTED Metal4 ( 75360 30000 ) ( 75360 60000 ) ;"
    lappend def "END NETS" "END DESIGN"

    set stream [open $path w]
    puts $stream [join $def \n]
    close $stream
    return $path
}

# Cells of the block with the current (mA) each draws
proc grid_block_loads {} {
    set loads {}
    for {set row 8} {$row <= 12} {incr row} {
        for {set column 0} {$column < 8} {incr column} {
            lappend loads "h_${row}_$column" sg13g2_inv_1 0.02
        }
    }
    for {set row 0} {$row < 21} {incr row} {
        lappend loads "l_$row" sg13g2_inv_1 0.005
    }
    return $loads
}
