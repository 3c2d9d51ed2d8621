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

# Reach table as a dict from {added_layer wire_layer} to {R P} in um, the
# reach and the pixel of the added layer; context rows are skipped
proc read_reach_table {path} {
    set table {}
    foreach row [read_table $path] {
        if {[dict get $row kind] ne "reach"} continue
        dict set table [list [dict get $row layer] [dict get $row other]] \
            [list [dict get $row spacing_um] [dict get $row value]]
    }
    if {[dict size $table] == 0} {
        error "no reach row in $path"
    }
    return $table
}

proc table_reach {table pair} {
    return [lindex [dict get $table $pair] 0]
}

proc table_pixel {table pair} {
    return [lindex [dict get $table $pair] 1]
}

# True when two boxes share area; boxes that only touch do not
proc boxes_overlap {first second} {
    lassign $first axlo aylo axhi ayhi
    lassign $second bxlo bylo bxhi byhi
    return [expr {$axlo < $bxhi - 1e-3 && $axhi > $bxlo + 1e-3 && $aylo < $byhi - 1e-3 && $ayhi > $bylo + 1e-3}]
}

proc grown_box {box grow} {
    lassign $box xlo ylo xhi yhi
    return [list [expr {$xlo - $grow}] [expr {$ylo - $grow}] [expr {$xhi + $grow}] [expr {$yhi + $grow}]]
}

# Lines along which the extractor reads the layers above and below a wire,
# each as the box of the line itself: the wire's lower edge (left edge when
# it is taller than wide), and the lower (left) edge of each partner box
# below (left of) it, over their common length. The caller gives only the
# partners that lie within the own-layer reach.
proc read_lines {wire partners} {
    lassign $wire layer xlo ylo xhi yhi
    set horizontal [expr {$xhi - $xlo >= $yhi - $ylo}]
    if {$horizontal} {
        set lines [list [list $xlo $ylo $xhi $ylo]]
    } else {
        set lines [list [list $xlo $ylo $xlo $yhi]]
    }
    foreach partner $partners {
        lassign $partner pxlo pylo pxhi pyhi
        if {$horizontal} {
            set from [expr {max($xlo, $pxlo)}]
            set to [expr {min($xhi, $pxhi)}]
            if {$pylo < $ylo && $to > $from} {
                lappend lines [list $from $pylo $to $pylo]
            }
        } else {
            set from [expr {max($ylo, $pylo)}]
            set to [expr {min($yhi, $pyhi)}]
            if {$pxlo < $xlo && $to > $from} {
                lappend lines [list $pxlo $from $pxlo $to]
            }
        }
    }
    return $lines
}

# Shapes inside the keep-out of a guarded wire: on the wire's own layer within
# its own reach R plus the margin, and on every other layer A with a row for
# the wire's layer within A's pixel P plus the margin of a read line
proc shapes_in_keepout {shapes wire table {margin 0} {partners {}}} {
    set layer [lindex $wire 0]
    set box [lrange $wire 1 4]
    set lines [read_lines $wire $partners]
    set found {}
    foreach shape $shapes {
        set shape_layer [lindex $shape 1]
        set shape_box [lrange $shape 2 5]
        set pair [list $shape_layer $layer]
        if {![dict exists $table $pair]} continue
        if {$shape_layer eq $layer} {
            set areas [list [grown_box $box [expr {[table_reach $table $pair] + $margin}]]]
        } else {
            set grow [expr {[table_pixel $table $pair] + $margin}]
            set areas [lmap line $lines {grown_box $line $grow}]
        }
        foreach area $areas {
            if {[boxes_overlap $shape_box $area]} {
                lappend found $shape
                break
            }
        }
    }
    return $found
}

# Shapes within the whole reach R of a wire on a layer with a row for the wire's layer
proc shapes_in_band {shapes wire table} {
    set layer [lindex $wire 0]
    set box [lrange $wire 1 4]
    set found {}
    foreach shape $shapes {
        set pair [list [lindex $shape 1] $layer]
        if {![dict exists $table $pair]} continue
        if {[boxes_overlap [lrange $shape 2 5] [grown_box $box [table_reach $table $pair]]]} {
            lappend found $shape
        }
    }
    return $found
}

