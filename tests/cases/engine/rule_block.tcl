# Rule charge block

# Signal wires of the rule charge block as {net layer x0 y0 x1 y1}, centre lines in um, 0.2 um wide:
# a and b a pair on Metal3 with a 1.9 um gap, c alone on Metal3, d on Metal3 under a VSS Metal4
# wire along its lower edge, and e alone on Metal4
proc rule_block_wires {} {
    return {
        a Metal3 20 50.0 120 50.0
        b Metal3 20 52.1 120 52.1
        c Metal3 20 90.0 120 90.0
        d Metal3 20 130.0 120 130.0
        e Metal4 150.0 20 150.0 120
    }
}

# Write the block: every net has a pin at each end of its wire, and VDD and VSS a
# TopMetal2 stripe each at the top and bottom edge, far from every signal wire
proc write_rule_block {path} {
    set def {}
    lappend def "VERSION 5.8 ;" "DIVIDERCHAR \"/\" ;" "BUSBITCHARS \"\[\]\" ;" "DESIGN rule_block ;"
    lappend def "UNITS DISTANCE MICRONS 1000 ;" "DIEAREA ( 0 0 ) ( 200000 200000 ) ;"
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        lappend def "TRACKS X 480 DO 400 STEP 480 LAYER $layer ;" "TRACKS Y 420 DO 470 STEP 420 LAYER $layer ;"
    }
    lappend def "TRACKS X 1460 DO 80 STEP 2280 LAYER TopMetal1 ;" "TRACKS Y 1460 DO 80 STEP 2280 LAYER TopMetal1 ;"
    lappend def "TRACKS X 2000 DO 45 STEP 4000 LAYER TopMetal2 ;" "TRACKS Y 2000 DO 45 STEP 4000 LAYER TopMetal2 ;"

    # Pins
    set pins {}
    set nets {}
    foreach {net layer x0 y0 x1 y1} [rule_block_wires] {
        foreach {end x y} [list i $x0 $y0 o $x1 $y1] {
            lappend pins "    - ${net}_$end + NET $net + DIRECTION INOUT + USE SIGNAL" "      + PORT" \
                "        + LAYER $layer ( -100 -100 ) ( 100 100 )" \
                "        + FIXED ( [expr {round($x * 1000)}] [expr {round($y * 1000)}] ) N ;"
        }
        lappend nets "    - $net ( PIN ${net}_i ) ( PIN ${net}_o ) + USE SIGNAL" \
            "      + ROUTED $layer ( [expr {round($x0 * 1000)}] [expr {round($y0 * 1000)}] )\
             ( [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}] ) ;"
    }
    foreach {name use y} {VDD POWER 195000 VSS GROUND 5000} {
        lappend pins "    - $name + NET $name + SPECIAL + DIRECTION INOUT + USE $use" "      + PORT" \
            "        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )" "        + FIXED ( 100000 $y ) N ;"
    }
    lappend def "PINS [expr {[llength [rule_block_wires]] / 6 * 2 + 2}] ;" {*}$pins "END PINS"

    # Supply stripes, and VSS on Metal4 along the lower edge of d
    lappend def "SPECIALNETS 2 ;" \
        "    - VDD ( PIN VDD ) + USE POWER" \
        "      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 90000 195000 ) ( 110000 195000 ) ;" \
        "    - VSS ( PIN VSS ) + USE GROUND" \
        "      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 90000 5000 ) ( 110000 5000 )" \
        "      NEW Metal4 200 + SHAPE STRIPE ( 20000 129900 ) ( 120000 129900 ) ;" \
        "END SPECIALNETS"

    lappend def "NETS [expr {[llength [rule_block_wires]] / 6}] ;" {*}$nets "END NETS" "END DESIGN"
    set stream [open $path w]
    puts $stream [join $def \n]
    close $stream
    return $path
}
