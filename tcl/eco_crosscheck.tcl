# Cross-check of an ECO route with the old additions in place
# Usage: ECO_STEP=replay ECO_IN=repair/repaired.odb ECO_CHANGES=old/changes.def ECO_MOVED=route/moved_cells.tsv
#            ECO_OUT=folder openroad -exit -no_init tcl/eco_crosscheck.tcl
#        ECO_STEP=wires ECO_IN=clean/routed.odb ECO_NETS="changed_nets.txt ... released_nets.tsv" ECO_OUT=folder
#            openroad -exit -no_init tcl/eco_crosscheck.tcl
#        ECO_STEP=compare ECO_IN=old/routed.odb ECO_DRC=old/route_drc.rpt ECO_ADDITIONS=additions.tsv
#            ECO_NETS="..." ECO_OUT=folder openroad -exit -no_init tcl/eco_crosscheck.tcl
#
# The same change is routed twice, on the bare block (clean) and with the old
# list still in place (old). Both routes start from the bare route's repaired
# netlist, with the cells that the bare route moved in their new places, and
# the old route gets the old list's shapes back first (replay). Each listed
# net is compared, and every addition with metal where the clean route put a
# wire of the net is named.

proc say {text} {
    puts "eco crosscheck: $text"
    flush stdout
}

set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]
if {$step ni {replay wires compare}} { error "ECO_STEP takes replay, wires or compare" }
set needed [dict get {replay {ECO_IN ECO_CHANGES ECO_MOVED ECO_OUT} wires {ECO_IN ECO_NETS ECO_OUT}
    compare {ECO_IN ECO_DRC ECO_ADDITIONS ECO_NETS ECO_OUT}} $step]
foreach name $needed {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach name $needed {
    if {$name ni {ECO_NETS ECO_OUT} && ![file readable $::env($name)]} { error "$name: $::env($name) cannot be read" }
}
set out [file normalize $::env(ECO_OUT)]

proc read_lines {path} {
    set stream [open $path r]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    return $lines
}

# Put the old list's shapes back on the bare route's repaired block, and the
# cells that the bare route moved where it moved them
if {$step eq "replay"} {
    source [file join [file dirname [info script]] special_def.tcl]
    set changes [specialdef::read $::env(ECO_CHANGES)]
    read_db $::env(ECO_IN)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set units [$block getDbUnitsPerMicron]

    # Move the cells, each in the orientation of the row that it lands on
    set lines [read_lines $::env(ECO_MOVED)]
    if {[lindex $lines 0] ne "cell\tfrom_x_um\tfrom_y_um\tto_x_um\tto_y_um\treason"} {
        error "$::env(ECO_MOVED) does not start with the moved cells' columns"
    }
    set moved 0
    foreach line [lrange $lines 1 end] {
        lassign [split $line \t] cell - - x y
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} { error "$::env(ECO_MOVED): no cell $cell in the repaired block" }
        set x [expr {round($x * $units)}]
        set y [expr {round($y * $units)}]
        set orient ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} { set orient [$row getOrient] }
        }
        if {$orient eq ""} { error "$::env(ECO_MOVED): $cell lands on no row at $x $y" }
        $inst setOrient $orient
        $inst setLocation $x $y
        incr moved
    }
    say "moved $moved cells as the bare route did"

    # Create the generated vias that the block lacks, and check the others
    dict for {name via} [dict get $changes vias] {
        set old [$block findVia $name]
        if {$old eq "NULL"} {
            set old [odb::dbVia_create $block $name]
            foreach box [dict get $via boxes] { odb::dbBox_create $old [$tech findLayer [lindex $box 0]] {*}[lrange $box 1 4] }
            continue
        }
        set boxes [lsort [lmap box [$old getBoxes] {
            list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]]
        if {$boxes ne [lsort [dict get $via boxes]]} { error "via $name of the old list differs from the block's via of that name" }
    }

    # Add each net's shapes as one wire of the tool's, marked on the net
    set count 0
    dict for {name shapes} [dict get $changes nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} { error "the old list's net $name is no supply net of the block" }
        if {[odb::dbStringProperty_find $net pdnaug] ne "NULL"} { error "net $name carries additions already" }
        set wire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "wire"} {
                lassign $shape - layer x1 y1 x2 y2 kind
                set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
                odb::dbSBox_create $wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 [expr {$kind eq "" ? "NONE" : $kind}] $direction
            } else {
                lassign $shape - via x y kind
                set master [$block findVia $via]
                if {$master eq "NULL"} { set master [$tech findVia $via] }
                if {$master eq "NULL"} { error "the old list uses via $via, which the block and technology lack" }
                odb::dbSBox_create $wire $master $x $y [expr {$kind eq "" ? "NONE" : $kind}]
            }
            incr count
        }
        odb::dbStringProperty_create $net pdnaug "swire [$wire getId]"
    }
    say "replayed $count shapes of the old list on [dict size [dict get $changes nets]] nets"
    file mkdir $out
    write_db [file join $out replayed.odb]
    say "wrote replayed.odb"
    exit 0
}

