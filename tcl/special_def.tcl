# Special nets and vias of a DEF

namespace eval specialdef {}

# Read the VIAS and SPECIALNETS sections into a dict of units, header
# (the leading comment lines), vias ({name {cut LAYER cuts N boxes {...}}}) and
# nets ({net {{wire LAYER XLO YLO XHI YHI SHAPE} or {via NAME X Y SHAPE} ...}})
proc specialdef::read {path {cut_layers {}}} {
    if {![file readable $path]} { error "$path: cannot read the file" }
    set stream [open $path r]
    set text [::read $stream]
    close $stream
    set result [dict create units 0 header {} vias {} nets {}]

    # Keep the header comments, which a change list's protected nets can make long
    set body 0
    while {$body < [string length $text]} {
        set end [string first \n $text $body]
        if {$end < 0} { set end [string length $text] }
        set line [string trim [string range $text $body [expr {$end - 1}]]]
        if {$line ne "" && [string index $line 0] ne "#"} break
        if {$line ne ""} { dict lappend result header [string trim [string range $line 1 end]] }
        set body [expr {$end + 1}]
    }

    if {[regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} [string range $text $body [expr {$body + 100000}]] -> units]} {
        dict set result units $units
    } else {
        error "$path: no UNITS DISTANCE MICRONS statement"
    }

    if {[specialdef::section $text VIAS count body]} {
        set vias [specialdef::parse_vias $path [specialdef::uncomment $body] $cut_layers]
        if {[dict size $vias] != $count} {
            error "$path: VIAS says $count and holds [dict size $vias]"
        }
        dict set result vias $vias
    }

    if {![specialdef::section $text SPECIALNETS count body]} {
        error "$path: no SPECIALNETS section"
    }
    specialdef::parse_nets $path [specialdef::uncomment $body] result
    if {[dict size [dict get $result nets]] != $count} {
        error "$path: SPECIALNETS says $count and holds [dict size [dict get $result nets]]"
    }
    return $result
}

# Find a section by plain search, because a regular expression over a whole
# DEF is far too slow
proc specialdef::section {text name countVar bodyVar} {
    upvar 1 $countVar count $bodyVar body
    set start [string first "\n$name " $text]
    if {$start < 0} { return 0 }
    set end [string first "\nEND $name" $text $start]
    set semicolon [string first ";" $text $start]
    if {$end < 0 || $semicolon < 0 || $semicolon > $end} { return 0 }
    set count [string trim [string range $text [expr {$start + [string length $name] + 1}] [expr {$semicolon - 1}]]]
    if {![string is integer -strict $count]} { return 0 }
    set body [string range $text [expr {$semicolon + 1}] [expr {$end - 1}]]
    return 1
}

