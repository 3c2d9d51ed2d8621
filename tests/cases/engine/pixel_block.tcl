# Pixel charge block

# Signal wires of the pixel charge block as {net layer x0 y0 x1 y1}, centre lines in um, 0.2 um wide:
# f alone on Metal3, ending at x 58.66 um with its extension; g alone on Metal3; h on Metal2 below
# g, ending at y 65.86 um; m and k on Metal2, 2.8 um apart, with k only 1.2 um long
proc pixel_block_wires {} {
    return {
        f Metal3 20 100.0 58.56 100.0
        g Metal3 60 70.0 100 70.0
        h Metal2 70.1 50 70.1 65.76
        m Metal2 59.1 140 59.1 160
        k Metal2 62.1 150.0 62.1 151.0
    }
}

# Write the block: every net has a pin at each end of its wire, net p has nothing but a router's
# patch between m and k, and VDD and VSS a TopMetal2 stripe each at the top and bottom edge
proc write_pixel_block {path} {
    set def {}
    lappend def "VERSION 5.8 ;" "DIVIDERCHAR \"/\" ;" "BUSBITCHARS \"\[\]\" ;" "DESIGN pixel_block ;"
    lappend def "UNITS DISTANCE MICRONS 1000 ;" "DIEAREA ( 0 0 ) ( 200000 200000 ) ;"
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        lappend def "TRACKS X 480 DO 400 STEP 480 LAYER $layer ;" "TRACKS Y 420 DO 470 STEP 420 LAYER $layer ;"
    }
    lappend def "TRACKS X 1460 DO 80 STEP 2280 LAYER TopMetal1 ;" "TRACKS Y 1460 DO 80 STEP 2280 LAYER TopMetal1 ;"
    lappend def "TRACKS X 2000 DO 45 STEP 4000 LAYER TopMetal2 ;" "TRACKS Y 2000 DO 45 STEP 4000 LAYER TopMetal2 ;"

    # Pins
    set pins {}
    set nets {}
    foreach {net layer x0 y0 x1 y1} [pixel_block_wires] {
        foreach {end x y} [list i $x0 $y0 o $x1 $y1] {
            lappend pins "    - ${net}_$end + NET $net + DIRECTION INOUT + USE SIGNAL" "      + PORT" \
                "        + LAYER $layer ( -100 -100 ) ( 100 100 )" \
                "        + FIXED ( [expr {round($x * 1000)}] [expr {round($y * 1000)}] ) N ;"
        }
        lappend nets "    - $net ( PIN ${net}_i ) ( PIN ${net}_o ) + USE SIGNAL" \
            "      + ROUTED $layer ( [expr {round($x0 * 1000)}] [expr {round($y0 * 1000)}] )\
             ( [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}] ) ;"
    }
    lappend pins "    - p_i + NET p + DIRECTION INOUT + USE SIGNAL" "      + PORT" \
        "        + LAYER Metal2 ( -100 -100 ) ( 100 100 )" "        + FIXED ( 60700 144000 ) N ;"
    lappend nets "    - p ( PIN p_i ) + USE SIGNAL" \
        "      + ROUTED Metal2 ( 60700 144000 ) ( 60700 145000 )" \
        "      NEW Metal2 ( 60700 150500 ) RECT ( -100 -700 100 700 ) ;"
    foreach {name use y} {VDD POWER 195000 VSS GROUND 5000} {
        lappend pins "    - $name + NET $name + SPECIAL + DIRECTION INOUT + USE $use" "      + PORT" \
            "        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )" "        + FIXED ( 100000 $y ) N ;"
    }
    lappend def "PINS [expr {[llength [pixel_block_wires]] / 6 * 2 + 3}] ;" {*}$pins "END PINS"

    lappend def "SPECIALNETS 2 ;" \
        "    - VDD ( PIN VDD ) + USE POWER" \
        "      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 90000 195000 ) ( 110000 195000 ) ;" \
        "    - VSS ( PIN VSS ) + USE GROUND" \
        "      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 90000 5000 ) ( 110000 5000 ) ;" \
        "END SPECIALNETS"

    lappend def "NETS [expr {[llength [pixel_block_wires]] / 6 + 1}] ;" {*}$nets "END NETS" "END DESIGN"
    set stream [open $path w]
    puts $stream [join $def \n]
    close $stream
    return $path
}
