# Reach charge block

# Write a DEF of two inverters on one row, joined by the signal net w, whose
# Metal3 wire runs at y 8.4 um from x 5.76 to 43.68 um, above the VDD rail at
# y 7.56 um. With covered set, a VSS wire on Metal4 lies over the whole Metal3
# wire of w. With strap set, the strap of charge_strap_box is drawn as a VDD
# special wire on Metal5.
proc write_charge_block {path {covered 0} {strap 0}} {
    set vdd {
        "    - VDD ( PIN VDD ) ( * VDD ) + USE POWER"
        "      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 960 7560 ) ( 58560 7560 )"
    }
    if {$strap} {
        lassign [charge_strap_box] xlo ylo xhi yhi
        set width [expr {round(($yhi - $ylo) * 1000)}]
        set y [expr {round(($ylo + $yhi) * 500)}]
        lappend vdd "      NEW Metal5 $width + SHAPE STRIPE ( [expr {round($xlo * 1000)}] $y ) ( [expr {round($xhi * 1000)}] $y )"
    }
    set vss {
        "    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND"
        "      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 960 3780 ) ( 58560 3780 )"
    }
    if {$covered} {
        lappend vss "      NEW Metal4 200 + SHAPE STRIPE ( 5760 8400 ) ( 43680 8400 )"
    }

    set def {}
    lappend def "VERSION 5.8 ;" "DIVIDERCHAR \"/\" ;" "BUSBITCHARS \"\[\]\" ;" "DESIGN charge_block ;"
    lappend def "UNITS DISTANCE MICRONS 1000 ;" "DIEAREA ( 0 0 ) ( 60000 12600 ) ;"
    lappend def "ROW ROW_0 CoreSite 960 3780 N DO 120 BY 1 STEP 480 0 ;"
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        lappend def "TRACKS X 480 DO 125 STEP 480 LAYER $layer ;" "TRACKS Y 420 DO 30 STEP 420 LAYER $layer ;"
    }
    lappend def "TRACKS X 1460 DO 26 STEP 2280 LAYER TopMetal1 ;" "TRACKS Y 1460 DO 5 STEP 2280 LAYER TopMetal1 ;"
    lappend def "TRACKS X 2000 DO 15 STEP 4000 LAYER TopMetal2 ;" "TRACKS Y 2000 DO 3 STEP 4000 LAYER TopMetal2 ;"

    lappend def "COMPONENTS 2 ;"
    lappend def "    - u1 sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;" "    - u2 sg13g2_inv_1 + PLACED ( 43200 3780 ) N ;"
    lappend def "END COMPONENTS"

    lappend def "PINS 4 ;"
    foreach {name net direction use layer x y} {
        VDD VDD INOUT POWER Metal1 1060 7560
        VSS VSS INOUT GROUND Metal1 1060 3780
        in in INPUT SIGNAL Metal3 1100 6720
        out out OUTPUT SIGNAL Metal3 59000 10080
    } {
        set special [expr {$use eq "SIGNAL" ? "" : " + SPECIAL"}]
        set half [expr {$layer eq "Metal1" ? "( -100 -220 ) ( 100 220 )" : "( -100 -100 ) ( 100 100 )"}]
        lappend def "    - $name + NET $net$special + DIRECTION $direction + USE $use" \
            "      + PORT" "        + LAYER $layer $half" "        + FIXED ( $x $y ) N ;"
    }
    lappend def "END PINS"

    lappend def "SPECIALNETS 2 ;" {*}$vdd "      ;" {*}$vss "      ;" "END SPECIALNETS"

    lappend def "NETS 3 ;"
    lappend def \
        "    - in ( PIN in ) ( u1 A ) + USE SIGNAL" \
        "      + ROUTED Metal3 ( 1100 6720 ) ( 5280 6720 ) Via2_XY" \
        "      NEW Metal2 ( 5280 6720 ) ( 5280 5460 ) Via1_XY ;" \
        "    - w ( u1 Y ) ( u2 A ) + USE SIGNAL" \
        "      + ROUTED Metal1 ( 5760 5000 ) Via1_XY" \
        "      NEW Metal2 ( 5760 5000 ) ( 5760 8400 ) Via2_XY" \
        "      NEW Metal3 ( 5760 8400 ) ( 43680 8400 ) Via2_XY" \
        "      NEW Metal2 ( 43680 8400 ) ( 43680 5460 ) Via1_XY ;" \
        "    - out ( PIN out ) ( u2 Y ) + USE SIGNAL" \
        "      + ROUTED Metal1 ( 44160 5000 ) Via1_XY" \
        "      NEW Metal2 ( 44160 5000 ) ( 44160 10080 ) Via2_XY" \
        "      NEW Metal3 ( 44160 10080 ) ( 59000 10080 ) ;"
    lappend def "END NETS" "END DESIGN"

    set stream [open $path w]
    puts $stream [join $def \n]
    close $stream
    return $path
}

# VDD strap on Metal5 over the rail at y 7.56 um (um). Its upper edge lies
# 0.32 um below the lower edge of w's Metal3 wire, within the extractor's
# pixel of Metal5 over Metal3 (one Metal5 pitch, 0.42 um), and it overlaps
# no wire of w.
proc charge_strap_box {} {
    return {10.0 7.14 40.0 7.98}
}