# Read the listed nets, one a line, or the first column of a table under its header
set listed {}
foreach path $::env(ECO_NETS) {
    set lines [read_lines $path]
    if {[file extension $path] eq ".tsv"} { set lines [lmap line [lrange $lines 1 end] { lindex [split $line \t] 0 }] }
    foreach line $lines {
        if {[string trim $line] ne ""} { lappend listed [string trim $line] }
    }
}
set listed [lsort -unique $listed]

# Wire boxes of a net, each {layer xlo ylo xhi yhi} in database units, and its length
proc wire_boxes {net} {
    set boxes {}
    set length 0
    set wire [$net getWire]
    if {$wire eq "NULL"} { return [list $boxes 0] }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set point {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [$decoder getLayer]
            set point {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set next [lrange [$decoder getPoint] 0 1]
            if {[llength $point]} {
                set half [expr {[$layer getWidth] / 2}]
                lassign $point x1 y1
                lassign $next x2 y2
                incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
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
        }
    }
    return [list $boxes $length]
}

read_db $::env(ECO_IN)
set block [ord::get_db_block]
file mkdir $out

# Write the clean route's wires of every listed net
if {$step eq "wires"} {
    set stream [open [file join $out clean_wires.tsv] w]
    puts $stream "net\tlayer\txlo\tylo\txhi\tyhi"
    set lengths [open [file join $out clean_lengths.tsv] w]
    puts $lengths "net\tlength_um\tpins"
    foreach name $listed {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        lassign [wire_boxes $net] boxes length
        foreach box $boxes { puts $stream [join [concat [list $name] $box] \t] }
        puts $lengths [join [list $name [expr {$length / 1000.0}] [llength [$net getITerms]]] \t]
    }
    close $stream
    close $lengths
    say "wrote the clean wires of [llength $listed] nets"
    exit 0
}

# Read the clean wires and lengths
set clean [dict create]
foreach line [lrange [read_lines [file join $out clean_wires.tsv]] 1 end] {
    lassign [split $line \t] name layer xlo ylo xhi yhi
    dict lappend clean $name [list $layer $xlo $ylo $xhi $yhi]
}
set clean_length [dict create]
foreach line [lrange [read_lines [file join $out clean_lengths.tsv]] 1 end] {
    lassign [split $line \t] name length
    dict set clean_length $name $length
}

# Read the old additions' boxes from the report of their list
set additions {}
set lines [read_lines $::env(ECO_ADDITIONS)]
if {[lindex $lines 0] ne "addition\tkind\tnet\tlayer\txlo_um\tylo_um\txhi_um\tyhi_um\tgain_mv\tneighbour_nets\tadded_ff"} {
    error "$::env(ECO_ADDITIONS) does not start with the additions' columns"
}
foreach line [lrange $lines 1 end] {
    lassign [split $line \t] addition kind net layer xlo ylo xhi yhi
    lappend additions [list $addition $kind [expr {round($xlo * 1000)}] [expr {round($ylo * 1000)}] \
                           [expr {round($xhi * 1000)}] [expr {round($yhi * 1000)}]]
}

# Take the old additions' shapes from the database, each named by the
# addition whose box holds it
set tech [[ord::get_db] getTech]
set shapes {}
foreach net [$block getNets] {
    set property [odb::dbStringProperty_find $net pdnaug]
    if {$property eq "NULL" || ![regexp {^swire (\d+)$} [$property getValue] -> id]} continue
    foreach wire [$net getSWires] {
        if {[$wire getId] != $id} continue
        foreach box [$wire getWires] {
            set pieces {}
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                lassign [$box getViaXY] x y
                foreach piece [$via getBoxes] {
                    set layer [$piece getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                    lappend pieces [list [$layer getName] [expr {$x + [$piece xMin]}] [expr {$y + [$piece yMin]}] \
                                        [expr {$x + [$piece xMax]}] [expr {$y + [$piece yMax]}]]
                }
            } else {
                lappend pieces [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach piece $pieces {
                lassign $piece layer x1 y1 x2 y2
                set cx [expr {($x1 + $x2) / 2}]
                set cy [expr {($y1 + $y2) / 2}]
                set owner "-"
                foreach addition $additions {
                    lassign $addition name kind ax1 ay1 ax2 ay2
                    if {$cx >= $ax1 && $cx <= $ax2 && $cy >= $ay1 && $cy <= $ay2} { set owner $name; break }
                }
                lappend shapes [list $owner {*}$piece]
            }
        }
    }
}
say "[llength $shapes] shapes of [llength $additions] old additions"

# Name the nets of each router violation
set violated [dict create]
foreach line [read_lines $::env(ECO_DRC)] {
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
        foreach source [regexp -all -inline {net:\S+} $sources] { dict incr violated [string range $source 4 end] }
    }
}

# Compare each listed net, and find the additions where its clean wires lie
set table [open [file join $out crosscheck.tsv] w]
puts $table "net\toutcome\tclean_um\told_um\tviolations\tadditions_in_the_way"
set counts [dict create]
foreach name [dict keys $clean_length] {
    set net [$block findNet $name]
    set clean_um [dict get $clean_length $name]
    set old_um 0
    set routed 0
    if {$net ne "NULL"} {
        lassign [wire_boxes $net] - length
        set old_um [expr {$length / 1000.0}]
        set routed [expr {[$net getWire] ne "NULL"}]
    }
    set violations [expr {[dict exists $violated $name] ? [dict get $violated $name] : 0}]
    set blockers {}
    foreach wire [expr {[dict exists $clean $name] ? [dict get $clean $name] : {}}] {
        lassign $wire layer x1 y1 x2 y2
        set gap [[$tech findLayer $layer] getSpacing]
        foreach shape $shapes {
            lassign $shape owner slayer sx1 sy1 sx2 sy2
            if {$slayer ne $layer || $owner eq "-"} continue
            if {$sx1 < $x2 + $gap && $sx2 > $x1 - $gap && $sy1 < $y2 + $gap && $sy2 > $y1 - $gap} { lappend blockers $owner }
        }
    }
    set blockers [lsort -unique -dictionary $blockers]
    if {$clean_um > 0 && !$routed} {
        set outcome failed
    } elseif {$violations} {
        set outcome violation
    } elseif {$old_um > 1.1 * $clean_um + 2.0} {
        set outcome detour
    } else {
        set outcome same
    }
    dict incr counts $outcome
    puts $table [join [list $name $outcome $clean_um $old_um $violations [expr {[llength $blockers] ? [join $blockers ,] : "-"}]] \t]
}
close $table
dict for {outcome count} $counts { say "$count nets $outcome" }
say "wrote crosscheck.tsv"
