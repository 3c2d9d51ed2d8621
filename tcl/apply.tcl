# Replay of a change list
# Usage: PDNAUG_ODB=block.odb PDNAUG_CHANGES=changes.def PDNAUG_OUT=folder openroad -exit -no_init tcl/apply.tcl
# Optional: PDNAUG_GDS=0 to skip the stream, PDNAUG_LEFS and PDNAUG_GDS_FILES for macros, PDNAUG_PLATFORM.

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] special_def.tcl]

set out [file normalize [pdnaug::setting OUT]]
set odb [pdnaug::readable [pdnaug::setting ODB] database]
set changes [specialdef::read [pdnaug::readable [pdnaug::setting CHANGES] "change list"]]
set list_name [file tail [pdnaug::setting CHANGES]]
if {[file exists [file join $out augmented.odb]] && [file normalize [file join $out augmented.odb]] eq $odb} {
    error "the output would overwrite the input database"
}

# Find the block DEF's hash in the header
set hashes {}
foreach line [dict get $changes header] {
    if {[regexp {^input\s+(\S+\.def)\s+sha256\s+([0-9a-f]{64})$} $line -> name hash]} { lappend hashes $hash }
}
if {[llength $hashes] != 1} { error "$list_name: the header must give exactly one DEF input with its sha256" }

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Refuse a list made for another block
file mkdir $out
write_def [file join $out start.def]
set hash [pdnaug::sha256 [file join $out start.def]]
file delete [file join $out start.def]
if {$hash ne [lindex $hashes 0]} {
    error "$list_name was made for a block DEF with sha256 [lindex $hashes 0], and this database writes $hash"
}
pdnaug::say apply "the block DEF hash matches"

