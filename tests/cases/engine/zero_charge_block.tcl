# Zero-charge blocks

source [file join [file dirname [info script]] reach_block.tcl]
source [file join [file dirname [info script]] charge_block.tcl]

# Write the reach block with one more signal net, shield, on the Metal4 track
# at x 60.96 um, two tracks right of sn, from y 30 to 50 um. Its budget leaves
# it off every decisive path, so it is not kept clear.
proc write_shield_block {path} {
    write_grid_block $path
    return [replace_grid_nets $path [list \
        "    - sn + ROUTED Metal4 ( 60000 30000 ) ( 60000 60000 ) ;" \
        "    - shield + ROUTED Metal4 ( 60960 30000 ) ( 60960 50000 ) ;" \
        "    - sw + ROUTED Metal2 ( 1000 1000 ) ( 2000 1000 ) ;"]]
}

# Write the charge block with a VSS stripe on Metal4 over the wire of w from
# x 5.76 to 24.96 um, so that it covers the lower edge of w over the Metal4
# columns up to x 25.44 um and leaves the rest of that edge bare
proc write_cover_block {path} {
    write_charge_block $path 1
    set text [read_text $path]
    if {![regsub {NEW Metal4 200 \+ SHAPE STRIPE \( 5760 8400 \) \( 43680 8400 \)} $text \
            {NEW Metal4 200 + SHAPE STRIPE ( 5760 8400 ) ( 24960 8400 )} text]} {
        error "no Metal4 stripe of VSS in the charge block written to $path"
    }
    return [write_text $path $text]
}

# Boxes of the zero-charge cases in um

# Stretch of shield as the DEF gives it, ends extended by half its width
proc shield_box {} {
    return {60.86 29.9 61.06 50.1}
}

# VDD strap on the Metal4 track at x 61.92 um, two tracks right of shield and
# 1.72 um from sn, within the stretch of shield
proc shield_strap_box {} {
    return {61.82 38.0 62.02 44.0}
}

# The same strap moved to the track at x 60.48 um, between sn and shield
proc between_strap_box {} {
    return {60.38 38.0 60.58 44.0}
}

# The same strap moved along its track to run 3.9 um past the end of shield
proc past_shield_strap_box {} {
    return {61.82 46.0 62.02 54.0}
}

# VSS stripe over w on Metal4, as write_cover_block draws it
proc cover_box {} {
    return {5.76 8.3 24.96 8.5}
}

# VDD strap on Metal5 within the pixel below the lower edge of w, over the
# covered part of that edge
proc cover_strap_box {} {
    return {8.0 7.14 20.0 7.98}
}

# The same strap moved to the bare part of the edge, and one across the end of the cover
proc bare_strap_box {} {
    return {28.0 7.14 40.0 7.98}
}

proc straddling_strap_box {} {
    return {16.0 7.14 32.0 7.98}
}

# Write a change list for the block DEF from a list of {net layer box}, one
# strap each, numbered pdnaug_1 upwards in the order given. A strap taller
# than wide is drawn vertical, and special wires end at their points.
proc write_strap_changes {path def straps} {
    set lines [list \
        "# pdnaug change list" "# version 0.1" \
        "# input [file tail $def] sha256 [sha256_of $def]" \
        "# input sg13g2_tech.lef sha256 [sha256_of [kit_lef sg13g2_tech.lef]]" \
        "VERSION 5.8 ;" "DIVIDERCHAR \"/\" ;" "BUSBITCHARS \"\[\]\" ;" "UNITS DISTANCE MICRONS 1000 ;" \
        "VIAS 0 ;" "END VIAS"]

    # Group the straps by net, keeping their numbers
    set by_net {}
    set number 0
    foreach strap $straps {
        lassign $strap net layer box
        dict lappend by_net $net [list [incr number] $layer $box]
    }

    lappend lines "SPECIALNETS [dict size $by_net] ;"
    dict for {net entries} $by_net {
        lappend lines "- $net"
        set first 1
        foreach entry $entries {
            lassign $entry number layer box
            lassign [lmap value $box {expr {round($value * 1000)}}] xlo ylo xhi yhi
            if {$yhi - $ylo > $xhi - $xlo} {
                set width [expr {$xhi - $xlo}]
                set x [expr {($xlo + $xhi) / 2}]
                set points "( $x $ylo ) ( $x $yhi )"
            } else {
                set width [expr {$yhi - $ylo}]
                set y [expr {($ylo + $yhi) / 2}]
                set points "( $xlo $y ) ( $xhi $y )"
            }
            lappend lines "# pdnaug_$number signal_strap" \
                "  [expr {$first ? "+ ROUTED" : "NEW"}] $layer $width + SHAPE STRIPE $points"
            set first 0
        }
        lappend lines ";"
    }
    lappend lines "END SPECIALNETS"
    return [write_text $path "[join $lines \n]\n"]
}

