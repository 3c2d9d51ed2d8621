# Extractor reach calibration
#
# Usage: pdnaug tools/reach_calibration.tcl -odb block.odb -def block.def -lef tech.lef ?-lef cells.lef ...?
#            -coupling table.tsv -out DIR ?-table FILE? ?-batches 12? ?-threads 4? ?-window 15? ?-spacing 40?
#            ?-single probes.txt? ?-reach reach.tsv? ?-threshold FF?
#            ?-nets nets.tsv -paths paths.tsv -power {MODE CORNER FILE} ...?
# Places probe shapes of every kind the tool adds beside long signal wires of Metal1 to Metal5, extracts the
# block with and without them as verify does, and writes one row per probe and net to compare the extracted
# change of capacitance with what the engine charges that net. With -single it extracts each probe of the
# file alone instead. With -reach the engine charges from the table's reach and rules, and each row also
# says whether the net lies within the reach that the table gives for the layer pair. With -nets, -paths and
# -power it probes the nets that a plan keeps clear instead: wires that the engine admits in their reach at zero
# charge, and pairs in which one probe shadows the other, with changes counted above -threshold (0 by default).

source [file join [file dirname [file normalize [info script]]] .. tcl session.tcl]

proc say {text} {
    puts "reach_calibration: $text"
    flush stdout
}

# Take the options
set single {-odb -def -coupling -out -table -batches -threads -window -spacing -single -reach -nets -paths -threshold}
array set option {-lef {} -power {} -table "" -batches 12 -threads 4 -window 15 -spacing 40 -single "" -reach ""
                  -nets "" -paths "" -threshold ""}
if {[llength $argv] % 2} { error "option [lindex $argv end] has no value" }
foreach {name value} $argv {
    if {$name in {-lef -power}} {
        lappend option($name) $value
    } elseif {$name in $single} {
        set option($name) $value
    } else {
        error "unknown option '$name'"
    }
}
foreach name {-odb -def -coupling -out} {
    if {![info exists option($name)]} { error "$name is required" }
}
if {![llength $option(-lef)]} { error "give the technology LEF with -lef" }
foreach name {-batches -threads} {
    if {![string is integer -strict $option($name)] || $option($name) < 1} { error "$name must be a whole number above 0" }
}
foreach name {-window -spacing} {
    if {![string is double -strict $option($name)] || $option($name) <= 0} { error "$name must be a length in um" }
}
set zero [expr {$option(-nets) ne ""}]
if {$zero && ($option(-paths) eq "" || ![llength $option(-power)] || $option(-reach) eq "" || $option(-single) ne "")} {
    error "-nets needs -paths, -power and -reach, and cannot go with -single"
}
if {!$zero && ($option(-paths) ne "" || [llength $option(-power)])} { error "-paths and -power go with -nets" }
foreach entry $option(-power) {
    if {[llength $entry] != 3} { error "-power takes {MODE CORNER FILE}, not '$entry'" }
}
if {$option(-threshold) eq ""} { set option(-threshold) [expr {$zero ? 0.0 : 0.0005}] }
if {![string is double -strict $option(-threshold)] || $option(-threshold) < 0} { error "-threshold must be a capacitance in fF" }

# The SPEF prints six digits, so a change under 1e-9 fF is a difference of summing order only
set threshold [expr {max($option(-threshold), 1e-9)}]
set out [file normalize $option(-out)]
file mkdir $out
set table_path [expr {$option(-table) ne "" ? [file normalize $option(-table)] :
                      [file join $out [expr {$zero ? "reach_calibration_zero.tsv" : "reach_calibration.tsv"}]]}]
set ::env(PDNAUG_THREADS) $option(-threads)

# Read the routing layers of the technology LEF: order, direction, pitch
proc read_layers {path} {
    set stream [open $path r]
    set layers {}
    set name ""
    set routing 0
    while {[gets $stream line] >= 0} {
        set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
        switch -- [lindex $words 0] {
            LAYER { set name [lindex $words 1]; set routing 0 }
            TYPE { set routing [expr {[lindex $words 1] eq "ROUTING"}] ; if {$routing} { dict set layers $name {} } }
            DIRECTION { if {$routing} { dict set layers $name direction [lindex $words 1] } }
            PITCH { if {$routing} { dict set layers $name pitch [expr {round([lindex $words 1] * 1000)}] } }
            END { if {[lindex $words 1] eq $name} { set name ""; set routing 0 } }
        }
    }
    close $stream
    set ordinal 0
    dict for {name values} $layers {
        if {![dict exists $values direction] || ![dict exists $values pitch]} { error "$path: layer $name lacks a direction or pitch" }
        dict set layers $name ordinal [incr ordinal]
    }
    if {![dict size $layers]} { error "$path: no routing layer" }
    return $layers
}