# Probe wire of a layer's LEF width whose near edge lies a gap (um) from a
# line: left or right of a vertical line at x = edge, below or above a
# horizontal line at y = edge. A horizontal layer gives a piece 3 um long, a
# vertical one a piece 6 um long. The probe runs at y 40 um (38 to 44 um when
# vertical) beside a vertical line, and from x 66 um beside a horizontal one,
# unless "along" says otherwise.
proc probe_beside {layer side edge gap {along ""}} {
    set width [lef_layer_value $layer {\n\s*WIDTH\s+([0-9.eE+-]+)\s*;}]
    set vertical [expr {[lef_layer_value $layer {DIRECTION\s+(\S+)\s*;}] eq "VERTICAL"}]
    set length [expr {$vertical ? 6.0 : 3.0}]
    switch -- $side {
        left - right {
            if {$along eq ""} {
                set along 40.0
            }
            if {$side eq "right"} {
                set xlo [expr {$edge + $gap}]
                set xhi [expr {$xlo + ($vertical ? $width : $length)}]
            } else {
                set xhi [expr {$edge - $gap}]
                set xlo [expr {$xhi - ($vertical ? $width : $length)}]
            }
            if {$vertical} {
                set box [list $xlo [expr {$along - 2.0}] $xhi [expr {$along + 4.0}]]
            } else {
                set box [list $xlo $along $xhi [expr {$along + $width}]]
            }
        }
        below - above {
            if {$along eq ""} {
                set along 66.0
            }
            if {$side eq "above"} {
                set ylo [expr {$edge + $gap}]
                set yhi [expr {$ylo + ($vertical ? $length : $width)}]
            } else {
                set yhi [expr {$edge - $gap}]
                set ylo [expr {$yhi - ($vertical ? $length : $width)}]
            }
            set box [list $along $ylo [expr {$along + ($vertical ? $width : $length)}] $yhi]
        }
        default {
            error "probe side must be left, right, below or above, not '$side'"
        }
    }
    return [lmap value $box {format %.3f $value}]
}

# Expect check_shape to refuse a VDD wire for the reach keep-out of a net
proc expect_reach_refused {label layer box net} {
    lassign [check_shape -net VDD -layer $layer -box $box -detail] rule detail
    expect_true $label {$rule eq "keep-out" && [string match "*critical path reach of $net *" $detail]} \
        "$layer {$box}: $rule, $detail"
}

# Expect a VDD wire to lie in the reach keep-out of a net: refused for it, or
# admitted because the block as read leaves the net unchanged by it. Whether a
# probe at the edge of a strip marks the read line depends on where the
# extractor's pixels fall, which the strip does not follow.
proc expect_in_reach {label layer box net} {
    lassign [check_shape -net VDD -layer $layer -box $box -detail] rule detail
    set refused [expr {$rule eq "keep-out" && [string match "*critical path reach of $net *" $detail]}]
    set admitted [expr {$rule eq "legal" && [string match "zero charge in critical path reach of*" $detail] &&
                        $net in [lrange $detail 6 end]}]
    if {$admitted} {
        set admitted [expr {![dict exists [predict_coupling -net VDD -layer $layer -box $box -on start] $net]}]
    }
    expect_true $label {$refused || $admitted} "$layer {$box}: $rule, $detail"
}

# Expect every added wire in the keep-out of a net to leave it unchanged, on
# the block as read and with every addition in place
proc expect_zero_charge_in_keepout {shapes net wire table} {
    set near [shapes_of_kind [shapes_in_keepout $shapes $wire $table] wire]
    set charged {}
    foreach shape $near {
        lassign $shape addition layer xlo ylo xhi yhi
        set box [list $xlo $ylo $xhi $yhi]
        if {[dict exists [predict_coupling -net VDD -layer $layer -box $box -on start] $net] ||
            [dict exists [predict_coupling -net VDD -layer $layer -box $box] $net]} {
            lappend charged $shape
        }
    }
    puts "  [llength $near] added wires within the keep-out of $net"
    expect_equal "added wires within the keep-out of $net that change it" $charged {}
}

# Probe every layer with a row over Metal4 beside sn of the reach block, whose
# wire spans x 59.9 to 60.1 um: the whole reach plus the margin on Metal4
# itself, and on every other layer a strip of its pixel plus the margin about
# the left edge of sn, with the rest of its reach right of sn left free
proc probe_beside_sn {rows margin} {
    dict for {pair values} $rows {
        lassign $pair layer other
        if {$other ne "Metal4"} continue
        lassign $values reach pixel
        if {$layer eq "Metal4"} {
            set edge [expr {$reach + $margin}]
            foreach {side from} {right 60.1 left 59.9} {
                expect_reach_refused "Metal4 wire 0.005 um inside its own reach of $edge um $side of sn" Metal4 \
                    [probe_beside Metal4 $side $from [expr {$edge - 0.005}]] sn
                expect_legal "Metal4 wire 0.005 um beyond its own reach $side of sn" \
                    [list check_shape -net VDD -layer Metal4 -box [probe_beside Metal4 $side $from [expr {$edge + 0.005}]]]
            }
            continue
        }
        set strip [expr {$pixel + $margin}]
        foreach side {left right} {
            expect_in_reach "$layer wire 0.005 um inside the strip of $strip um $side of the left edge of sn" $layer \
                [probe_beside $layer $side 59.9 [expr {$strip - 0.005}]] sn
            expect_legal "$layer wire 0.005 um beyond the strip $side of the left edge of sn" \
                [list check_shape -net VDD -layer $layer -box [probe_beside $layer $side 59.9 [expr {$strip + 0.005}]]]
        }
        set edge [expr {$reach + $margin}]
        expect_legal "$layer wire 0.005 um inside its reach of $edge um right of sn, outside the strip" \
            [list check_shape -net VDD -layer $layer -box [probe_beside $layer right 60.1 [expr {$edge - 0.005}]]]
    }
}
