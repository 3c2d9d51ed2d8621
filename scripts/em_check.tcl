#!/usr/bin/env tclsh
# Current density of the supply grid
# Usage: tclsh scripts/em_check.tcl -lef LEF ?-lef LEF ...? ?-def DEF? ?-nets {VDD VSS}? ?-unfixable TSV? ?-report TSV? RUN
# Give the technology LEF and the LEF of every cell and macro that the DEF places.
# RUN is the output folder of a signoff ir run. The DEF defaults to RUN/layout/final.def, the layout that signoff judged.
# The unfixable list has the header: net layer xlo_um ylo_um xhi_um yhi_um reason

source [file join [file dirname [info script]] .. tcl special_def.tcl]

proc fail {message} {
    puts "em_check: FAIL: $message"
    exit 1
}

set started [clock milliseconds]

# Take the options
set options [dict create -def "" -nets {VDD VSS} -unfixable "" -report ""]
set lefs {}
set runs {}
for {set at 0} {$at < $argc} {incr at} {
    set word [lindex $argv $at]
    if {$word eq "-lef" || [dict exists $options $word]} {
        if {$at + 1 >= $argc} { fail "$word needs a value" }
        set value [lindex $argv [incr at]]
        if {$word eq "-lef"} { lappend lefs $value } else { dict set options $word $value }
    } elseif {[string index $word 0] eq "-"} {
        fail "unknown option $word"
    } else {
        lappend runs $word
    }
}
if {[llength $runs] != 1 || ![llength $lefs]} { fail "give -lef and one run folder" }
set run [lindex $runs 0]
set def [expr {[dict get $options -def] eq "" ? [file join $run layout final.def] : [dict get $options -def]}]

# LEF reading. Each proc takes the word list and the index of a statement,
# and returns the index after what it read.
proc statement_end {words at} {
    set end [lsearch -exact -start $at $words ";"]
    return [expr {$end < 0 ? [llength $words] : $end + 1}]
}

proc skip_block {words at name} {
    set count [llength $words]
    while {$at < $count} {
        if {[lindex $words $at] eq "END" && [lindex $words $at+1] eq $name} { return [expr {$at + 2}] }
        incr at
    }
    return $at
}

proc read_layer {path words at name} {
    global layers order
    set count [llength $words]
    while {$at < $count} {
        if {[lindex $words $at] eq "END"} { return [expr {$at + 2}] }
        set end [statement_end $words $at]
        set fields [lrange $words $at $end-2]
        switch -- [lindex $fields 0] {
            TYPE {
                if {[lindex $fields 1] in {ROUTING CUT}} {
                    if {![dict exists $layers $name]} { lappend order $name }
                    dict set layers $name type [lindex $fields 1]
                }
            }
            PITCH {
                if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
                    fail "$path: layer $name gives its PITCH in a form this check does not read"
                }
                dict set layers $name pitch [lindex $fields 1]
            }
            DCCURRENTDENSITY {
                if {[lindex $fields 1] ne "AVERAGE" || [llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
                    fail "$path: layer $name gives its DCCURRENTDENSITY in a form this check does not read"
                }
                dict set layers $name limit [lindex $fields 2]
            }
        }
        set at $end
    }
    return $at
}

proc read_port {words at master pin} {
    global masters
    set layer ""
    set count [llength $words]
    while {$at < $count} {
        set word [lindex $words $at]
        if {$word eq "END"} { return [expr {$at + 1}] }
        set end [statement_end $words $at]
        set fields [lrange $words $at $end-2]
        switch -- $word {
            LAYER { set layer [lindex $fields 1] }
            RECT {
                if {[lindex $fields 1] eq "MASK"} { set fields [lreplace $fields 1 2] }
                set corners [lrange $fields 1 end]
                set numbers [lmap value $corners { string is double -strict $value }]
                if {$numbers ne {1 1 1 1}} {
                    dict lappend masters $master odd $pin
                } else {
                    lassign $corners x1 y1 x2 y2
                    dict set masters $master pins $pin [concat [dict get $masters $master pins $pin] \
                        [list [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]]]
                }
            }
            POLYGON - VIA - PATH { dict lappend masters $master odd $pin }
        }
        set at $end
    }
    return $at
}