# Reach per pair of added and signal layer, from a reach table
proc reach_rows {path} {
    set stream [open $path r]
    set lines [split [read $stream] \n]
    close $stream
    set reach [dict create]
    set header ""
    set number 0
    foreach line $lines {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {$header eq ""} {
            set header $fields
            if {$header ne {kind layer other spacing_um value}} { error "$path:$number: header is not kind layer other spacing_um value" }
            continue
        }
        if {[llength $fields] != 5} { error "$path:$number: expected five fields" }
        lassign $fields kind layer other spacing value
        if {![string is double -strict $spacing] || ![string is double -strict $value]} { error "$path:$number: a field is not a number" }
        if {$kind eq "reach"} { dict set reach $layer,$other $spacing }
    }
    if {![dict size $reach]} { error "$path: no reach row" }
    return $reach
}

# Load the block into the engine
foreach lef $option(-lef) { read_lef $lef }
read_def $option(-def)
read_coupling $option(-coupling)
set layers [read_layers [lindex $option(-lef) 0]]
set reach [expr {$option(-reach) eq "" ? {} : [reach_rows $option(-reach)]}]
say "read [llength $option(-lef)] LEF files, the block and [file tail $option(-coupling)]"

# With a reach table the engine charges from the extractor's reach, else from the coupling table
if {$option(-reach) ne ""} { say "reach table: [read_reach $option(-reach)]" }

# The plan's kept-clear nets follow from the budgets, and plan_grid needs the power to start. A total a
# few pW below zero, as signoff gives antenna diodes, counts as zero, as plan.tcl counts it.
if {$zero} {
    foreach entry $option(-power) {
        lassign $entry mode corner path
        set stream [open $path r]
        set lines [split [string trimright [read $stream] \n] \n]
        close $stream
        set column [lsearch -exact [split [lindex $lines 0] \t] total_w]
        set mended 0
        set lines [lmap line $lines {
            set fields [split $line \t]
            set value [lindex $fields $column]
            if {$column >= 0 && [string is double -strict $value] && $value < 0 && abs($value) < 1e-9} {
                lset fields $column 0.0
                incr mended
            }
            join $fields \t
        }]
        if {$mended} {
            set path [file join $out power_${mode}_$corner.tsv]
            set stream [open $path w]
            puts $stream [join $lines \n]
            close $stream
            say "counted $mended negative totals of mode $mode at $corner as zero"
        }
        say "power of mode $mode at $corner: [read_power -mode $mode -corner $corner $path]"
    }
    say "budgets: [read_budgets -nets $option(-nets) -paths $option(-paths)]"
}

# Probe kinds as the tool draws them: straps of its widths in their layer's direction, a via
# stack from Metal1 to TopMetal1, and the TopVia2 pad pair of a crossing upgrade
set kinds {
    strap_Metal3 {wire Metal3 440}
    strap_Metal4 {wire Metal4 440}
    strap_Metal5 {wire Metal5 400}
    strap_TopMetal1 {wire TopMetal1 2200}
    via_stack {vias {pdnaug_Via1_1x2 pdnaug_Via2_1x2 pdnaug_Via3_1x2 pdnaug_Via4_1x2 pdnaug_TopVia1_1x2}}
    pad_pair {vias {pdnaug_TopVia2_2x2}}
}
set victim_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set distances {0 0.3 1 2 3 3.5 4 4.4 5 6 8 12}
set run 20000
set probe_net VSS

proc um {value} { return [format %.3f [expr {$value / 1000.0}]] }
proc dbu {value} { return [expr {round($value * 1000.0)}] }
proc snap {value} { return [expr {5 * round($value / 5.0)}] }

# Routing boxes of a via placed at a point, in dbu
proc via_routing_boxes {name x y} {
    set boxes {}
    foreach {layer xlo ylo xhi yhi} [via_boxes -via $name -at [list [um $x] [um $y]]] {
        if {[dict exists $::layers $layer]} { lappend boxes [list $layer [dbu $xlo] [dbu $ylo] [dbu $xhi] [dbu $yhi]] }
    }
    return $boxes
}

# Half extent of a via's routing boxes along one axis (0 for x, 1 for y)
proc via_half {names axis} {
    set half 0
    foreach name $names {
        foreach box [via_routing_boxes $name 0 0] {
            set half [expr {max($half, abs([lindex $box [expr {1 + $axis}]]), abs([lindex $box [expr {3 + $axis}]]))}]
        }
    }
    return $half
}

