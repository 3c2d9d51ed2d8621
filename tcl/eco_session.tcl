# Shared setup of the ECO stages
#
# The stages run inside the stock flow's own environment (its make target
# run), so its settings, helpers and Liberty reading are the block's own.

source $::env(SCRIPTS_DIR)/load.tcl
namespace eval eco {}

proc eco::say {stage text} {
    puts "eco $stage: $text"
    flush stdout
}

proc eco::setting {name} {
    if {![info exists ::env(ECO_$name)] || $::env(ECO_$name) eq ""} { error "ECO_$name is not set" }
    return $::env(ECO_$name)
}

proc eco::readable {name} {
    set path [eco::setting $name]
    if {![file readable $path]} { error "ECO_$name: $path cannot be read" }
    return [file normalize $path]
}

# Load a database with the block's Liberty, constraints and layer RC, as the
# stock flow's load_design does, but from any folder
proc eco::load {odb sdc} {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    log_cmd read_db {*}[hier_options] $odb
    log_cmd read_sdc $sdc
    eco::read_revision_sdc $sdc
    if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { log_cmd source $::env(PLATFORM_DIR)/derate.tcl }
    if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
        log_cmd source $::env(LAYER_PARASITICS_FILE)
    } else {
        log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
    }
    set_thread_count $::env(NUM_CORES)
}

# Read the changed block's constraints after the start's, on the built tree,
# so that its dont-touch nets are known. Its clocks and delays replace the
# start's of the same names. The start's clocks are not deleted first: with
# them deleted, the timer crashed (signal 11) while seeding the start's input
# delays that have a reference pin.
proc eco::read_revision_sdc {start} {
    if {![info exists ::env(ECO_REVISION_SDC)] || $::env(ECO_REVISION_SDC) eq ""} return
    set path [file normalize $::env(ECO_REVISION_SDC)]
    if {![file readable $path]} { error "ECO_REVISION_SDC: $path cannot be read" }
    if {$path ne [file normalize $start]} {
        set ::clock_tree_built 1
        log_cmd read_sdc $path
    }
    set held 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} { incr held }
    }
    puts "eco constraints: [file tail $path], $held dont-touch nets"
    flush stdout
}

# Read names from list files, one a line, skipping those the block lacks. A
# table (.tsv) gives the name in its first column under a header line.
proc eco::names {paths kind} {
    set block [ord::get_db_block]
    set names {}
    foreach path $paths {
        set stream [open $path r]
        set lines [split [read $stream] \n]
        if {[file extension $path] eq ".tsv"} {
            set lines [lmap line [lrange $lines 1 end] { lindex [split $line \t] 0 }]
        }
        foreach line $lines {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} continue
            set object [expr {$kind eq "net" ? [$block findNet $line] : [$block findInst $line]}]
            if {$object ne "NULL"} { lappend names $line }
        }
        close $stream
    }
    return [lsort -unique $names]
}

proc eco::write_names {path names} {
    set stream [open $path w]
    foreach name $names { puts $stream $name }
    close $stream
}

# Give every placed cell but the named ones a locked status, and return what
# each had, so that the stage can give it back before writing
proc eco::lock_all_but {movable} {
    set kept {}
    set free [dict create]
    foreach name $movable { dict set free $name 1 }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $free [$inst getName]] || ![$inst isPlaced]} continue
        lappend kept $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    return $kept
}

proc eco::unlock {kept} {
    foreach {inst status} $kept { $inst setPlacementStatus $status }
}

# Connections of every signal net, to find what a stage changed
proc eco::connections {} {
    set result [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        dict set result [$net getName] [lsort $pins]
    }
    return $result
}

proc eco::changed_nets {before after} {
    set changed {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend changed $name }
    }
    return [lsort $changed]
}


# The router's markers in REPORT, each {type sources layer xlo ylo xhi yhi} in um
proc eco::markers {report} {
    if {![file readable $report]} { error "$report cannot be read" }
    set stream [open $report r]
    set markers {}
    set type ""
    set sources ""
    foreach line [split [read $stream] \n] {
        if {[regexp {^violation type: (.*)$} $line -> type]} continue
        if {[regexp {^\s*srcs: (.*)$} $line -> sources]} continue
        if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
            lappend markers [list $type [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }] \
                                 $layer $x1 $y1 $x2 $y2]
        }
    }
    close $stream
    return $markers
}