# Metal3 wire of w in the charge block, ends extended by half its width
proc charge_block_wire {} {
    return {Metal3 5.66 8.3 43.78 8.5}
}

# Blocks of the sessions: writer, budget tables, loads, the net kept clear and its wire
proc zero_charge_blocks {} {
    return {
        shield {write_shield_block shield reach sn reach_block_wire}
        reach {write_reach_block reach_decisive reach sn reach_block_wire}
        cover {write_cover_block cover charge w charge_block_wire}
        charge {write_charge_block cover charge w charge_block_wire}
    }
}

# Load one of the blocks above with no load in a session of its own, plan it
# so that the keep-out is drawn and nothing is added, and run the body. The
# body knows the block's DEF as $def, the kit's reach table as $reach, the
# net kept clear as $kept and its wire as $wire.
proc zero_charge_session {label block body} {
    lassign [dict get [zero_charge_blocks] $block] writer budgets loads kept wire
    set script [session_script [work_file $label.tcl] [string map [list \
        @SHAPES@ [file join $::check::here reach_shapes.tcl] @BLOCK@ [case_file zero_charge_block.tcl] \
        @KIT@ [file normalize [file join $::check::here .. .. kit]] @LABEL@ $label @WRITER@ $writer \
        @NETS@ [case_file ${budgets}_nets.tsv] @PATHS@ [case_file ${budgets}_paths.tsv] \
        @LOADS@ $loads @KEPT@ $kept @WIRE@ $wire @BODY@ $body] {
        source @SHAPES@
        source @BLOCK@
        read_kit
        set def [@WRITER@ [work_file @LABEL@.def]]
        read_def $def

        # Give every cell zero current, so that the plan adds nothing
        if {"@LOADS@" eq "reach"} {
            set loads [concat {*}[lmap {instance cell milliamps} [grid_block_loads] {list $instance $cell 0.0}]]
        } else {
            set loads {u1 sg13g2_inv_1 0.0 u2 sg13g2_inv_1 0.0}
        }
        read_power -mode func -corner slow [write_power [work_file @LABEL@_idle.tsv] slow $loads]

        read_budgets -nets @NETS@ -paths @PATHS@
        read_coupling [file join @KIT@ sg13g2_coupling.tsv]
        set reach [file join @KIT@ sg13g2_reach.tsv]
        show "read_reach" [read_reach $reach]
        show "plan_grid" [plan_grid]
        expect_equal "@LABEL@: additions of the idle block" [list_additions] {}
        set kept @KEPT@
        set wire [@WIRE@]
        expect_true "@LABEL@: $kept is kept clear" {$kept in [guarded_nets]} [guarded_nets]
        @BODY@
    }]]
    expect_session "$label session" $script
}

# Charge that the engine's reach model puts on a net for a wire, in fF (0 when none)
proc charge_on {net strap} {
    lassign $strap supply layer box
    set answer [predict_coupling -net $supply -layer $layer -box $box]
    set charge [expr {[dict exists $answer $net] ? [dict get $answer $net] : 0.0}]
    puts [format "  %s %s {%s} charges {%s}, %.6f fF on %s" $supply $layer $box $answer $charge $net]
    return $charge
}

# Expect a strap {net layer box} to lie in the keep-out that the reach table draws about a wire
proc expect_in_keepout {label strap wire reach} {
    lassign $strap supply layer box
    set shapes [list [list strap $layer {*}$box wire]]
    set inside [shapes_in_keepout $shapes $wire [read_reach_table $reach]]
    expect_true $label {[llength $inside] == 1} "$layer {$box}"
}

# Findings of check_changes that belong to one addition
proc findings_of {found addition} {
    return [lmap item $found {if {[lindex $item 0] ne $addition} continue; set item}]
}

# Expect check_changes to refuse an addition for the reach keep-out of a net
proc expect_reach_finding {label found addition net} {
    set named 0
    foreach item [findings_of $found $addition] {
        lassign $item name check layer detail
        if {$check eq "keep-out" && [regexp "critical path reach of $net\\M" $detail]} {
            set named 1
        }
    }
    expect_true $label {$named} "findings of $addition: [findings_of $found $addition]"
}

# Expect check_shape to refuse a strap for the reach keep-out of a net
proc expect_shape_refused {label strap net} {
    lassign $strap supply layer box
    lassign [check_shape -net $supply -layer $layer -box $box -detail] rule detail
    expect_true $label {$rule eq "keep-out" && [regexp "critical path reach of $net\\M" $detail]} \
        "$supply $layer {$box}: $rule, $detail"
}