# Probe shapes for a victim wire: a list of {wire LAYER XLO YLO XHI YHI} and {via NAME X Y},
# at gap d (dbu) on side + (higher coordinate), - or 0 (over the wire), at position along the wire
proc probe_items {kind victim side gap along} {
    lassign $victim xlo ylo xhi yhi
    set horizontal [expr {$xhi - $xlo > $yhi - $ylo}]
    # Across the wire: c0..c1; along it: the point along
    if {$horizontal} { set c0 $ylo; set c1 $yhi } else { set c0 $xlo; set c1 $xhi }
    set middle [expr {($c0 + $c1) / 2}]
    set spec [dict get $::kinds $kind]
    if {[lindex $spec 0] eq "wire"} {
        lassign $spec - layer width
        set parallel [expr {([dict get $::layers $layer direction] eq "HORIZONTAL") == $horizontal}]
        if {$parallel} {
            set a0 [expr {$along - $::run / 2}]
            set a1 [expr {$along + $::run / 2}]
            switch -- $side {
                + { set b0 [expr {$c1 + $gap}] }
                - { set b0 [expr {$c0 - $gap - $width}] }
                0 { set b0 [expr {$middle - $width / 2}] }
            }
            set b0 [snap $b0]
            set b1 [expr {$b0 + $width}]
        } else {
            set a0 [snap [expr {$along - $width / 2}]]
            set a1 [expr {$a0 + $width}]
            switch -- $side {
                + { set b0 [expr {$c1 + $gap}]; set b1 [expr {$b0 + $::run}] }
                - { set b1 [expr {$c0 - $gap}]; set b0 [expr {$b1 - $::run}] }
                0 { set b0 [expr {$middle - $::run / 2}]; set b1 [expr {$b0 + $::run}] }
            }
            set b0 [snap $b0]
            set b1 [snap $b1]
        }
        if {$horizontal} {
            return [list [list wire $layer $a0 $b0 $a1 $b1]]
        }
        return [list [list wire $layer $b0 $a0 $b1 $a1]]
    }
    set names [lindex $spec 1]
    set half [via_half $names [expr {$horizontal ? 1 : 0}]]
    switch -- $side {
        + { set centre [expr {$c1 + $gap + $half}] }
        - { set centre [expr {$c0 - $gap - $half}] }
        0 { set centre $middle }
    }
    set centre [snap $centre]
    set point [expr {$horizontal ? [list [snap $along] $centre] : [list $centre [snap $along]]}]
    return [lmap name $names { list via $name {*}$point }]
}

# Routing boxes of a probe, in dbu
proc probe_boxes {items} {
    set boxes {}
    foreach item $items {
        if {[lindex $item 0] eq "wire"} {
            lappend boxes [lrange $item 1 5]
        } else {
            lappend boxes {*}[via_routing_boxes {*}[lrange $item 1 3]]
        }
    }
    return $boxes
}

proc legal {items} {
    foreach item $items {
        if {[lindex $item 0] eq "wire"} {
            lassign $item - layer xlo ylo xhi yhi
            set verdict [check_shape -net $::probe_net -layer $layer -box [list [um $xlo] [um $ylo] [um $xhi] [um $yhi]]]
        } else {
            lassign $item - name x y
            set verdict [check_via -net $::probe_net -via $name -at [list [um $x] [um $y]]]
        }
        if {$verdict ne "legal"} { return 0 }
    }
    return 1
}

proc probe_gaps {boxes window} {
    set gaps {}
    foreach box $boxes {
        lassign $box layer xlo ylo xhi yhi
        lappend gaps [list $layer [nets_near -box [list [um $xlo] [um $ylo] [um $xhi] [um $yhi]] -distance $window]]
    }
    return $gaps
}


# Cells of a coarse grid that a box, grown by the window, touches
set cell 20000
proc cells_of {box grow} {
    lassign $box xlo ylo xhi yhi
    set cells {}
    for {set i [expr {($xlo - $grow) / $::cell}]} {$i <= ($xhi + $grow) / $::cell} {incr i} {
        for {set j [expr {($ylo - $grow) / $::cell}]} {$j <= ($yhi + $grow) / $::cell} {incr j} { lappend cells $i,$j }
    }
    return $cells
}

proc bounds {boxes} {
    set xlo 1e12; set ylo 1e12; set xhi -1e12; set yhi -1e12
    foreach box $boxes {
        lassign $box - a b c d
        set xlo [expr {min($xlo, $a)}]; set ylo [expr {min($ylo, $b)}]
        set xhi [expr {max($xhi, $c)}]; set yhi [expr {max($yhi, $d)}]
    }
    return [list [expr {int($xlo)}] [expr {int($ylo)}] [expr {int($xhi)}] [expr {int($yhi)}]]
}