proc specialdef::uncomment {body} {
    if {[string first "#" $body] < 0} { return $body }
    return [join [lmap line [split $body \n] { regsub {#.*$} $line "" }] \n]
}

# Split a section into statements of words
proc specialdef::statements {body} {
    set found {}
    foreach part [split $body ";"] {
        set words [regexp -all -inline {\S+} $part]
        if {[llength $words]} { lappend found $words }
    }
    return $found
}

proc specialdef::parse_vias {path body cut_layers} {
    set vias [dict create]
    foreach words [specialdef::statements $body] {
        if {[lindex $words 0] ne "-" || [llength $words] < 2} {
            error "$path: VIAS: cannot read '[join [lrange $words 0 5]]'"
        }
        set name [lindex $words 1]
        set rule [dict create]
        set boxes {}
        set at 2
        while {$at < [llength $words]} {
            if {[lindex $words $at] ne "+"} {
                error "$path: via $name: unexpected '[lindex $words $at]'"
            }
            set key [lindex $words [incr at]]
            incr at
            switch -- $key {
                RECT {
                    set layer [lindex $words $at]
                    set points [lrange $words [expr {$at + 1}] [expr {$at + 8}]]
                    if {![regexp {^\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $points -> x1 y1 x2 y2]} {
                        error "$path: via $name: cannot read RECT $layer $points"
                    }
                    lappend boxes [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                                       [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
                    incr at 9
                }
                VIARULE { dict set rule rule [lindex $words $at]; incr at }
                CUTSIZE - CUTSPACING - ORIGIN - ROWCOL {
                    dict set rule $key [lrange $words $at [expr {$at + 1}]]
                    incr at 2
                }
                LAYERS {
                    dict set rule $key [lrange $words $at [expr {$at + 2}]]
                    incr at 3
                }
                ENCLOSURE - OFFSET {
                    dict set rule $key [lrange $words $at [expr {$at + 3}]]
                    incr at 4
                }
                default { error "$path: via $name: '+ $key' is not supported" }
            }
        }
        if {[dict exists $rule rule]} {
            set boxes [specialdef::rule_boxes $path $name $rule]
        }
        if {![llength $boxes]} { error "$path: via $name has no shapes" }
        dict set vias $name [specialdef::describe_via $path $name $boxes $cut_layers]
    }
    return $vias
}

# Draw the cut array and the two enclosures of a generated via
proc specialdef::rule_boxes {path name rule} {
    foreach key {CUTSIZE LAYERS CUTSPACING ENCLOSURE} {
        if {![dict exists $rule $key]} { error "$path: via $name: VIARULE form without $key" }
    }
    lassign [dict get $rule CUTSIZE] cut_x cut_y
    lassign [dict get $rule LAYERS] bottom cut top
    lassign [dict get $rule CUTSPACING] space_x space_y
    lassign [dict get $rule ENCLOSURE] bottom_x bottom_y top_x top_y
    lassign [expr {[dict exists $rule ROWCOL] ? [dict get $rule ROWCOL] : {1 1}}] rows columns
    lassign [expr {[dict exists $rule ORIGIN] ? [dict get $rule ORIGIN] : {0 0}}] origin_x origin_y
    lassign [expr {[dict exists $rule OFFSET] ? [dict get $rule OFFSET] : {0 0 0 0}}] \
        offset_bottom_x offset_bottom_y offset_top_x offset_top_y
    set width [expr {$columns * $cut_x + ($columns - 1) * $space_x}]
    set height [expr {$rows * $cut_y + ($rows - 1) * $space_y}]
    set left [expr {$origin_x - $width / 2}]
    set low [expr {$origin_y - $height / 2}]

    set boxes {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$left + $column * ($cut_x + $space_x)}]
            set y [expr {$low + $row * ($cut_y + $space_y)}]
            lappend boxes [list $cut $x $y [expr {$x + $cut_x}] [expr {$y + $cut_y}]]
        }
    }
    foreach layer [list $bottom $top] enclose_x [list $bottom_x $top_x] enclose_y [list $bottom_y $top_y] \
            shift_x [list $offset_bottom_x $offset_top_x] shift_y [list $offset_bottom_y $offset_top_y] {
        lappend boxes [list $layer [expr {$left - $enclose_x + $shift_x}] [expr {$low - $enclose_y + $shift_y}] \
                           [expr {$left + $width + $enclose_x + $shift_x}] [expr {$low + $height + $enclose_y + $shift_y}]]
    }
    return $boxes
}

# Without the LEF's list of cut layers, a cut layer is known by its name
# (Cont, Via1 or TopVia2 on SG13G2)
proc specialdef::describe_via {path name boxes cut_layers} {
    set layers {}
    foreach box $boxes { dict incr layers [lindex $box 0] }
    set cut ""
    foreach layer [dict keys $layers] {
        if {[llength $cut_layers] ? $layer in $cut_layers : [regexp -nocase {via|cont} $layer]} { set cut $layer }
    }
    if {$cut eq "" || [dict size $layers] != 3} {
        error "$path: via $name does not have one cut layer between two metals"
    }
    return [dict create cut $cut cuts [dict get $layers $cut] boxes $boxes]
}

proc specialdef::parse_nets {path body resultVar} {
    upvar 1 $resultVar result
    foreach words [specialdef::statements $body] {
        if {[lindex $words 0] ne "-"} { error "$path: SPECIALNETS: cannot read '[join [lrange $words 0 5]]'" }
        set net [lindex $words 1]
        if {[dict exists $result nets $net]} { error "$path: net $net is given twice" }
        set shapes {}
        set at 2
        set routing 0
        set count [llength $words]
        while {$at < $count} {
            set word [lindex $words $at]
            if {$word eq "("} {
                if {$routing} { error "$path: net $net: a point stands where a layer is expected" }
                set close [lsearch -exact -start $at $words ")"]
                if {$close < 0} { error "$path: net $net: unclosed connection" }
                set at [expr {$close + 1}]
                continue
            }
            if {$word eq "+"} {
                set key [lindex $words [incr at]]
                incr at
                if {$key in {ROUTED FIXED COVER SHIELD}} {
                    if {$key eq "SHIELD"} { incr at }
                    set routing 1
                } elseif {$key in {RECT POLYGON}} {
                    error "$path: net $net: '+ $key' is not supported"
                } else {
                    # USE, SOURCE, WEIGHT and the like carry one value
                    set routing 0
                    incr at
                }
                continue
            }
            if {$word eq "NEW"} {
                if {!$routing} { error "$path: net $net: NEW outside routing" }
                incr at
                continue
            }
            if {!$routing} { error "$path: net $net: unexpected '$word'" }
            set at [specialdef::parse_statement $path $net $words $at shapes]
        }
        dict set result nets $net $shapes
    }
}

# Read one routing statement, from its layer up to NEW, '+' or the end, and
# return the index after it
proc specialdef::parse_statement {path net words at shapesVar} {
    upvar 1 $shapesVar shapes
    set layer [lindex $words $at]
    set width [lindex $words [incr at]]
    if {![string is integer -strict $width] || $width < 0} {
        error "$path: net $net: width '$width' on $layer"
    }
    incr at
    set shape ""
    while {[lindex $words $at] eq "+"} {
        set key [lindex $words [incr at]]
        if {$key eq "SHAPE"} {
            set shape [lindex $words [incr at]]
            incr at
        } elseif {$key in {STYLE MASK}} {
            error "$path: net $net: '+ $key' is not supported"
        } else {
            # The statement ends here and the net goes on
            incr at -1
            return $at
        }
    }
    set last {}
    set count [llength $words]
    while {$at < $count} {
        set word [lindex $words $at]
        if {$word eq "("} {
            set x [lindex $words [incr at]]
            set y [lindex $words [incr at]]
            if {[lindex $words [incr at]] ne ")"} {
                error "$path: net $net: point extensions are not supported"
            }
            incr at
            if {$x eq "*"} { set x [lindex $last 0] }
            if {$y eq "*"} { set y [lindex $last 1] }
            if {![string is integer -strict $x] || ![string is integer -strict $y]} {
                error "$path: net $net: cannot read the point ( $x $y ) on $layer"
            }
            if {[llength $last]} {
                lappend shapes [specialdef::segment $path $net $layer $width $shape $last [list $x $y]]
            }
            set last [list $x $y]
        } elseif {$word in {NEW +}} {
            break
        } else {
            if {![llength $last]} { error "$path: net $net: via $word has no point" }
            if {[lindex $words [expr {$at + 1}]] eq "DO"} {
                error "$path: net $net: via arrays (DO ... BY) are not supported"
            }
            lappend shapes [list via $word {*}$last $shape]
            incr at
        }
    }
    if {![llength $last]} { error "$path: net $net: a statement on $layer has no point" }
    return $at
}

proc specialdef::segment {path net layer width shape from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    if {$x1 != $x2 && $y1 != $y2} {
        error "$path: net $net: diagonal wire on $layer from ( $x1 $y1 ) to ( $x2 $y2 )"
    }
    if {$width == 0} { error "$path: net $net: wire of width 0 on $layer at ( $x1 $y1 )" }
    set half [expr {$width / 2}]
    if {$y1 == $y2} {
        return [list wire $layer [expr {min($x1, $x2)}] [expr {$y1 - $half}] \
                    [expr {max($x1, $x2)}] [expr {$y1 - $half + $width}] $shape]
    }
    return [list wire $layer [expr {$x1 - $half}] [expr {min($y1, $y2)}] \
                [expr {$x1 - $half + $width}] [expr {max($y1, $y2)}] $shape]
}

# Wires of the start, indexed for clear_of: a dict of {NET LAYER} to a list of
# {XLO YLO XHI YHI} rectangles. Shapes are as read returns them; vias are left out,
# since the extractor reads no via metal.
proc specialdef::wire_index {nets_dict} {
    set index {}
    dict for {net shapes} $nets_dict {
        foreach shape $shapes {
            if {[lindex $shape 0] ne "wire"} continue
            dict lappend index [list $net [lindex $shape 1]] [lrange $shape 2 5]
        }
    }
    return $index
}

# An added wire as it is drawn beside the start's wires of its net on its layer:
# the wire itself where it overlaps none of them or lies inside one of them, and
# otherwise the parts of it outside them, as rectangles that abut those wires.
# OpenRCX keeps the wires of a track in lists that do not overlap, and a wire that
# overlaps a longer one in part cuts that one short from its own start to the
# longer wire's far end (Track::place, linkWire), so that the stripe's neighbours
# lose it over that length. A wire inside another is dropped from the list and
# changes nothing.
proc specialdef::clear_of {rect start_rects} {
    lassign $rect x1 y1 x2 y2
    set overlapping {}
    foreach other $start_rects {
        lassign $other a1 b1 a2 b2
        if {$a2 <= $x1 || $a1 >= $x2 || $b2 <= $y1 || $b1 >= $y2} continue
        if {$x1 >= $a1 && $x2 <= $a2 && $y1 >= $b1 && $y2 <= $b2} { return [list $rect] }
        lappend overlapping $other
    }
    set pieces [list $rect]
    foreach other $overlapping {
        lassign $other a1 b1 a2 b2
        set next {}
        foreach piece $pieces {
            lassign $piece x1 y1 x2 y2
            if {$a2 <= $x1 || $a1 >= $x2 || $b2 <= $y1 || $b1 >= $y2} {
                lappend next $piece
                continue
            }
            # Below and above the other over the piece's whole width, then left and right of it
            set low [expr {max($y1, $b1)}]
            set high [expr {min($y2, $b2)}]
            if {$b1 > $y1} { lappend next [list $x1 $y1 $x2 $b1] }
            if {$b2 < $y2} { lappend next [list $x1 $b2 $x2 $y2] }
            if {$a1 > $x1} { lappend next [list $x1 $low $a1 $high] }
            if {$a2 < $x2} { lappend next [list $a2 $low $x2 $high] }
        }
        set pieces $next
    }
    return $pieces
}