proc read_macro {path words at name} {
    global masters
    dict set masters $name [dict create size {} origin {0 0} pins {} odd {}]
    set count [llength $words]
    while {$at < $count} {
        set word [lindex $words $at]
        switch -- $word {
            END { return [expr {$at + 2}] }
            PIN {
                set pin [lindex $words $at+1]
                dict set masters $name pins $pin {}
                incr at 2
                while {$at < $count && !([lindex $words $at] eq "END" && [lindex $words $at+1] eq $pin)} {
                    if {[lindex $words $at] eq "PORT"} {
                        set at [read_port $words [expr {$at + 1}] $name $pin]
                    } else {
                        set at [statement_end $words $at]
                    }
                }
                incr at 2
                continue
            }
            OBS {
                incr at
                while {$at < $count && [lindex $words $at] ne "END"} { set at [statement_end $words $at] }
                incr at
                continue
            }
        }
        set end [statement_end $words $at]
        set fields [lrange $words $at $end-2]
        switch -- $word {
            SIZE {
                if {[llength $fields] != 4 || [lindex $fields 2] ne "BY"} { fail "$path: macro $name: cannot read its SIZE" }
                dict set masters $name size [list [lindex $fields 1] [lindex $fields 3]]
            }
            ORIGIN { dict set masters $name origin [lrange $fields 1 2] }
        }
        set at $end
    }
    return $at
}

