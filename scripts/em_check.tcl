#!/usr/bin/env tclsh
# Current density of the supply grid
# Usage: tclsh scripts/em_check.tcl -lef TECH_LEF ?-def DEF? ?-nets {VDD VSS}? ?-unfixable TSV? ?-report TSV? RUN
# RUN is the output folder of a signoff ir run. The DEF defaults to RUN/layout/final.def, the layout that signoff judged.
# The unfixable list has the header: net layer xlo_um ylo_um xhi_um yhi_um reason

source [file join [file dirname [info script]] .. tcl special_def.tcl]

proc fail {message} {
    puts "em_check: FAIL: $message"
    exit 1
}

# Take the options
set options [dict create -lef "" -def "" -nets {VDD VSS} -unfixable "" -report ""]
set runs {}
for {set at 0} {$at < $argc} {incr at} {
    set word [lindex $argv $at]
    if {[dict exists $options $word]} {
        if {$at + 1 >= $argc} { fail "$word needs a value" }
        dict set options $word [lindex $argv [incr at]]
    } elseif {[string index $word 0] eq "-"} {
        fail "unknown option $word"
    } else {
        lappend runs $word
    }
}
if {[llength $runs] != 1 || [dict get $options -lef] eq ""} { fail "give -lef and one run folder" }
set run [lindex $runs 0]
set def [expr {[dict get $options -def] eq "" ? [file join $run layout final.def] : [dict get $options -def]}]

# Read the limits and the layer order from the technology LEF
if {[catch {open [dict get $options -lef] r} stream]} { fail "cannot read [dict get $options -lef]" }
set order {}
set types {}
set limits {}
set layer ""
while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    switch -- [lindex $words 0] {
        LAYER { set layer [lindex $words 1] }
        TYPE {
            if {$layer ne "" && [lindex $words 1] in {ROUTING CUT}} {
                lappend order $layer
                dict set types $layer [lindex $words 1]
            }
        }
        DCCURRENTDENSITY {
            if {$layer eq ""} continue
            if {[lindex $words 1] ne "AVERAGE" || ![string is double -strict [lindex $words 2]]} {
                fail "[dict get $options -lef]: layer $layer gives its DCCURRENTDENSITY in a form this check does not read"
            }
            dict set limits $layer [lindex $words 2]
        }
        END { if {[lindex $words 1] eq $layer} { set layer "" } }
    }
}
close $stream
set cuts [dict keys [dict filter $types value CUT]]
puts "em_check: read limits of [dict size $limits] layers"

# Tie each cut layer to the routing layers on either side
set between {}
foreach below [lrange $order 0 end-2] cut [lrange $order 1 end-1] above [lrange $order 2 end] {
    if {[dict get $types $cut] eq "CUT" && [dict get $types $below] eq "ROUTING" && [dict get $types $above] eq "ROUTING"} {
        dict set between "$below $above" $cut
        dict set between "$above $below" $cut
    }
}

if {[catch {specialdef::read $def $cuts} layout]} { fail $layout }
set units [dict get $layout units]
puts "em_check: read $def"

# Read the listed elements
set listed {}
if {[dict get $options -unfixable] ne ""} {
    set path [dict get $options -unfixable]
    if {[catch {open $path r} stream]} { fail "cannot read $path" }
    set number 0
    while {[gets $stream line] >= 0} {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {$number == 1} {
            if {$fields ne {net layer xlo_um ylo_um xhi_um yhi_um reason}} { fail "$path: unexpected header" }
            continue
        }
        if {[llength $fields] != 7 || [string trim [lindex $fields 6]] eq ""} { fail "$path line $number: seven fields with a reason are expected" }
        foreach value [lrange $fields 2 5] {
            if {![string is double -strict $value]} { fail "$path line $number: '$value' is no number" }
        }
        lappend listed [list {*}[lrange $fields 0 5] 0 $number]
    }
    close $stream
    puts "em_check: read [llength $listed] listed elements"
}

# Index each net's wires per layer in bins, so that a row looks at a few
set bin [expr {10 * $units}]
proc bins {xlo ylo xhi yhi} {
    global bin
    set found {}
    for {set x [expr {$xlo / $bin}]} {$x <= $xhi / $bin} {incr x} {
        for {set y [expr {$ylo / $bin}]} {$y <= $yhi / $bin} {incr y} { lappend found $x,$y }
    }
    return $found
}
proc index_net {net} {
    global layout wires vias
    array unset wires
    array unset vias
    foreach shape [dict get $layout nets $net] {
        if {[lindex $shape 0] eq "wire"} {
            lassign $shape - layer xlo ylo xhi yhi
            foreach key [bins $xlo $ylo $xhi $yhi] { lappend wires($layer,$key) [list $xlo $ylo $xhi $yhi] }
            continue
        }
        lassign $shape - name x y
        if {![dict exists $layout vias $name]} { error "via $name of $net has no definition" }
        set via [dict get $layout vias $name]
        set left Inf; set low Inf; set right -Inf; set high -Inf
        foreach box [dict get $via boxes] {
            lassign $box - xlo ylo xhi yhi
            set left [expr {min($left, $x + $xlo)}]; set low [expr {min($low, $y + $ylo)}]
            set right [expr {max($right, $x + $xhi)}]; set high [expr {max($high, $y + $yhi)}]
        }
        set cut [dict get $via cut]
        foreach key [bins $left $low $right $high] {
            lappend vias($cut,$key) [list $left $low $right $high $x $y $name [dict get $via cuts]]
        }
    }
}

