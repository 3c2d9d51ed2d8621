#!/usr/bin/env tclsh
# Outputs of an ECO run
# Usage: tclsh scripts/eco_outputs.tcl ECO_DIR
#
# Exit 0 when every stage left its results and they agree with each other,
# 1 when a check fails and 2 when the folder cannot be read at all.

proc say {text} {
    puts "eco_outputs: $text"
    flush stdout
}

if {[llength $argv] != 1} {
    say "ERROR: give the ECO's folder"
    exit 2
}
set dir [lindex $argv 0]
if {![file isdirectory $dir]} {
    say "ERROR: $dir is not a folder"
    exit 2
}

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    say "FAIL: $text"
}

proc read_text {path} {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    return $text
}

proc names {path} {
    if {![file readable $path]} { return {} }
    return [lsearch -all -inline -not [lmap line [split [read_text $path] \n] { string trim $line }] {}]
}

# Check that each stage wrote its files
set files {
    old/changes.def old/changes.sha256 remove/removed.odb remove/removed.def
    netlist/netlist.odb netlist/netlist.v netlist/changed_nets.txt netlist/changed_cells.txt
    place/placed.odb repair/repaired.odb repair/repaired_nets.txt repair/repaired_cells.txt
    route/routed.odb route/route_drc.rpt route/route.log violations/violations.tsv fill/filled.odb
    dump/6_final.odb dump/6_final.def dump/6_final.v dump/6_final.sdc dump/6_final.gds wire_check.log stages.tsv
}
foreach name $files {
    set path [file join $dir $name]
    if {![file exists $path]} {
        fail "$name is missing"
    } elseif {[file size $path] == 0 && $name ni {repair/repaired_nets.txt repair/repaired_cells.txt}} {
        fail "$name is empty"
    }
}
if {[llength $failures]} {
    say "FAIL: [llength $failures] checks failed"
    exit 1
}

# Read the route's tables of released nets and moved cells
proc table {name header} {
    global dir
    set path [file join $dir $name]
    if {![file readable $path]} {
        fail "$name is missing"
        return {}
    }
    set lines [split [string trimright [read_text $path] \n] \n]
    if {[lindex $lines 0] ne [join $header \t]} {
        fail "$name does not start with its columns"
        return {}
    }
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} {
            fail "$name: line '$line' does not have [llength $header] columns"
            continue
        }
        lappend rows $fields
    }
    return $rows
}
set released [table route/released_nets.tsv {net reason}]
set moved [table route/moved_cells.tsv {cell from_x_um from_y_um to_x_um to_y_um reason}]
say "[llength $released] nets released to the router, [llength $moved] cells moved"

# Check the old list against its kept hash
set kept [lindex [read_text [file join $dir old/changes.sha256]] 0]
set now [lindex [exec sha256sum [file join $dir old/changes.def]] 0]
if {$kept ne $now} { fail "old/changes.def has sha256 $now, but $kept was kept" }

# Check that every new cell is placed in the dumped block
set def [read_text [file join $dir dump/6_final.def]]
set cells [concat [names [file join $dir netlist/changed_cells.txt]] [names [file join $dir repair/repaired_cells.txt]]]
set placed 0
foreach cell $cells {
    if {[regexp "\n    - [string map {\\ \\\\ \[ \\\[ \] \\\] . \\. \$ \\\$} $cell] \\S+ (\\+ SOURCE \\S+ )?\\+ (PLACED|FIXED)" $def]} {
        incr placed
    } else {
        fail "new cell $cell is not placed in dump/6_final.def"
    }
}
say "$placed of [llength $cells] changed and added cells placed"

# Check that each moved cell stands where the route moved it
set units 1000
regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $def -> units
foreach row $moved {
    lassign $row cell - - x y
    set pattern "\n    - [string map {\\ \\\\ \[ \\\[ \] \\\] . \\. \$ \\\$} $cell] \\S+ (?:\\+ SOURCE \\S+ )?\\+ (?:PLACED|FIXED) \\( (-?\\d+) (-?\\d+) \\)"
    if {![regexp $pattern $def -> at_x at_y]} {
        fail "moved cell $cell is not placed in dump/6_final.def"
    } elseif {abs($at_x - $x * $units) > 1 || abs($at_y - $y * $units) > 1} {
        fail "moved cell $cell stands at [expr {$at_x / double($units)}] [expr {$at_y / double($units)}] um, not at $x $y"
    }
}

# Check that the filler cells are back
set fillers [regexp -all {\n    - \S+ sg13g2_fill_\d+ } $def]
if {!$fillers} { fail "dump/6_final.def holds no filler cell" }
say "$fillers filler cells"

# Check that every changed net with two pins or more is routed
set start [string first "\nNETS " $def]
set end [string first "\nEND NETS" $def]
set nets [string range $def $start $end]
set routed 0
set listed [lsort -unique [concat [names [file join $dir netlist/changed_nets.txt]] [names [file join $dir repair/repaired_nets.txt]] \
                               [lmap row $released { lindex $row 0 }]]]
foreach net $listed {
    set at [string first "\n    - $net " $nets]
    if {$at < 0} {
        fail "changed net $net is not in dump/6_final.def"
        continue
    }
    set statement [string range $nets $at [string first ";" $nets $at]]
    set pins [regexp -all {\( \S+ \S+ \)} $statement]
    if {$pins < 2 || [string match "*+ ROUTED*" $statement]} {
        incr routed
    } else {
        fail "changed net $net has $pins pins and no wires"
    }
}
say "$routed of [llength $listed] changed and released nets routed or with a single pin"

# Check that no clock or supply net was released
foreach row $released {
    set net [lindex $row 0]
    set at [string first "\n    - $net " $nets]
    if {$at < 0} continue
    set statement [string range $nets $at [string first ";" $nets $at]]
    if {[regexp {\+ USE (CLOCK|POWER|GROUND)} $statement -> use]} { fail "released net $net is a [string tolower $use] net" }
}
if {[regexp {\nSPECIALNETS } $def]} {
    set special [string range $def [string first "\nSPECIALNETS " $def] [string first "\nEND SPECIALNETS" $def]]
    foreach row $released {
        if {[string first "\n    - [lindex $row 0] " $special] >= 0} { fail "released net [lindex $row 0] is a special net" }
    }
}

# Check the route's count of its last session and the wire check's verdict
set counts [regexp -all -inline -line {^eco route: after (\d+) passes, (\d+) violations of the change and (\d+) in untouched wiring} \
                [read_text [file join $dir route/route.log]]]
if {![llength $counts]} {
    fail "route/route.log gives no count of violations"
} else {
    lassign [lrange $counts end-3 end] -> passes change untouched
    set rows [expr {[llength [split [string trim [read_text [file join $dir violations/violations.tsv]]] \n]] - 1}]
    if {$rows != $change + $untouched} { fail "violations.tsv has $rows rows, the route counted [expr {$change + $untouched}]" }
    say "route: $passes passes, $change violations of the change, $untouched in untouched wiring"
    if {$change} { fail "the route left $change violations of the change" }
}
set verdict [lindex [split [string trim [read_text [file join $dir wire_check.log]]] \n] end]
if {![string match "wire_check: PASS:*" $verdict]} { fail "the wire check did not pass: $verdict" }

if {[llength $failures]} {
    say "FAIL: [llength $failures] checks failed"
    exit 1
}
say "PASS: every stage's results are present and agree"
