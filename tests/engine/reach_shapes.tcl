# Shapes of a change list and the extractor's reach

# Routing layers of the technology LEF, bottom up
proc routing_layers {} {
    set layers {}
    foreach {match name} [regexp -all -inline {\nLAYER\s+(\S+)[ \t]*\n\s*TYPE\s+ROUTING\s*;} \
            [read_text [kit_lef sg13g2_tech.lef]]] {
        lappend layers $name
    }
    if {[llength $layers] == 0} {
        error "no routing layer in the technology LEF"
    }
    return $layers
}

proc layer_pitch {layer} {
    return [lef_layer_value $layer {\n\s*PITCH\s+([0-9.eE+-]+)\s*;}]
}

# Every metal shape of a change list as {addition layer xlo ylo xhi yhi kind}
# in um, where kind is wire or via. Special wires end at their points, as
# OpenDB reads and writes them. A line that is not understood stops the check.
proc change_list_shapes {path} {
    set routing [routing_layers]
    set vias {}
    set shapes {}
    set addition ""
    set section ""
    set via ""
    set number 0
    foreach line [split [read_text $path] \n] {
        incr number
        set line [string trim $line]

        # Follow the sections
        if {[regexp {^VIAS\s+[0-9]+\s*;$} $line]} {
            set section vias
            continue
        }
        if {[regexp {^SPECIALNETS\s+[0-9]+\s*;$} $line]} {
            set section nets
            continue
        }
        if {[regexp {^END\s+(VIAS|SPECIALNETS)$} $line]} {
            set section ""
            continue
        }
        if {$line eq "" || $section eq ""} continue

        # Collect the metal of each generated via
        if {$section eq "vias"} {
            if {[regexp {^-\s+(\S+)$} $line -> via]} {
                dict set vias $via {}
            } elseif {[regexp {^\+\s+RECT\s+(\S+)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s*;?$} \
                    $line -> layer x1 y1 x2 y2]} {
                if {$via eq ""} {
                    error "[file tail $path] line $number: RECT before any via name"
                }
                if {$layer in $routing} {
                    dict lappend vias $via [list $layer $x1 $y1 $x2 $y2]
                }
            } else {
                error "[file tail $path] line $number: not understood: $line"
            }
            continue
        }

        # Walk the special wiring, addition by addition
        if {[regexp {^#\s+(pdnaug_[0-9]+)\s+\S+$} $line -> addition]} continue
        if {[regexp {^-\s+\S+$} $line] || $line eq ";"} continue
        set point {\(\s*(-?[0-9]+|\*)\s+(-?[0-9]+|\*)\s*\)}
        if {[regexp "^(?:\\+\\s+ROUTED|NEW)\\s+(\\S+)\\s+(\[0-9\]+)\\s+\\+\\s+SHAPE\\s+\\S+\\s+$point\\s+$point\\s*;?\$" \
                $line -> layer width x1 y1 x2 y2]} {
            if {$x2 eq "*"} {
                set x2 $x1
            }
            if {$y2 eq "*"} {
                set y2 $y1
            }
            set half [expr {$width / 2.0}]
            if {$y1 == $y2} {
                set box [list [expr {min($x1, $x2)}] [expr {$y1 - $half}] [expr {max($x1, $x2)}] [expr {$y1 + $half}]]
            } elseif {$x1 == $x2} {
                set box [list [expr {$x1 - $half}] [expr {min($y1, $y2)}] [expr {$x1 + $half}] [expr {max($y1, $y2)}]]
            } else {
                error "[file tail $path] line $number: diagonal wire: $line"
            }
        } elseif {[regexp "^(?:\\+\\s+ROUTED|NEW)\\s+(\\S+)\\s+(\[0-9\]+)\\s+\\+\\s+SHAPE\\s+\\S+\\s+$point\\s+(\[A-Za-z_\]\\S*)\\s*;?\$" \
                $line -> layer width x y name]} {
            if {![dict exists $vias $name]} {
                error "[file tail $path] line $number: via $name is not defined in the change list"
            }
            foreach rect [dict get $vias $name] {
                lassign $rect via_layer xlo ylo xhi yhi
                if {$addition eq ""} {
                    error "[file tail $path] line $number: shape before any addition comment"
                }
                lappend shapes [list $addition $via_layer [expr {($x + $xlo) / 1000.0}] [expr {($y + $ylo) / 1000.0}] \
                    [expr {($x + $xhi) / 1000.0}] [expr {($y + $yhi) / 1000.0}] via]
            }
            continue
        } else {
            error "[file tail $path] line $number: not understood: $line"
        }
        if {$addition eq ""} {
            error "[file tail $path] line $number: shape before any addition comment"
        }
        lassign $box xlo ylo xhi yhi
        lappend shapes [list $addition $layer [expr {$xlo / 1000.0}] [expr {$ylo / 1000.0}] \
            [expr {$xhi / 1000.0}] [expr {$yhi / 1000.0}] wire]
    }
    return $shapes
}

# Shapes within a number of tracks of the wire's own layer and within a number
# of routing layers of it; a shape that only touches the edge of the reach is outside
proc shapes_in_reach {shapes wire tracks layer_count} {
    lassign $wire layer xlo ylo xhi yhi
    set routing [routing_layers]
    set own [lsearch -exact $routing $layer]
    if {$own < 0} {
        error "$layer is not a routing layer"
    }
    set grow [expr {$tracks * [layer_pitch $layer]}]
    set reach [list [expr {$xlo - $grow}] [expr {$ylo - $grow}] [expr {$xhi + $grow}] [expr {$yhi + $grow}]]
    lassign $reach rxlo rylo rxhi ryhi
    set found {}
    foreach shape $shapes {
        lassign $shape addition shape_layer sxlo sylo sxhi syhi
        set index [lsearch -exact $routing $shape_layer]
        if {$index < 0 || abs($index - $own) > $layer_count} continue
        if {$sxlo < $rxhi - 1e-3 && $sxhi > $rxlo + 1e-3 && $sylo < $ryhi - 1e-3 && $syhi > $rylo + 1e-3} {
            lappend found $shape
        }
    }
    return $found
}

# Shapes of one kind, wire or via
proc shapes_of_kind {shapes kind} {
    return [lmap shape $shapes {if {[lindex $shape 6] ne $kind} continue; set shape}]
}

# Reach table as a dict from {added_layer wire_layer} to R in um; context rows are skipped
proc read_reach_rows {path} {
    set reach {}
    foreach row [read_table $path] {
        if {[dict get $row kind] ne "reach"} continue
        dict set reach [list [dict get $row layer] [dict get $row other]] [dict get $row spacing_um]
    }
    if {[dict size $reach] == 0} {
        error "no reach row in $path"
    }
    return $reach
}

# Shapes inside the band of a wire: on a layer A with a row for the wire's
# layer, within R of that row plus the margin on every side of the wire. A
# shape that only touches the edge of the band is outside.
proc shapes_in_band {shapes wire reach {margin 0}} {
    lassign $wire layer xlo ylo xhi yhi
    set found {}
    foreach shape $shapes {
        lassign $shape addition shape_layer sxlo sylo sxhi syhi
        set pair [list $shape_layer $layer]
        if {![dict exists $reach $pair]} continue
        set grow [expr {[dict get $reach $pair] + $margin}]
        if {$sxlo < $xhi + $grow - 1e-3 && $sxhi > $xlo - $grow + 1e-3 \
                && $sylo < $yhi + $grow - 1e-3 && $syhi > $ylo - $grow + 1e-3} {
            lappend found $shape
        }
    }
    return $found
}

# Probe wire of a layer's LEF width whose left edge lies a gap (um) right of
# an edge at x, across y 40 um on a horizontal layer and from y 38 to 44 um on
# a vertical one
proc probe_box {layer edge gap} {
    set width [lef_layer_value $layer {\n\s*WIDTH\s+([0-9.eE+-]+)\s*;}]
    set xlo [expr {$edge + $gap}]
    if {[lef_layer_value $layer {DIRECTION\s+(\S+)\s*;}] eq "VERTICAL"} {
        set box [list $xlo 38.0 [expr {$xlo + $width}] 44.0]
    } else {
        set box [list $xlo 40.0 [expr {$xlo + 3.0}] [expr {40.0 + $width}]]
    }
    return [lmap value $box {format %.3f $value}]
}

# Expect check_shape to refuse a VDD wire for the reach keep-out of a net
proc expect_reach_refused {label layer box net} {
    lassign [check_shape -net VDD -layer $layer -box $box -detail] rule detail
    expect_true $label {$rule eq "keep-out" && [string match "*critical path reach of $net *" $detail]} \
        "$layer {$box}: $rule, $detail"
}