# Read given probes, one a line as NET LAYER XLO YLO XHI YHI (um), each extracted alone
proc read_single {path} {
    set stream [open $path r]
    set lines [split [read $stream] \n]
    close $stream
    set probes {}
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 6} { error "$path:$number: expected NET LAYER XLO YLO XHI YHI" }
        lassign $line net layer xlo ylo xhi yhi
        if {![dict exists $::layers $layer]} { error "$path:$number: $layer is no routing layer" }
        foreach value [list $xlo $ylo $xhi $yhi] {
            if {![string is double -strict $value]} { error "$path:$number: '$value' is not a number" }
        }
        set box [list [dbu $xlo] [dbu $ylo] [dbu $xhi] [dbu $yhi]]
        if {[lindex $box 2] <= [lindex $box 0] || [lindex $box 3] <= [lindex $box 1]} { error "$path:$number: empty box" }
        set items [list [list wire $layer {*}$box]]
        set boxes [list [list $layer {*}$box]]
        set id [llength $probes]
        lappend probes [dict create id $id batch $id victim_layer - kind strap_$layer side - distance - net $net \
            wire {} items $items boxes $boxes gaps [probe_gaps $boxes $::option(-window)]]
    }
    if {![llength $probes]} { error "$path: no probe" }
    return $probes
}

if {$zero} {
    source [file join [file dirname [file normalize [info script]]] reach_calibration_zero.tcl]
} elseif {$option(-single) eq ""} {
    # List the probes to place: every distance, kind, victim layer and side, interleaved so that
    # any probe that finds no place is as likely in one group as in another
    set specs {}
    foreach distance $distances {
        dict for {kind spec} $kinds {
            foreach victim_layer $victim_layers {
                set same [expr {[lindex $spec 0] eq "vias" || [lindex $spec 1] eq $victim_layer}]
                if {$distance == 0} {
                    if {!$same} { lappend specs [list $victim_layer $kind 0 0] }
                    continue
                }
                foreach side {+ -} { lappend specs [list $victim_layer $kind $side $distance] }
            }
        }
    }
    say "[llength $specs] probes to place in $option(-batches) batches"

    # Long wires of each victim layer, spread over the die by a fixed shuffle
    foreach victim_layer $victim_layers {
        set wires [list_wires -layer $victim_layer -min_length [expr {$run / 1000.0 + 10}]]
        set keyed [lmap wire $wires {
            lassign $wire net xlo ylo xhi yhi
            list [expr {(round($xlo * 1000) * 7919 + round($ylo * 1000) * 104729) % 1000003}] $net \
                [dbu $xlo] [dbu $ylo] [dbu $xhi] [dbu $yhi]
        }]
        set candidates($victim_layer) [lmap item [lsort -integer -index 0 $keyed] { lrange $item 1 end }]
        set cursor($victim_layer) 0
        say "$victim_layer: [llength $candidates($victim_layer)] signal wires of [expr {$run / 1000 + 10}] um or more"
    }

    # Place each probe on the next wire that gives it a legal place, at least the spacing away from the
    # batch's other probes and with no net within the window of another probe of its batch, so that every
    # net that changed belongs to one probe
    set probes {}
    set missing {}
    set grow [expr {round($option(-spacing) * 500)}]
    foreach spec $specs {
        lassign $spec victim_layer kind side distance
        set batch [expr {[llength $probes] % $option(-batches)}]
        set gap [dbu $distance]
        set tried 0
        set placed 0
        set count [llength $candidates($victim_layer)]
        while {!$placed && $tried < 400 && $tried < $count} {
            set wire [lindex $candidates($victim_layer) [expr {($cursor($victim_layer) + $tried) % $count}]]
            incr tried
            lassign $wire net xlo ylo xhi yhi
            set horizontal [expr {$xhi - $xlo > $yhi - $ylo}]
            set a0 [expr {$horizontal ? $xlo : $ylo}]
            set a1 [expr {$horizontal ? $xhi : $yhi}]
            foreach shift {0 -5000 5000 -10000 10000} {
                set along [expr {($a0 + $a1) / 2 + $shift}]
                if {$along - $run / 2 - 5000 < $a0 || $along + $run / 2 + 5000 > $a1} continue
                set items [probe_items $kind [list $xlo $ylo $xhi $yhi] $side $gap $along]
                set boxes [probe_boxes $items]
                set cells [cells_of [bounds $boxes] $grow]
                set crowded 0
                foreach c $cells { if {[info exists taken($batch,$c)]} { set crowded 1; break } }
                if {$crowded || ![legal $items]} continue
                set gaps [probe_gaps $boxes $option(-window)]
                set near [dict create $net 1]
                foreach entry $gaps { foreach {name -} [lindex $entry 1] { dict set near $name 1 } }
                set clash 0
                foreach name [dict keys $near] { if {[info exists claimed($batch,$name)]} { set clash 1; break } }
                if {$clash} continue
                foreach c $cells { set taken($batch,$c) 1 }
                foreach name [dict keys $near] { set claimed($batch,$name) 1 }
                lappend probes [dict create id [llength $probes] batch $batch victim_layer $victim_layer kind $kind \
                    side $side distance $distance net $net wire [list $xlo $ylo $xhi $yhi] items $items boxes $boxes \
                    gaps $gaps]
                set placed 1
                break
            }
        }
        set cursor($victim_layer) [expr {($cursor($victim_layer) + $tried) % max(1, $count)}]
        if {!$placed} { lappend missing $spec }
    }
    say "placed [llength $probes] probes, [llength $missing] found no legal place"
} else {
    set probes [read_single $option(-single)]
    set missing {}
    set option(-batches) [llength $probes]
    say "read [llength $probes] probes from [file tail $option(-single)], each extracted alone"
}