# Boxes in um of the named cells, each {name xlo ylo xhi yhi}
proc eco::cell_boxes {names} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        lappend boxes [list $name [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
                           [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
    }
    return $boxes
}

# What ties a marker to the change: the listed nets that it names and the
# cells of the change whose boxes it touches. It is the change's when either
# is not empty.
proc eco::marker_ties {marker listed boxes} {
    lassign $marker type sources layer x1 y1 x2 y2
    set nets {}
    foreach source $sources {
        if {[dict exists $listed $source]} { lappend nets $source }
    }
    set cells {}
    foreach box $boxes {
        lassign $box name bx1 by1 bx2 by2
        if {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} { lappend cells $name }
    }
    return [list $nets $cells]
}

# Count the router's violations in REPORT that are the change's, and those
# in wiring that the change left alone
proc eco::violations {report nets cells} {
    set listed [dict create]
    foreach net $nets { dict set listed $net 1 }
    set boxes [eco::cell_boxes $cells]
    set change 0
    set untouched 0
    foreach marker [eco::markers $report] {
        lassign [eco::marker_ties $marker $listed $boxes] named touched
        if {[llength $named] || [llength $touched]} { incr change } else { incr untouched }
    }
    return [list $change $untouched]
}

# The kind of a net for the route's clearing: supply, clock, dont-touch or signal
proc eco::net_kind {net} {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { return supply }
    if {[$net getSigType] eq "CLOCK" || [dict exists [eco::clock_nets] [$net getName]]} { return clock }
    if {[$net isDoNotTouch]} { return dont-touch }
    return signal
}

# Nets of the clock network as the timer propagates it, found once a session
proc eco::clock_nets {} {
    if {[info exists ::eco::clock_net_names]} { return $::eco::clock_net_names }
    set ::eco::clock_net_names [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin] || [$pin net] eq "NULL"} continue
        set net [sta::sta_to_db_net [$pin net]]
        if {$net ne "NULL"} { dict set ::eco::clock_net_names [$net getName] 1 }
    }
    return $::eco::clock_net_names
}

# Record a net's wire as the decoder gives it, one list a step
proc eco::record_wire {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set ops {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        switch -- $op \
            $odb::dbWireDecoder_PATH { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] } \
            $odb::dbWireDecoder_JUNCTION { lappend ops [list junction [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] } \
            $odb::dbWireDecoder_SHORT { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] } \
            $odb::dbWireDecoder_VWIRE { lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] } \
            $odb::dbWireDecoder_POINT { lappend ops [list point $id {*}[lrange [$decoder getPoint] 0 1]] } \
            $odb::dbWireDecoder_POINT_EXT { lappend ops [list point_ext $id {*}[lrange [$decoder getPoint] 0 1] [[$net getWire] getData [expr {$id + 1}]]] } \
            $odb::dbWireDecoder_VIA { lappend ops [list via $id [$decoder getVia]] } \
            $odb::dbWireDecoder_TECH_VIA { lappend ops [list tech_via $id [$decoder getTechVia]] } \
            $odb::dbWireDecoder_RECT { lappend ops [list rect $id [lmap k {0 1 2 3} { [$net getWire] getData [expr {$id + $k}] }]] } \
            $odb::dbWireDecoder_ITERM { lappend ops [list iterm [$decoder getITerm]] } \
            $odb::dbWireDecoder_BTERM { lappend ops [list bterm [$decoder getBTerm]] } \
            $odb::dbWireDecoder_RULE { lappend ops [list rule [$decoder getRule]] } \
            default { error "net [$net getName]: wire opcode $op cannot be copied" }
    }
    return $ops
}

# Write a recorded wire back into its net in the same encoding, or with every
# path of the given wire type (FIXED, ROUTED)
proc eco::replay_wire {net ops {type {}}} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    set count [llength $ops]
    for {set i 0} {$i < $count} {incr i} {
        set op [lindex $ops $i]
        set kind [lindex $op 0]
        set rule {}
        if {$kind in {path junction short vwire} && [lindex $ops [expr {$i + 1}] 0] eq "rule"} {
            set rule [lindex $ops [expr {$i + 1}] 1]
            incr i
        }
        if {$type ne ""} {
            switch $kind {
                path { lset op 2 $type }
                junction - short - vwire { lset op 3 $type }
            }
        }
        switch $kind {
            path { $encoder newPath [lindex $op 1] [lindex $op 2] {*}$rule }
            junction { $encoder newPath [dict get $ids [lindex $op 1]] [lindex $op 3] {*}$rule }
            short { $encoder newPathShort [dict get $ids [lindex $op 1]] [lindex $op 2] [lindex $op 3] {*}$rule }
            vwire { $encoder newPathVirtualWire [dict get $ids [lindex $op 1]] [lindex $op 2] [lindex $op 3] {*}$rule }
            point { dict set ids [lindex $op 1] [$encoder addPoint [lindex $op 2] [lindex $op 3]] }
            point_ext { dict set ids [lindex $op 1] [$encoder addPoint [lindex $op 2] [lindex $op 3] [lindex $op 4]] }
            via { dict set ids [lindex $op 1] [$encoder addVia [lindex $op 2]] }
            tech_via { dict set ids [lindex $op 1] [$encoder addTechVia [lindex $op 2]] }
            rect { $encoder addRect {*}[lindex $op 2] }
            iterm { $encoder addITerm [lindex $op 1] }
            bterm { $encoder addBTerm [lindex $op 1] }
            rule { error "net [$net getName]: a rule that follows no path" }
        }
    }
    $encoder end
}