# Check the generated vias
set new_vias {}
dict for {name via} [dict get $changes vias] {
    if {![string match pdnaug_* $name]} { error "$list_name: generated via $name is not named pdnaug_" }
    foreach box [dict get $via boxes] {
        if {[$tech findLayer [lindex $box 0]] eq "NULL"} { error "$list_name: via $name uses unknown layer [lindex $box 0]" }
    }
    set old [$block findVia $name]
    if {$old eq "NULL"} {
        dict set new_vias $name [dict get $via boxes]
        continue
    }
    # A via left by an earlier replay may be used again if it is the same
    set boxes [lsort [lmap box [$old getBoxes] {
        list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
    if {$boxes ne [lsort [dict get $via boxes]]} { error "$list_name: via $name differs from the block's via of that name" }
}

# Check the nets and every shape
set shapes_by_net [dict get $changes nets]
dict for {name shapes} $shapes_by_net {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "$list_name: no net $name in the block" }
    if {[$net getSigType] ni {POWER GROUND}} { error "$list_name: net $name is not a supply net" }
    if {[odb::dbStringProperty_find $net pdnaug] ne "NULL"} {
        error "$list_name: net $name already carries additions; remove them first"
    }
    foreach shape $shapes {
        if {[lindex $shape 0] eq "wire"} {
            set layer [$tech findLayer [lindex $shape 1]]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { error "$list_name: $name has a wire on [lindex $shape 1], which is no routing layer" }
            lassign $shape - - x1 y1 x2 y2
            if {$x1 >= $x2 || $y1 >= $y2} { error "$list_name: $name has an empty wire at ( $x1 $y1 )" }
        } else {
            set via [lindex $shape 1]
            if {![dict exists $new_vias $via] && [$block findVia $via] eq "NULL" && [$tech findVia $via] eq "NULL"} {
                error "$list_name: $name uses via $via, which is neither in the list nor in the block or technology"
            }
        }
    }
}

# Create the generated vias
dict for {name boxes} $new_vias {
    set via [odb::dbVia_create $block $name]
    foreach box $boxes {
        odb::dbBox_create $via [$tech findLayer [lindex $box 0]] {*}[lrange $box 1 4]
    }
}

# The start's supply wires by net and layer, vias left out, for drawing each added
# wire clear of them (specialdef::clear_of gives the reason)
set start_wires {}
dict for {name shapes} $shapes_by_net {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict lappend start_wires [list $name [[$box getTechLayer] getName]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Add each net's shapes as one wire of the tool's, named on the net
set count 0
set split 0
dict for {name shapes} $shapes_by_net {
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "wire"} {
            lassign $shape - layer x1 y1 x2 y2 kind
            set beside [expr {[dict exists $start_wires [list $name $layer]] ? [dict get $start_wires [list $name $layer]] : {}}]
            set pieces [specialdef::clear_of [list $x1 $y1 $x2 $y2] $beside]
            if {$pieces ne [list [list $x1 $y1 $x2 $y2]]} { incr split }
            foreach piece $pieces {
                lassign $piece x1 y1 x2 y2

                # Run the wire along a side whose width across it is even, since a DEF path of
                # odd width has no centre line and OpenDB refuses it
                set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
                if {$horizontal && ($y2 - $y1) % 2 && ($x2 - $x1) % 2 == 0} { set horizontal 0 }
                if {!$horizontal && ($x2 - $x1) % 2 && ($y2 - $y1) % 2 == 0} { set horizontal 1 }
                set direction [expr {$horizontal ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
                set box [odb::dbSBox_create $wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 [expr {$kind eq "" ? "NONE" : $kind}] $direction]
                if {$box eq "NULL"} {
                    error "$list_name: $name: the wire on $layer from ( $x1 $y1 ) to ( $x2 $y2 ) is an odd number of units wide both ways, which DEF cannot write"
                }
            }
        } else {
            lassign $shape - via x y kind
            set master [$block findVia $via]
            if {$master eq "NULL"} { set master [$tech findVia $via] }
            odb::dbSBox_create $wire $master $x $y [expr {$kind eq "" ? "NONE" : $kind}]
        }
        incr count
    }
    odb::dbStringProperty_create $net pdnaug "swire [$wire getId]"
}
pdnaug::say apply "added $count shapes on [dict size $shapes_by_net] nets, [dict size $new_vias] new vias; $split wires drawn clear of the start's wires that they overlap in part"

write_db [file join $out augmented.odb]
write_def [file join $out augmented.def]
pdnaug::say apply "wrote augmented.odb and augmented.def"

if {[pdnaug::setting GDS 1]} {
    # Write the KLayout technology as ORFS does. Its LEF paths count from
    # the DEF's folder, or the DEF's signal vias are lost with warnings only.
    set platform [pdnaug::platform]
    set lefs [concat [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef] [pdnaug::setting LEFS {}]]
    set stream [open $platform/sg13g2.lyt r]
    set text [read $stream]
    close $stream
    set relative {}
    foreach lef $lefs {
        set path [file split [file normalize [pdnaug::readable $lef LEF]]]
        set base [file split $out]
        set same 0
        while {$same < [llength $base] && [lindex $path $same] eq [lindex $base $same]} { incr same }
        set steps [lrepeat [expr {[llength $base] - $same}] ..]
        append relative "<lef-files>[file join {*}$steps {*}[lrange $path $same end]]</lef-files>"
    }
    regsub {<lef-files>.*?</lef-files>} $text $relative text
    regsub {<map-file>.*?</map-file>} $text "<map-file>[file normalize $platform/sg13g2.map]</map-file>" text
    set stream [open [file join $out klayout.lyt] w]
    puts -nonewline $stream $text
    close $stream

    # Stream with ORFS's own merge script, allowing the empty SRAM cells that the platform allows
    set stream [open $platform/config.mk r]
    if {[regexp -line {^export GDS_ALLOW_EMPTY\s*\??=\s*(\S+)} [read $stream] -> allowed]} { set ::env(GDS_ALLOW_EMPTY) $allowed }
    close $stream
    set files [concat [list $platform/gds/sg13g2_stdcell.gds] [pdnaug::setting GDS_FILES {}]]
    if {[catch {
        exec klayout -zz -rd design_name=[$block getName] -rd in_def=[file join $out augmented.def] \
            -rd in_files=[join $files " "] -rd seal_file= -rd out_file=[file join $out augmented.gds] \
            -rd tech_file=[file join $out klayout.lyt] -rd layer_map= \
            -r $::env(FLOW_HOME)/util/def2stream.py >& [file join $out stream.log]
    } message]} {
        # Leave no half result behind
        file delete [file join $out augmented.odb] [file join $out augmented.def] [file join $out augmented.gds]
        error "streaming failed, see [file join $out stream.log]"
    }
    pdnaug::say apply "wrote augmented.gds"
}
pdnaug::say apply "done"