proc read_lef {path} {
    if {[catch {open $path r} stream]} { fail "cannot read $path" }
    set text [read $stream]
    close $stream

    # Drop comments and strings, so that the words split cleanly
    regsub -all -line {#.*$} $text "" text
    regsub -all {"[^"]*"} $text {""} text
    set words [regexp -all -inline {[^\s;]+|;} $text]

    set count [llength $words]
    set at 0
    while {$at < $count} {
        set word [lindex $words $at]
        set name [lindex $words $at+1]
        switch -- $word {
            LAYER { set at [read_layer $path $words [expr {$at + 2}] $name] }
            MACRO { set at [read_macro $path $words [expr {$at + 2}] $name] }
            VIA - VIARULE - SITE - NONDEFAULTRULE - ARRAY { set at [skip_block $words [expr {$at + 2}] $name] }
            UNITS - PROPERTYDEFINITIONS - SPACING { set at [skip_block $words [expr {$at + 1}] $word] }
            END { if {$name eq "LIBRARY"} break; incr at 2 }
            default { set at [statement_end $words $at] }
        }
    }
}

set layers {}
set order {}
set masters {}
foreach lef $lefs { read_lef $lef }
set limits {}
dict for {layer values} $layers {
    if {[dict exists $values limit]} { dict set limits $layer [dict get $values limit] }
}
set cuts [lmap layer $order { expr {[dict get $layers $layer type] eq "CUT" ? $layer : [continue]} }]
puts "em_check: read limits of [dict size $limits] layers and [dict size $masters] masters"

# Tie each cut layer to the routing layers on either side
set between {}
foreach below [lrange $order 0 end-2] cut [lrange $order 1 end-1] above [lrange $order 2 end] {
    if {[dict get $layers $cut type] eq "CUT" && [dict get $layers $below type] eq "ROUTING" \
            && [dict get $layers $above type] eq "ROUTING"} {
        dict set between "$below $above" $cut
        dict set between "$above $below" $cut
    }
}

if {[catch {specialdef::read $def $cuts} layout]} { fail $layout }
set units [dict get $layout units]
set stream [open $def r]
set text [read $stream]
close $stream
puts "em_check: read $def"

# Take the solver's node snapping on each routing layer. The solver merges
# the nodes of one shape that lie within half its node pitch in x and in y,
# and the pitch is ten track pitches, at most 10 um.
set node_pitch {}
set snap {}
dict for {layer values} $layers {
    if {![dict exists $values type] || [dict get $values type] ne "ROUTING"} continue
    set pitch [expr {[dict exists $values pitch] ? round([dict get $values pitch] * $units) : 0}]
    dict set node_pitch $layer [expr {min(10 * $units, 10 * max(1, $pitch))}]
    dict set snap $layer [expr {[dict get $node_pitch $layer] / 2}]
}

# Read the placed instances, the block pins and each supply net's connections
set instances {}
if {[specialdef::section $text COMPONENTS count body]} {
    foreach words [specialdef::statements $body] {
        lassign $words dash name master
        if {$dash ne "-"} { fail "$def: COMPONENTS: cannot read '[join [lrange $words 0 5]]'" }
        set at [lsearch -regexp $words {^(PLACED|FIXED|COVER)$}]
        if {$at < 0} continue
        lassign [lrange $words $at+1 $at+5] open x y close orient
        if {$open ne "(" || $close ne ")" || ![string is integer -strict $x] || ![string is integer -strict $y]} {
            fail "$def: component $name: cannot read its placement"
        }
        lappend instances [list $name $master $x $y $orient]
    }
}

set connections {}
if {![specialdef::section $text SPECIALNETS count body]} { fail "$def has no SPECIALNETS section" }
foreach words [specialdef::statements [specialdef::uncomment $body]] {
    set net [lindex $words 1]
    set at 2
    while {[lindex $words $at] eq "("} {
        set close [lsearch -exact -start $at $words ")"]
        if {$close < 0} { fail "$def: special net $net: unclosed connection" }
        dict lappend connections $net [lrange $words $at+1 $at+2]
        set at [expr {$close + 1}]
    }
}

set block_pins {}
if {[specialdef::section $text PINS count body]} {
    foreach words [specialdef::statements [specialdef::uncomment $body]] {
        set name [lindex $words 1]
        set net [lindex $words [lsearch -exact $words NET]+1]
        set ports {}
        set shapes {}
        set count [llength $words]
        for {set at 2} {$at < $count} {incr at} {
            switch -- [lindex $words $at] {
                PORT {
                    if {[llength $shapes]} { lappend ports $shapes }
                    set shapes {}
                }
                LAYER {
                    set layer [lindex $words $at+1]
                    set open [lsearch -exact -start $at $words "("]
                    lassign [lrange $words $open $open+7] - x1 y1 - - x2 y2 -
                    lappend shapes [list $layer $x1 $y1 $x2 $y2]
                    set at [expr {$open + 7}]
                }
                POLYGON - VIA { if {$net in [dict get $options -nets]} { fail "$def: pin $name: '+ [lindex $words $at]' is not supported" } }
                PLACED - FIXED - COVER {
                    lassign [lrange $words $at+2 $at+3] x y
                    set orient [lindex $words $at+5]
                    lappend shapes [list at $x $y $orient]
                    lappend ports $shapes
                    set shapes {}
                }
            }
        }
        dict lappend block_pins $net {*}$ports
    }
}
unset text
puts "em_check: read [llength $instances] placed instances"

# Place a rectangle of a master, given in database units relative to its
# lower left corner, by the orientation of the instance. A block pin's shapes
# are placed with a size of zero, which turns them about the pin's point.
proc place_rect {orient width height x y xlo ylo xhi yhi} {
    switch -- $orient {
        N  { return [list [expr {$x + $xlo}] [expr {$y + $ylo}] [expr {$x + $xhi}] [expr {$y + $yhi}]] }
        S  { return [list [expr {$x + $width - $xhi}] [expr {$y + $height - $yhi}] [expr {$x + $width - $xlo}] [expr {$y + $height - $ylo}]] }
        FN { return [list [expr {$x + $width - $xhi}] [expr {$y + $ylo}] [expr {$x + $width - $xlo}] [expr {$y + $yhi}]] }
        FS { return [list [expr {$x + $xlo}] [expr {$y + $height - $yhi}] [expr {$x + $xhi}] [expr {$y + $height - $ylo}]] }
        E  { return [list [expr {$x + $ylo}] [expr {$y + $width - $xhi}] [expr {$x + $yhi}] [expr {$y + $width - $xlo}]] }
        W  { return [list [expr {$x + $height - $yhi}] [expr {$y + $xlo}] [expr {$x + $height - $ylo}] [expr {$y + $xhi}]] }
        FE { return [list [expr {$x + $height - $yhi}] [expr {$y + $width - $xhi}] [expr {$x + $height - $ylo}] [expr {$y + $width - $xlo}]] }
        FW { return [list [expr {$x + $ylo}] [expr {$y + $xlo}] [expr {$x + $yhi}] [expr {$y + $xhi}]] }
    }
    error "orientation '$orient' is not known"
}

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

# Index each net's shapes per layer in bins, so that a row looks at a few:
# supply metal (special wires, via metal and block pins), pin metal of the
# instances on the net, and via arrays by their cut layer
set bin [expr {10 * $units}]
proc bins {xlo ylo xhi yhi} {
    global bin
    set found {}
    for {set x [expr {$xlo / $bin}]} {$x <= $xhi / $bin} {incr x} {
        for {set y [expr {$ylo / $bin}]} {$y <= $yhi / $bin} {incr y} { lappend found $x,$y }
    }
    return $found
}

proc add_metal {kind layer rect} {
    global supply pins
    lassign $rect xlo ylo xhi yhi
    foreach key [bins $xlo $ylo $xhi $yhi] { lappend ${kind}($layer,$key) $rect }
}

proc index_net {net} {
    global layout supply pins vias snap node_pitch units instances masters connections block_pins
    array unset supply
    array unset pins
    array unset vias
    set count 0

    foreach shape [dict get $layout nets $net] {
        if {[lindex $shape 0] eq "wire"} {
            add_metal supply [lindex $shape 1] [lrange $shape 2 5]
            continue
        }
        lassign $shape - name x y
        if {![dict exists $layout vias $name]} { error "via $name of $net has no definition" }
        set via [dict get $layout vias $name]
        set cut [dict get $via cut]
        set metals {}
        set centres {}
        set outline {Inf Inf -Inf -Inf}
        foreach box [dict get $via boxes] {
            lassign $box layer xlo ylo xhi yhi
            set shifted [list [expr {$x + $xlo}] [expr {$y + $ylo}] [expr {$x + $xhi}] [expr {$y + $yhi}]]
            lassign $outline left low right high
            set outline [list [expr {min($left, $x + $xlo)}] [expr {min($low, $y + $ylo)}] [expr {max($right, $x + $xhi)}] [expr {max($high, $y + $yhi)}]]
            if {$layer ne $cut} {
                add_metal supply $layer $shifted
                lappend metals $layer
                continue
            }
            lassign $shifted xlo ylo xhi yhi
            lappend centres [list [expr {($xlo + $xhi) / 2}] [expr {($ylo + $yhi) / 2}]]
        }
        set metals [lsort -unique $metals]

        # The solver puts a via's nodes at its origin, or at its cut centres
        # when the via is as wide as the node pitch of either layer
        lassign $outline left low right high
        set pitch [expr {min([dict get $node_pitch [lindex $metals 0]], [dict get $node_pitch [lindex $metals 1]])}]
        if {max($right - $left, $high - $low) < $pitch} { set centres [list [list $x $y]] }
        set left Inf; set low Inf; set right -Inf; set high -Inf
        foreach centre $centres {
            lassign $centre middle_x middle_y
            set left [expr {min($left, $middle_x)}]; set low [expr {min($low, $middle_y)}]
            set right [expr {max($right, $middle_x)}]; set high [expr {max($high, $middle_y)}]
        }
        set reach [expr {max([dict get $snap [lindex $metals 0]], [dict get $snap [lindex $metals 1]])}]
        set record [list [incr count] $name $x $y [dict get $via cuts] $left $low $right $high $metals]
        foreach key [bins [expr {$left - $reach}] [expr {$low - $reach}] [expr {$right + $reach}] [expr {$high + $reach}]] {
            lappend vias($cut,$key) $record
        }
    }

    # Block pins, which signoff turns into wires of the net
    foreach port [expr {[dict exists $block_pins $net] ? [dict get $block_pins $net] : {}}] {
        set place [lindex $port end]
        if {[lindex $place 0] ne "at"} { error "a block pin of $net has no placement" }
        lassign $place - x y orient
        foreach shape [lrange $port 0 end-1] {
            lassign $shape layer x1 y1 x2 y2
            lassign [place_rect $orient 0 0 $x $y [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]] xlo ylo xhi yhi
            add_metal supply $layer [list [expr {min($xlo, $xhi)}] [expr {min($ylo, $yhi)}] [expr {max($xlo, $xhi)}] [expr {max($ylo, $yhi)}]]
        }
    }

    # Pins of the instances on the net, every instance for '*'
    set every {}
    set named {}
    foreach connection [expr {[dict exists $connections $net] ? [dict get $connections $net] : {}}] {
        lassign $connection instance pin
        if {$instance eq "*"} { lappend every $pin } elseif {$instance ne "PIN"} { dict lappend named $instance $pin }
    }
    set missing {}
    set placed 0
    foreach instance $instances {
        lassign $instance name master x y orient
        set wanted $every
        if {[dict exists $named $name]} { lappend wanted {*}[dict get $named $name] }
        if {![llength $wanted]} continue
        if {![dict exists $masters $master]} { dict incr missing $master; continue }
        set values [dict get $masters $master]
        if {![llength [dict get $values size]]} { error "master $master has no SIZE" }
        lassign [dict get $values size] width height
        lassign [dict get $values origin] origin_x origin_y
        set width [expr {round($width * $units)}]
        set height [expr {round($height * $units)}]
        foreach pin $wanted {
            if {![dict exists $values pins $pin]} continue
            if {$pin in [dict get $values odd]} { error "pin $pin of $master has shapes other than rectangles" }
            foreach shape [dict get $values pins $pin] {
                lassign $shape layer xlo ylo xhi yhi
                set corners [lmap value [list [expr {$xlo + $origin_x}] [expr {$ylo + $origin_y}] [expr {$xhi + $origin_x}] [expr {$yhi + $origin_y}]] {
                    expr {round($value * $units)}
                }]
                if {[catch {place_rect $orient $width $height $x $y {*}$corners} rect]} { error "instance $name: $rect" }
                add_metal pins $layer [list {*}$rect $name $master]
            }
            incr placed
        }
    }
    if {[dict size $missing]} {
        set names [lrange [dict keys $missing] 0 4]
        error "the LEFs give no master [join $names {, }] ([tcl::mathop::+ {*}[dict values $missing]] instances on $net), so rows on their pins cannot be placed"
    }
    return [list $count $placed]
}

# Gather the metal of a layer under a box
proc metal_under {kind layer xlo ylo xhi yhi} {
    upvar #0 $kind index
    set keys [bins $xlo $ylo $xhi $yhi]
    if {[llength $keys] == 1} {
        return [expr {[info exists index($layer,$keys)] ? $index($layer,$keys) : {}}]
    }
    set found {}
    foreach key $keys {
        if {[info exists index($layer,$key)]} { lappend found {*}$index($layer,$key) }
    }
    return [lsort -unique $found]
}

proc holds {rect x y} {
    lassign $rect xlo ylo xhi yhi
    return [expr {$xlo <= $x && $x <= $xhi && $ylo <= $y && $y <= $yhi}]
}

# The width of merged metal across a row's box, least along its length, or
# 0 where the metal does not hold the whole box. The box is taken whole
# because a row joins two nodes of one rectangle of the solver's shapes.
proc least_width {rects xlo ylo xhi yhi} {
    set horizontal [expr {$xhi - $xlo >= $yhi - $ylo}]
    if {$horizontal} {
        set from $xlo; set to $xhi; set low $ylo; set high $yhi
    } else {
        set from $ylo; set to $yhi; set low $xlo; set high $xhi
    }
    set spans {}
    set points [list $from $to]
    foreach rect $rects {
        lassign $rect left bottom right top
        if {$horizontal} { set span [list $left $right $bottom $top] } else { set span [list $bottom $top $left $right] }
        lassign $span start end
        if {$end < $from || $start > $to} continue
        lappend spans $span
        if {$start > $from && $start < $to} { lappend points $start }
        if {$end > $from && $end < $to} { lappend points $end }
    }
    set points [lsort -integer -unique $points]
    if {[llength $points] == 1} {
        set samples $points
    } else {
        set samples [lmap start [lrange $points 0 end-1] end [lrange $points 1 end] { expr {($start + $end) / 2.0} }]
    }
    set least Inf
    foreach sample $samples {
        set pieces {}
        foreach span $spans {
            lassign $span start end lo hi
            if {$start <= $sample && $sample <= $end} { lappend pieces [list $lo $hi] }
        }

        # Merge the pieces that touch, and find the one that holds the box
        set reach {}
        foreach piece [lsort -integer -index 0 $pieces] {
            lassign $piece lo hi
            if {[llength $reach] && $lo <= [lindex $reach 1]} {
                lset reach 1 [expr {max($hi, [lindex $reach 1])}]
                continue
            }
            if {[llength $reach] && [lindex $reach 0] <= $low && $high <= [lindex $reach 1]} break
            set reach [list $lo $hi]
        }
        if {![llength $reach] || [lindex $reach 0] > $low || [lindex $reach 1] < $high} { return 0 }
        set least [expr {min($least, [lindex $reach 1] - [lindex $reach 0])}]
    }
    return $least
}

# Find the via arrays that can take a via row. On each layer the node must
# lie within the snapping of the via's origin or cut centres, and metal of
# that layer must join it to them, since the solver merges only nodes of one
# rectangle of its shapes.
proc via_candidates {cut layer0 x0 y0 layer1 x1 y1} {
    global vias snap
    set key [expr {$x0 / $::bin}],[expr {$y0 / $::bin}]
    if {![info exists vias($cut,$key)]} { return {} }
    set found {}
    foreach via $vias($cut,$key) {
        lassign $via - - - - - left low right high metals
        if {[lsort [list $layer0 $layer1]] ne $metals} continue
        set inside 1
        foreach layer [list $layer0 $layer1] x [list $x0 $x1] y [list $y0 $y1] {
            set reach [dict get $snap $layer]
            if {$x < $left - $reach || $x > $right + $reach || $y < $low - $reach || $y > $high + $reach} { set inside 0; break }
            set near_x [expr {min(max($x, $left), $right)}]
            set near_y [expr {min(max($y, $low), $high)}]
            set box [list [expr {min($x, $near_x)}] [expr {min($y, $near_y)}] [expr {max($x, $near_x)}] [expr {max($y, $near_y)}]]
            set metal [concat [metal_under supply $layer {*}$box] [metal_under pins $layer {*}$box]]
            if {[least_width $metal {*}$box] <= 0} { set inside 0; break }
        }
        if {$inside} { lappend found $via }
    }
    return $found
}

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
set unaccounted {}
set judged 0
set offsets {}
foreach net [dict get $options -nets] {
    if {![dict exists $layout nets $net]} { fail "$def has no special net $net" }
    if {[catch {index_net $net} counts]} { fail "$def: $counts" }
    lassign $counts vias_placed placed
    set path [file join $run ir $net.current.csv]
    if {[catch {open $path r} stream]} { fail "cannot read $path" }
    gets $stream header
    if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
        fail "$path: unexpected header '$header'"
    }
    set number 1
    set wire_rows 0
    set pin_rows 0
    set via_rows 0
    set tied_rows 0
    set current_by_via {}
    set pin_masters {}
    while {[gets $stream line] >= 0} {
        incr number
        set fields [split $line ,]
        if {[llength $fields] != 7} { fail "$path line $number: [llength $fields] fields" }
        lassign $fields layer0 x0 y0 layer1 x1 y1 amperes
        foreach value [list $x0 $y0 $x1 $y1 $amperes] {
            if {![string is double -strict $value]} { fail "$path line $number: '$value' is no number" }
        }
        foreach layer [list $layer0 $layer1] {
            if {![dict exists $layers $layer type]} { fail "$path line $number: unknown layer $layer" }
            if {![dict exists $limits $layer]} { fail "$path line $number: the LEF gives $layer no DCCURRENTDENSITY AVERAGE" }
        }
        foreach name {x0 y0 x1 y1} { set $name [expr {round([set $name] * $units)}] }
        set milliamperes [expr {abs($amperes) * 1e3}]

        if {$layer0 eq $layer1} {
            if {[dict get $layers $layer0 type] ne "ROUTING"} { fail "$path line $number: a row along cut layer $layer0" }
            set xlo [expr {min($x0, $x1)}]; set ylo [expr {min($y0, $y1)}]
            set xhi [expr {max($x0, $x1)}]; set yhi [expr {max($y0, $y1)}]

            # Judge a row that supply metal holds over its whole length
            set metal [metal_under supply $layer0 $xlo $ylo $xhi $yhi]
            set wide [least_width $metal $xlo $ylo $xhi $yhi]
            if {$wide > 0} {
                set limit [expr {[dict get $limits $layer0] * $wide / double($units)}]
                lappend elements [list $net/$layer0/$number $layer0 $net $xlo $ylo $xhi $yhi $milliamperes $limit]
                incr wire_rows
                continue
            }

            # Leave out a row that pin metal completes, and name its master
            set pin_metal [metal_under pins $layer0 $xlo $ylo $xhi $yhi]
            if {[llength $pin_metal] && [least_width [concat $metal $pin_metal] $xlo $ylo $xhi $yhi] > 0} {
                set owner ""
                foreach point [list [list $x0 $y0] [list $x1 $y1] [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]] {
                    if {[llength [lmap rect $metal { expr {[holds $rect {*}$point] ? 1 : [continue]} }]]} continue
                    foreach rect $pin_metal {
                        if {[holds $rect {*}$point]} { set owner [lindex $rect 5]; break }
                    }
                    if {$owner ne ""} break
                }
                if {$owner eq ""} { set owner [lindex [lindex [lsort -index 4 $pin_metal] 0] 5] }
                dict incr pin_masters $owner
                incr pin_rows
                continue
            }

            set ends 0
            foreach x [list $x0 $x1] y [list $y0 $y1] {
                foreach rect [concat $metal $pin_metal] {
                    if {[holds $rect $x $y]} { incr ends; break }
                }
            }
            lappend unaccounted [list $path $number [expr {$ends == 2 ? "its ends lie on metal of $net, but the metal between them has zero width" \
                                                                   : "it lies on no supply shape or pin of $net"}]]
            continue
        }

        # Give a via row to the via array whose cuts hold its nodes, or to
        # the one with fewer cuts when two can take it. A row that vias with
        # equally few cuts can take is charged to each of them, since the
        # solver's split between them is not known and no split is worse.
        if {![dict exists $between "$layer0 $layer1"]} {
            fail "$path line $number: a row from $layer0 to $layer1, which no cut layer joins"
        }
        set cut [dict get $between "$layer0 $layer1"]
        if {![dict exists $limits $cut]} { fail "$path line $number: the LEF gives $cut no DCCURRENTDENSITY AVERAGE" }
        set candidates [lsort -integer -index 4 [via_candidates $cut $layer0 $x0 $y0 $layer1 $x1 $y1]]
        if {![llength $candidates]} {
            lappend unaccounted [list $path $number "no via of $net on $cut holds its nodes within the solver's snapping"]
            continue
        }
        set fewest [lindex $candidates 0 4]
        set takers [lmap candidate $candidates { expr {[lindex $candidate 4] == $fewest ? $candidate : [continue]} }]
        if {[llength $takers] > 1} { incr tied_rows }
        foreach taker $takers {
            dict set current_by_via $taker [expr {[expr {[dict exists $current_by_via $taker] ? [dict get $current_by_via $taker] : 0}] + $milliamperes}]
        }
        foreach via $takers {
            lassign $via - - x y - left low right high
            foreach layer [list $layer0 $layer1] node_x [list $x0 $x1] node_y [list $y0 $y1] {
                set offset [expr {max($left - $node_x, $node_x - $right, $low - $node_y, $node_y - $high, 0)}]
                if {![dict exists $offsets $layer] || $offset > [dict get $offsets $layer]} { dict set offsets $layer $offset }
            }
        }
        incr via_rows
    }
    close $stream
    dict for {via milliamperes} $current_by_via {
        lassign $via - name x y count
        set cut [dict get [dict get $layout vias $name] cut]
        lappend elements [list $net/$cut/$name@$x,$y $cut $net $x $y $x $y $milliamperes [expr {[dict get $limits $cut] * $count}]]
    }
    incr judged [expr {$wire_rows + $via_rows}]
    set rows [expr {$number - 1}]
    puts "em_check: $net: $rows rows, $wire_rows on supply metal, $via_rows through [dict size $current_by_via] of $vias_placed vias ($tied_rows charged to each of two or more vias),\
          $pin_rows in the pins of instances ($placed pins on the net), [expr {$rows - $wire_rows - $via_rows - $pin_rows}] unaccounted"
    foreach {master rows} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $pin_masters]] {
        puts "em_check: $net: $rows rows in pins of $master"
    }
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
set largest [lmap layer [lsort [dict keys $offsets]] {
    format "%s %.3f of %.3f" $layer [expr {[dict get $offsets $layer] / double($units)}] [expr {[dict get $snap $layer] / double($units)}]
}]
puts "em_check: [llength $elements] elements judged, via nodes off their cuts by at most (um, of the snapping): [join $largest {, }]"
foreach entry $listed {
    if {![lindex $entry 6]} { puts "em_check: note: listed element on line [lindex $entry 7] excuses nothing" }
}
foreach entry [lrange [lsort -real -decreasing -index 3 $over] 0 9] {
    puts [format "em_check: over: %s %.4g mA against %.4g mA (%.2f)" {*}$entry]
}
set text [format "worst %s at %.3f of its limit" {*}$worst]
puts "em_check: $text"
puts [format "em_check: took %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

# Fail on any row that was neither judged nor shown to lie in a pin
foreach entry [lrange $unaccounted 0 9] {
    puts [format "em_check: unaccounted: %s line %d: %s" {*}$entry]
}
if {[llength $unaccounted]} { fail "[llength $unaccounted] rows lie neither on the grid nor in a pin" }

if {[llength $over]} { fail "[llength $over] elements over their limit, $text" }
puts "em_check: PASS: no element over its limit but those listed, $text"