# What the engine charges per net for the wires of a probe; it charges no via metal
proc probe_prediction {items} {
    set added [dict create]
    foreach item $items {
        if {[lindex $item 0] ne "wire"} continue
        lassign $item - layer xlo ylo xhi yhi
        foreach {net ff} [predict_coupling -net $::probe_net -layer $layer -box [list [um $xlo] [um $ylo] [um $xhi] [um $yhi]]] {
            if {![dict exists $added $net]} { dict set added $net 0.0 }
            dict set added $net [expr {[dict get $added $net] + $ff}]
        }
    }
    return $added
}

set predicted {}
foreach probe $probes {
    dict set probe predicted [probe_prediction [dict get $probe items]]
    lappend predicted $probe
}
set probes $predicted
say "charged every probe with [expr {$option(-reach) eq "" ? [file tail $option(-coupling)] : "the reach of [file tail $option(-reach)]"}]"

# Write one change list per batch, as the tool writes its own
proc write_changes {path def probes} {
    set vias {}
    foreach probe $probes {
        foreach item [dict get $probe items] {
            if {[lindex $item 0] eq "via" && [string match pdnaug_* [lindex $item 1]]} { dict set vias [lindex $item 1] 1 }
        }
    }
    set stream [open $path w]
    puts $stream "# pdnaug change list"
    puts $stream "# version 0.1"
    puts $stream "# input [file tail $def] sha256 [pdnaug::sha256 $def]"
    puts $stream "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nUNITS DISTANCE MICRONS 1000 ;"
    puts $stream "VIAS [dict size $vias] ;"
    foreach name [dict keys $vias] {
        set rects {}
        foreach {layer xlo ylo xhi yhi} [via_boxes -via $name -at {0 0}] {
            lappend rects "+ RECT $layer ( [dbu $xlo] [dbu $ylo] ) ( [dbu $xhi] [dbu $yhi] )"
        }
        puts $stream "- $name\n  [join $rects "\n  "] ;"
    }
    puts $stream "END VIAS\nSPECIALNETS 1 ;\n- $::probe_net"
    set first 1
    foreach probe $probes {
        foreach item [dict get $probe items] {
            set start [expr {$first ? "+ ROUTED" : "NEW"}]
            set first 0
            puts $stream "  # probe_[dict get $probe id] [dict get $probe kind]"
            if {[lindex $item 0] eq "wire"} {
                lassign $item - layer xlo ylo xhi yhi
                if {$xhi - $xlo >= $yhi - $ylo} {
                    set y [expr {($ylo + $yhi) / 2}]
                    puts $stream "  $start $layer [expr {$yhi - $ylo}] + SHAPE STRIPE ( $xlo $y ) ( $xhi $y )"
                } else {
                    set x [expr {($xlo + $xhi) / 2}]
                    puts $stream "  $start $layer [expr {$xhi - $xlo}] + SHAPE STRIPE ( $x $ylo ) ( $x $yhi )"
                }
            } else {
                lassign $item - name x y
                set layer [lindex [lsort -integer -index 1 [lmap box [via_routing_boxes $name 0 0] {
                    list [lindex $box 0] [dict get $::layers [lindex $box 0] ordinal]
                }]] 0 0]
                puts $stream "  $start $layer 0 + SHAPE STRIPE ( $x $y ) $name"
            }
        }
    }
    puts $stream "  ;\nEND SPECIALNETS"
    close $stream
}

# Total and coupling capacitance per net of a SPEF, fF, names without escapes
proc read_spef {path} {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+PF} $text -> unit]} { error "$path: no *C_UNIT in PF" }
    set scale [expr {$unit * 1000.0}]
    array set names {}
    set result [dict create]
    set net ""
    set section ""
    foreach line [split $text \n] {
        if {[string index $line 0] eq "*"} {
            set words [regexp -all -inline {\S+} $line]
            switch -glob -- [lindex $words 0] {
                *D_NET {
                    set id [lindex $words 1]
                    set net [string map {\\ ""} [expr {[info exists names($id)] ? $names($id) : $id}]]
                    dict set result $net [list [expr {[lindex $words 2] * $scale}] 0.0]
                    set section ""
                }
                *CAP { set section cap }
                *RES - *CONN { set section "" }
                *END { set net ""; set section "" }
                default {
                    if {$net eq "" && [regexp {^\*\d+$} [lindex $words 0]] && [llength $words] == 2} {
                        set names([lindex $words 0]) [lindex $words 1]
                    }
                }
            }
            continue
        }
        if {$section eq "cap"} {
            set words [regexp -all -inline {\S+} $line]
            if {[llength $words] == 4} {
                lassign [dict get $result $net] total coupling
                dict set result $net [list $total [expr {$coupling + [lindex $words 3] * $scale}]]
            } elseif {[llength $words] != 3 && [llength $words] != 0} {
                error "$path: cannot read the capacitance line '$line'"
            }
        }
    }
    if {![dict size $result]} { error "$path: no net" }
    return $result
}