proc on_wire {layer x y} {
    global wires bin
    set key [expr {$x / $bin}],[expr {$y / $bin}]
    if {![info exists wires($layer,$key)]} { return 0 }
    foreach box $wires($layer,$key) {
        lassign $box xlo ylo xhi yhi
        if {$xlo <= $x && $x <= $xhi && $ylo <= $y && $y <= $yhi} { return 1 }
    }
    return 0
}

# The width of metal that a segment crosses, least over its length. Only
# the net's special wires count, merged where they touch.
proc width {layer x0 y0 x1 y1} {
    global wires
    set horizontal [expr {abs($x1 - $x0) >= abs($y1 - $y0)}]
    if {$horizontal} {
        set from [expr {min($x0, $x1)}]; set to [expr {max($x0, $x1)}]; set line [expr {($y0 + $y1) / 2}]
    } else {
        set from [expr {min($y0, $y1)}]; set to [expr {max($y0, $y1)}]; set line [expr {($x0 + $x1) / 2}]
    }
    set boxes {}
    foreach key [expr {$horizontal ? [bins $from $line $to $line] : [bins $line $from $line $to]}] {
        if {[info exists wires($layer,$key)]} { lappend boxes {*}$wires($layer,$key) }
    }
    set spans {}
    set points [list $from $to]
    foreach box [lsort -unique $boxes] {
        lassign $box xlo ylo xhi yhi
        if {$horizontal} { set along [list $xlo $xhi]; set across [list $ylo $yhi] } else { set along [list $ylo $yhi]; set across [list $xlo $xhi] }
        if {[lindex $along 1] < $from || [lindex $along 0] > $to} continue
        lappend spans [list {*}$along {*}$across]
        foreach point $along { if {$point > $from && $point < $to} { lappend points $point } }
    }
    set points [lsort -integer -unique $points]
    if {[llength $points] == 1} { lappend points [lindex $points 0] }
    set least Inf
    foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
        set middle [expr {($start + $end) / 2.0}]
        set pieces {}
        foreach span $spans {
            lassign $span low high lo hi
            if {$low <= $middle && $middle <= $high} { lappend pieces [list $lo $hi] }
        }
        set reach {}
        foreach piece $pieces {
            if {[lindex $piece 0] <= $line && $line <= [lindex $piece 1]} { set reach $piece; break }
        }
        if {![llength $reach]} { return 0 }
        lassign $reach reach_lo reach_hi
        # Grow the piece that holds the line through every piece that touches it
        set grown 1
        while {$grown} {
            set grown 0
            foreach piece $pieces {
                lassign $piece lo hi
                if {$lo <= $reach_hi && $hi >= $reach_lo && ($lo < $reach_lo || $hi > $reach_hi)} {
                    set reach_lo [expr {min($lo, $reach_lo)}]; set reach_hi [expr {max($hi, $reach_hi)}]; set grown 1
                }
            }
        }
        set least [expr {min($least, $reach_hi - $reach_lo)}]
    }
    return $least
}

# Find the via of the net for a row. The solver merges nodes that lie
# closer than its node pitch, so either end of a via's row may have moved
# along its own layer: take the via nearest to both ends together, within
# the search distance.
set reach [expr {25 * $units}]
proc via_at {cut x0 y0 x1 y1} {
    global vias reach
    set candidates {}
    foreach key [bins [expr {max(0, min($x0, $x1) - $reach)}] [expr {max(0, min($y0, $y1) - $reach)}] \
                     [expr {max($x0, $x1) + $reach}] [expr {max($y0, $y1) + $reach}]] {
        if {[info exists vias($cut,$key)]} { lappend candidates {*}$vias($cut,$key) }
    }
    set best ""
    set score Inf
    foreach via [lsort -unique $candidates] {
        lassign $via xlo ylo xhi yhi
        set here 0
        foreach x [list $x0 $x1] y [list $y0 $y1] {
            set dx [expr {max($xlo - $x, 0, $x - $xhi)}]
            set dy [expr {max($ylo - $y, 0, $y - $yhi)}]
            set here [expr {$here + hypot($dx, $dy)}]
        }
        if {$here < $score} { set score $here; set best $via }
    }
    if {$score > $reach} { return "" }
    global farthest
    set farthest [expr {max($farthest, $score)}]
    return $best
}
set farthest 0

proc excused {net layer xlo ylo xhi yhi} {
    global listed units
    set at 0
    foreach entry $listed {
        lassign $entry on_net on_layer left low right high
        if {$on_net eq $net && $on_layer eq $layer && $left * $units <= $xlo && $xhi <= $right * $units \
                && $low * $units <= $ylo && $yhi <= $high * $units} {
            lset listed $at 6 [expr {[lindex $entry 6] + 1}]
            return 1
        }
        incr at
    }
    return 0
}

