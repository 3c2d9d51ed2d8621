# Router violations of an ECO route by cause
# Usage: ECO_IN=routed.odb ECO_DRC=route_drc.rpt ECO_NETS="changed_nets.txt ..." ECO_CELLS="changed_cells.txt ..."
#            ECO_OUT=violations.tsv openroad -exit -no_init tcl/eco_violations.tcl
#
# A violation is the change's when it names a listed net or lies within 1 um
# of a new cell. Any other lies in wiring and cells that the change left as
# they were.

foreach name {ECO_IN ECO_DRC ECO_NETS ECO_CELLS ECO_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach path [concat $::env(ECO_IN) $::env(ECO_DRC) $::env(ECO_NETS) $::env(ECO_CELLS)] {
    if {![file readable $path]} { error "$path cannot be read" }
}

proc read_lines {path} {
    set stream [open $path r]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    return $lines
}

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set listed [dict create]
foreach path $::env(ECO_NETS) {
    foreach line [read_lines $path] { if {[string trim $line] ne ""} { dict set listed [string trim $line] 1 } }
}
set boxes {}
foreach path $::env(ECO_CELLS) {
    foreach line [read_lines $path] {
        set inst [$block findInst [string trim $line]]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] / double($units) - 1}] [expr {[$box yMin] / double($units) - 1}] \
                           [expr {[$box xMax] / double($units) + 1}] [expr {[$box yMax] / double($units) + 1}]]
    }
}

# Read the markers
set markers {}
set type ""
set sources ""
foreach line [read_lines $::env(ECO_DRC)] {
    if {[regexp {^violation type: (.*)$} $line -> type]} continue
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} continue
    if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
        lappend markers [list $type $sources $x1 $y1 $x2 $y2 $layer]
    }
}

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