if {$zero} { check_pairs }

# Extract as verify does
set corners [pdnaug::corners [file join $out liberty]]
set rules [dict get $corners slow rules]
set scale [dict get $corners slow scale]
set tech_lef [lindex $option(-lef) 0]
proc extract {odb spef log} {
    set start [clock milliseconds]
    pdnaug::session extract.tcl $log [dict create ODB $odb SPEF $spef LEF $::tech_lef RULES $::rules SCALE $::scale]
    return [expr {([clock milliseconds] - $start) / 1000.0}]
}

# Replay a change list with the tool's own script, which ends with "apply: done"
proc replay {odb changes folder log} {
    set saved [array get ::env PDNAUG_*]
    array set ::env [list PDNAUG_ODB $odb PDNAUG_CHANGES $changes PDNAUG_OUT $folder PDNAUG_GDS 0]
    set script [file join $pdnaug::here apply.tcl]
    set failed [catch {exec openroad -no_splash -no_init -exit $script > $log 2>@1}]
    foreach name [array names ::env PDNAUG_*] { unset ::env($name) }
    array set ::env $saved
    set stream [open $log r]
    set text [read $stream]
    close $stream
    if {$failed || ![string match "*apply: done*" $text]} { error "apply.tcl failed, see $log" }
}

proc batch_members {probes batch} {
    set members {}
    foreach probe $probes {
        set batches [expr {[dict exists $probe batches] ? [dict get $probe batches] : [list [dict get $probe batch]]}]
        if {$batch in $batches} { lappend members $probe }
    }
    return $members
}

# Keep an extraction whose inputs are unchanged: the database's hash, or the batch's change list
proc same_text {path text} {
    if {![file exists $path]} { return 0 }
    set stream [open $path r]
    set old [read $stream]
    close $stream
    return [expr {$old eq $text}]
}

proc write_text {path text} {
    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
}

set times {}
set key "[pdnaug::sha256 [file normalize $option(-odb)]] $rules $scale\n"
if {[file exists [file join $out base.spef]] && [same_text [file join $out base.key] $key]} {
    say "reusing the extraction without probes"
} else {
    say "extracting the block without probes"
    file delete [file join $out base.key]
    lappend times [extract [file normalize $option(-odb)] [file join $out base.spef] [file join $out base_extract.log]]
    write_text [file join $out base.key] $key
}
set base [read_spef [file join $out base.spef]]
say "[dict size $base] nets without probes"

set changed_by_batch {}
if {!$zero} { set batch_count $option(-batches) }
for {set batch 0} {$batch < $batch_count} {incr batch} {
    set members [batch_members $probes $batch]
    if {![llength $members]} continue
    set folder [file join $out batch_$batch]
    file mkdir $folder
    write_changes [file join $folder changes.new] [file normalize $option(-def)] $members
    set stream [open [file join $folder changes.new] r]
    set text [read $stream]
    close $stream
    if {[file exists [file join $folder probes.spef]] && [same_text [file join $folder changes.def] $text]} {
        say "batch $batch: reusing the extraction of its [llength $members] probes"
        file delete [file join $folder changes.new]
    } else {
        file delete [file join $folder probes.spef]
        file rename -force [file join $folder changes.new] [file join $folder changes.def]
        say "batch $batch: replaying [llength $members] probes"
        replay [file normalize $option(-odb)] [file join $folder changes.def] [file join $folder apply] [file join $folder apply.log]
        set seconds [extract [file join $folder apply augmented.odb] [file join $folder probes.spef.tmp] [file join $folder extract.log]]
        file rename -force [file join $folder probes.spef.tmp] [file join $folder probes.spef]
        lappend times $seconds
        file delete [file join $folder apply augmented.odb] [file join $folder apply augmented.def]
        say "batch $batch: extracted in $seconds s"
    }
    set with [read_spef [file join $folder probes.spef]]

    # Nets whose capacitance moved
    set changed {}
    dict for {net values} $with {
        if {![dict exists $base $net]} { error "batch $batch: net $net is not in the SPEF without probes" }
        lassign [dict get $base $net] total coupling
        lassign $values total2 coupling2
        set delta [expr {$total2 - $total}]
        set delta_coupling [expr {$coupling2 - $coupling}]
        if {abs($delta) > $threshold || abs($delta_coupling) > $threshold} { dict set changed $net [list $delta $delta_coupling] }
    }
    if {[dict size $with] != [dict size $base]} { error "batch $batch: [dict size $with] nets against [dict size $base]" }
    dict set changed_by_batch $batch $changed
    say "batch $batch: [dict size $changed] nets changed"
}