# Judge every row of every net
set elements {}
set over {}
set pins 0
set judged 0
foreach net [dict get $options -nets] {
    if {![dict exists $layout nets $net]} { fail "$def has no special net $net" }
    if {[catch {index_net $net} message]} { fail "$def: $message" }
    set path [file join $run ir $net.current.csv]
    if {[catch {open $path r} stream]} { fail "cannot read $path" }
    gets $stream header
    if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
        fail "$path: unexpected header '$header'"
    }
    set number 1
    set current_by_via {}
    while {[gets $stream line] >= 0} {
        incr number
        set fields [split $line ,]
        if {[llength $fields] != 7} { fail "$path line $number: [llength $fields] fields" }
        lassign $fields layer0 x0 y0 layer1 x1 y1 amperes
        foreach value [list $x0 $y0 $x1 $y1 $amperes] {
            if {![string is double -strict $value]} { fail "$path line $number: '$value' is no number" }
        }
        foreach layer [list $layer0 $layer1] {
            if {![dict exists $types $layer]} { fail "$path line $number: unknown layer $layer" }
            if {![dict exists $limits $layer]} { fail "$path line $number: the LEF gives $layer no DCCURRENTDENSITY AVERAGE" }
        }
        foreach name {x0 y0 x1 y1} { set $name [expr {round([set $name] * $units)}] }
        set milliamperes [expr {abs($amperes) * 1e3}]

        if {$layer0 eq $layer1} {
            # A segment that leaves the special wires runs in a cell's own pin
            if {![on_wire $layer0 $x0 $y0] || ![on_wire $layer0 $x1 $y1]} { incr pins; continue }
            set wide [width $layer0 $x0 $y0 $x1 $y1]
            if {$wide <= 0} { incr pins; continue }
            set limit [expr {[dict get $limits $layer0] * $wide / double($units)}]
            lappend elements [list $net/$layer0/$number $layer0 $net [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                                  [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] $milliamperes $limit]
            incr judged
            continue
        }

        # Add up the rows of one via array, since the solver splits large ones
        if {![dict exists $between "$layer0 $layer1"]} {
            fail "$path line $number: a row from $layer0 to $layer1, which no cut layer joins"
        }
        set cut [dict get $between "$layer0 $layer1"]
        if {![dict exists $limits $cut]} { fail "$path line $number: the LEF gives $cut no DCCURRENTDENSITY AVERAGE" }
        set via [via_at $cut $x0 $y0 $x1 $y1]
        if {$via eq ""} { fail "$path line $number: no via of $net on $cut lies near both ends" }
        dict set current_by_via $via [expr {[expr {[dict exists $current_by_via $via] ? [dict get $current_by_via $via] : 0}] + $milliamperes}]
        incr judged
    }
    close $stream
    dict for {via milliamperes} $current_by_via {
        lassign $via xlo ylo xhi yhi x y name count
        set cut [dict get [dict get $layout vias $name] cut]
        lappend elements [list $net/$cut/$name@$x,$y $cut $net $x $y $x $y $milliamperes [expr {[dict get $limits $cut] * $count}]]
    }
    puts "em_check: $net: read [expr {$number - 1}] rows, [dict size $current_by_via] vias"
}
if {!$judged} { fail "no row was judged" }

# Compare with the limits
set worst {"" 0}
foreach element $elements {
    lassign $element name layer net xlo ylo xhi yhi milliamperes limit
    set ratio [expr {$limit > 0 ? $milliamperes / $limit : Inf}]
    if {$ratio > [lindex $worst 1]} { set worst [list $name $ratio] }
    if {$ratio > 1 && ![excused $net $layer $xlo $ylo $xhi $yhi]} {
        lappend over [list $name $milliamperes $limit $ratio]
    }
}
if {[dict get $options -report] ne ""} {
    set stream [open [dict get $options -report] w]
    puts $stream "element\tlayer\tcurrent_ma\tlimit_ma\tratio"
    foreach element $elements {
        lassign $element name layer - - - - - milliamperes limit
        puts $stream [format "%s\t%s\t%.6g\t%.6g\t%.4f" $name $layer $milliamperes $limit [expr {$milliamperes / $limit}]]
    }
    close $stream
}
puts [format "em_check: %d elements judged, %d rows inside cell pins left out, via rows matched within %.2f um" \
          [llength $elements] $pins [expr {$farthest / double($units)}]]
foreach entry $listed {
    if {![lindex $entry 6]} { puts "em_check: note: listed element on line [lindex $entry 7] excuses nothing" }
}
foreach entry [lrange [lsort -real -decreasing -index 3 $over] 0 9] {
    puts [format "em_check: over: %s %.4g mA against %.4g mA (%.2f)" {*}$entry]
}
set text [format "worst %s at %.3f of its limit" {*}$worst]
if {[llength $over]} { fail "[llength $over] elements over their limit, $text" }
puts "em_check: PASS: no element over its limit but those listed, $text"
