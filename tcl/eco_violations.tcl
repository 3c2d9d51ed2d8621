# Router violations of an ECO route by cause
# Usage: ECO_IN=routed.odb ECO_DRC=route_drc.rpt ECO_NETS="changed_nets.txt repaired_nets.txt released_nets.tsv"
#            ECO_CELLS="new_cells.txt repaired_cells.txt added_cells.txt" ECO_OUT=violations.tsv
#            openroad -exit -no_init tcl/eco_violations.tcl
#
# A violation is the change's when it names a listed net or its box touches
# the box of a listed cell. Any other lies in wiring and cells that the change
# left as they were.

foreach name {ECO_IN ECO_DRC ECO_NETS ECO_CELLS ECO_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach path [concat $::env(ECO_IN) $::env(ECO_DRC) $::env(ECO_NETS) $::env(ECO_CELLS)] {
    if {![file readable $path]} { error "$path cannot be read" }
}

# Read a list, one name a line, or the first column of a table under its header
proc read_names {path} {
    set stream [open $path r]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    if {[file extension $path] eq ".tsv"} {
        set lines [lmap line [lrange $lines 1 end] { lindex [split $line \t] 0 }]
    }
    set names {}
    foreach line $lines {
        if {[string trim $line] ne ""} { lappend names [string trim $line] }
    }
    return $names
}

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set listed [dict create]
foreach path $::env(ECO_NETS) {
    foreach name [read_names $path] { dict set listed $name 1 }
}
set boxes {}
foreach path $::env(ECO_CELLS) {
    foreach name [read_names $path] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
                           [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
}

# Read the markers
set markers {}
set type ""
set sources ""
set stream [open $::env(ECO_DRC) r]
foreach line [split [read $stream] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} continue
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} continue
    if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
        lappend markers [list $type $sources $x1 $y1 $x2 $y2 $layer]
    }
}
close $stream

set stream [open $::env(ECO_OUT) w]
puts $stream "type\tlayer\txlo_um\tylo_um\txhi_um\tyhi_um\tsources\tcause"
set counts [dict create change 0 untouched 0]
foreach marker $markers {
    lassign $marker type sources x1 y1 x2 y2 layer
    set cause untouched
    foreach source [regexp -all -inline {net:\S+} $sources] {
        if {[dict exists $listed [string range $source 4 end]]} { set cause change }
    }
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} { set cause change }
    }
    dict incr counts $cause
    puts $stream [join [list $type $layer $x1 $y1 $x2 $y2 $sources $cause] \t]
}
close $stream
puts "eco violations: [llength $markers] violations, [dict get $counts change] of the change, [dict get $counts untouched] in untouched wiring"