proc in_reach {gaps} {
    foreach entry $gaps {
        lassign $entry probe_layer near
        foreach {layer gap} $near {
            if {[dict exists $::reach $probe_layer,$layer] && $gap < [dict get $::reach $probe_layer,$layer]} { return 1 }
        }
    }
    return 0
}

# Today's keep-out: ten tracks of a wire's own layer, five routing layers up and down
proc in_keepout {gaps} {
    foreach entry $gaps {
        lassign $entry probe_layer near
        foreach {layer gap} $near {
            set reach [expr {10 * [dict get $::layers $layer pitch] / 1000.0}]
            set apart [expr {abs([dict get $::layers $layer ordinal] - [dict get $::layers $probe_layer ordinal])}]
            if {$apart <= 5 && $gap < $reach} { return 1 }
        }
    }
    return 0
}

# Per net of a probe: its smallest gap to the probe, with the layer pair that gives it
proc net_gaps {probe} {
    set result {}
    set keep {}
    foreach entry [dict get $probe gaps] {
        lassign $entry probe_layer near
        foreach {net per_layer} $near {
            set net [string map {\\ ""} $net]
            foreach {layer gap} $per_layer {
                if {![dict exists $result $net] || $gap < [lindex [dict get $result $net] 0]} {
                    dict set result $net [list $gap $layer $probe_layer]
                }
                dict lappend keep $net [list $probe_layer [list $layer $gap]]
            }
        }
    }
    return [list $result $keep]
}

if {$zero} {
    set passed [zero_tables $table_path $changed_by_batch]
    if {[llength $times]} { say "extraction times: [join $times { }] s" }
    exit [expr {$passed ? 0 : 1}]
}

# Attribute each changed net to the probe of its batch that it lies near, and write the table
set stream [open $table_path.tmp w]
puts $stream "# Generated by tools/reach_calibration.tcl on [file tail $option(-def)] with [file tail $option(-coupling)]; extraction as verify runs it, slow corner scale $scale"
puts $stream [join {probe batch kind probe_layer victim_layer side distance_um victim_net net role net_layer gap_um today_keepout proposed_reach predicted_ff extracted_ff extracted_coupling_ff} \t]
set unattributed 0
set shared 0
set rows 0
set summary_rows {}
for {set batch 0} {$batch < $option(-batches)} {incr batch} {
    if {![dict exists $changed_by_batch $batch]} continue
    set changed [dict get $changed_by_batch $batch]
    set members [batch_members $probes $batch]
    set owner [dict create]
    set near_of [dict create]
    foreach probe $members {
        lassign [net_gaps $probe] gaps keep
        dict set near_of [dict get $probe id] [list $gaps $keep]
        set victim [string map {\\ ""} [dict get $probe net]]
        foreach net [lsort -unique [concat [dict keys $gaps] [list $victim]]] { dict lappend owner $net [dict get $probe id] }
    }
    dict for {net values} $changed {
        if {![dict exists $owner $net]} { incr unattributed } elseif {[llength [dict get $owner $net]] > 1} { incr shared }
    }
    foreach probe $members {
        set id [dict get $probe id]
        lassign [dict get $near_of $id] gaps keep
        set victim [string map {\\ ""} [dict get $probe net]]
        set predicted [dict create]
        dict for {net ff} [dict get $probe predicted] { dict set predicted [string map {\\ ""} $net] $ff }
        set nets [list $victim]
        foreach net [concat [dict keys $predicted] [dict keys $changed]] {
            if {$net in $nets} continue
            if {[dict exists $predicted $net]} { lappend nets $net; continue }
            if {[dict exists $owner $net] && [dict get $owner $net] eq [list $id]} { lappend nets $net }
        }
        foreach net $nets {
            if {[dict exists $owner $net] && [llength [dict get $owner $net]] > 1} continue
            lassign [expr {[dict exists $gaps $net] ? [dict get $gaps $net] : {- - -}}] gap layer -
            set keepout [expr {[dict exists $keep $net] ? [in_keepout [dict get $keep $net]] : 0}]
            set reached [expr {$::option(-reach) eq "" ? "-" : [dict exists $keep $net] ? [in_reach [dict get $keep $net]] : 0}]
            set ff [expr {[dict exists $predicted $net] ? [dict get $predicted $net] : 0.0}]
            lassign [expr {[dict exists $changed $net] ? [dict get $changed $net] : {0.0 0.0}}] delta delta_coupling
            set probe_layer [lindex [dict get $probe boxes] 0 0]
            if {[dict get $probe kind] eq "via_stack"} { set probe_layer Metal1-TopMetal1 }
            if {[dict get $probe kind] eq "pad_pair"} { set probe_layer TopMetal1-TopMetal2 }
            puts $stream [join [list $id $batch [dict get $probe kind] $probe_layer [dict get $probe victim_layer] \
                [dict get $probe side] [dict get $probe distance] $victim $net [expr {$net eq $victim ? "victim" : "other"}] \
                $layer $gap $keepout $reached [format %.4f $ff] [format %.4f $delta] [format %.4f $delta_coupling]] \t]
            lappend summary_rows [list [dict get $probe kind] $layer $gap $keepout $reached $ff $delta]
            incr rows
        }
    }
}
foreach spec $missing {
    lassign $spec victim_layer kind side distance
    puts $stream [join [list - - $kind - $victim_layer $side $distance - - "no legal place" - - - - - - -] \t]
}
close $stream
file rename -force $table_path.tmp $table_path
say "wrote $rows rows to $table_path ($unattributed changed nets near no probe, $shared near two probes and left out)"
if {[llength $times]} { say "extraction times: [join $times { }] s" }