# The geometry of a recorded wire, without its rules, which name only the
# width that a path takes
proc eco::wire_shape {ops} {
    set shape {}
    foreach op $ops {
        switch [lindex $op 0] {
            path - junction - short - vwire { lappend shape [list [lindex $op 0] [[lindex $op end-1] getName]] }
            point - point_ext { lappend shape [lreplace $op 1 1] }
            via - tech_via { lappend shape [list via [[lindex $op 2] getName]] }
            rect { lappend shape [list rect [lindex $op 2]] }
        }
    }
    return $shape
}

# Boxes of a net's wires, vias and patches, each {layer xlo ylo xhi yhi}
proc eco::wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $boxes }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set point {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [$decoder getLayer]
            set point {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set next [lrange [$decoder getPoint] 0 1]
            if {[llength $point]} {
                set half [expr {[$layer getWidth] / 2}]
                lassign $point x1 y1
                lassign $next x2 y2
                lappend boxes [list [$layer getName] [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                                   [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
            }
            set point $next
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            if {[llength $point]} {
                lassign $point x y
                foreach box [$via getBoxes] {
                    set boxlayer [$box getTechLayer]
                    if {$boxlayer eq "NULL" || [$boxlayer getType] ne "ROUTING"} continue
                    lappend boxes [list [$boxlayer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                       [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
            set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        } elseif {$opcode == $odb::dbWireDecoder_RECT && [llength $point]} {
            lassign $point x y
            lassign [lmap k {0 1 2 3} { $wire getData [expr {$id + $k}] }] x1 y1 x2 y2
            lappend boxes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    return $boxes
}

# Index the wires of every net but the changed ones on the two lowest routing
# layers, in bins of 10 um, for eco::legalize_clear
proc eco::kept_wires {changed} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set low [list [[$tech findRoutingLayer 1] getName] [[$tech findRoutingLayer 2] getName]]
    set skip [dict create]
    foreach name $changed { dict set skip $name 1 }
    set bin 10000
    set kept [dict create bin $bin]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
        foreach box [eco::wire_boxes $net] {
            lassign $box layer x1 y1 x2 y2
            if {$layer ni $low} continue
            for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
                for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
                    dict lappend kept "$i $j" [list $x1 $y1 $x2 $y2]
                }
            }
        }
    }
    return $kept
}

# The named cells with a signal pin under a kept wire, which the router could
# then reach only by moving that wire
proc eco::blocked_cells {cells kept} {
    set block [ord::get_db_block]
    set bin [dict get $kept bin]
    set blocked {}
    foreach name $cells {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
            set box [$iterm getBBox]
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            set hit 0
            for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin && !$hit} {incr i} {
                for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin && !$hit} {incr j} {
                    if {![dict exists $kept "$i $j"]} continue
                    foreach other [dict get $kept "$i $j"] {
                        lassign $other a1 b1 a2 b2
                        if {$a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1} { set hit 1; break }
                    }
                }
            }
            if {$hit} { lappend blocked $name; break }
        }
    }
    return $blocked
}

# Legalize the named cells with every other cell locked, padded as the stock
# flow pads them. A cell that lands with a signal pin under a kept wire gets a
# blockage over that place and is legalized again from where it started, 20
# times at most, since each pass can land a few cells on another kept wire.
# Returns the cells still blocked.
proc eco::legalize_clear {stage cells kept} {
    set block [ord::get_db_block]
    set locked [eco::lock_all_but $cells]
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    set start [dict create]
    foreach name $cells { dict set start $name [[$block findInst $name] getLocation] }
    set blockages {}
    set blocked {}
    set attempts 20
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        log_cmd detailed_placement
        set blocked [eco::blocked_cells $cells $kept]
        eco::say $stage "legalizing pass $attempt: [llength $blocked] of [llength $cells] cells with a pin under a kept wire"
        if {![llength $blocked] || $attempt == $attempts} break
        foreach name $blocked {
            set inst [$block findInst $name]
            set box [$inst getBBox]
            lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $inst setLocation {*}[dict get $start $name]
        }
    }
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    check_placement -verbose
    eco::unlock $locked
    return $blocked
}