# Sum up per probe kind and layer of the net: a change counts above the threshold
proc bump {groupsVar key field} {
    upvar 1 $groupsVar groups
    dict set groups $key $field [expr {[dict get $groups $key $field] + 1}]
}

set groups [dict create]
foreach row $summary_rows {
    lassign $row kind layer gap keepout reached ff delta
    set key [list $kind $layer]
    foreach field {rows changed unpredicted outside_keepout outside_reach predicted_unchanged} {
        if {![dict exists $groups $key $field]} { dict set groups $key $field 0 }
    }
    if {![dict exists $groups $key farthest]} { dict set groups $key farthest - }
    if {![dict exists $groups $key ratios]} { dict set groups $key ratios {} }
    bump groups $key rows
    set moved [expr {abs($delta) > $threshold}]
    if {$moved} {
        bump groups $key changed
        if {$ff <= 0.0} { bump groups $key unpredicted }
        if {!$keepout} { bump groups $key outside_keepout }
        if {$reached eq "0"} { bump groups $key outside_reach }
        set farthest [dict get $groups $key farthest]
        if {$gap ne "-" && ($farthest eq "-" || $gap > $farthest)} { dict set groups $key farthest $gap }
        if {$ff > 0.0} { dict set groups $key ratios [concat [dict get $groups $key ratios] [expr {$delta / $ff}]] }
    } elseif {$ff > $threshold} {
        bump groups $key predicted_unchanged
    }
}
set summary_path [file rootname $table_path]_summary.tsv
set stream [open $summary_path.tmp w]
puts $stream "# Generated by tools/reach_calibration.tcl from [file tail $table_path]; a net counts as changed above $option(-threshold) fF"
puts $stream [join {kind net_layer rows changed changed_unpredicted changed_outside_keepout changed_outside_reach farthest_change_um predicted_unchanged median_ratio} \t]
set totals [dict create rows 0 changed 0 unpredicted 0 outside_keepout 0 outside_reach 0 predicted_unchanged 0]
foreach key [lsort [dict keys $groups]] {
    set group [dict get $groups $key]
    set ratios [lsort -real [dict get $group ratios]]
    set median [expr {[llength $ratios] ? [format %.2f [lindex $ratios [expr {[llength $ratios] / 2}]]] : "-"}]
    puts $stream [join [concat $key [lmap field {rows changed unpredicted outside_keepout outside_reach farthest predicted_unchanged} {
        dict get $group $field
    }] $median] \t]
    foreach field [dict keys $totals] { dict incr totals $field [dict get $group $field] }
}
close $stream
file rename -force $summary_path.tmp $summary_path

# Quantiles of extracted over charged where both are nonzero
set ratios [lsort -real [concat {*}[lmap group [dict values $groups] { dict get $group ratios }]]]
proc quantile {sorted fraction} {
    if {![llength $sorted]} { return - }
    return [format %.2f [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]]
}
say "extracted over charged on [llength $ratios] changed rows: [quantile $ratios 0.1] at the 10th percentile,\
    [quantile $ratios 0.5] at the median, [quantile $ratios 0.9] at the 90th"
say "of [dict get $totals rows] rows [dict get $totals changed] changed: [dict get $totals unpredicted] with no predicted\
    capacitance, [dict get $totals outside_keepout] outside today's keep-out[expr {$option(-reach) eq "" ? "" : ", [dict get $totals outside_reach] outside the reach table"}];\
    [dict get $totals predicted_unchanged] predicted but unchanged; wrote $summary_path"
