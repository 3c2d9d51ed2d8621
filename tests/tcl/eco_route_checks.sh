# Checks of the ECO route's released nets and moved cells
# Sourced by tests/tcl/run.sh after eco_checks.sh, using its check functions, root, work, lef and eco_work

route_cases=$root/tests/cases/eco
route_work=$work/eco_route
mkdir -p "$route_work"

# Hold a moved net to its wires unless the released list names it
sed 's/NEW Metal3 ( 8640 7140 ) ( 19000 \* )/NEW Metal3 ( 8640 7280 ) ( 19000 * )/' "$eco_work/before.def" > "$route_work/moved.def"
: > "$route_work/no_changes.txt"
moved_wire_check() {
    tclsh scripts/wire_check.tcl "$eco_work/before.def" "$route_work/moved.def" "$route_work/no_changes.txt" "$@"
}
check_says eco_wires_unreleased_move 1 "out: its wires differ" moved_wire_check "$route_cases/released_n1.tsv"
check_says eco_wires_released_move 0 "wire_check: released: out: short with eco_n1 on Metal3" \
    moved_wire_check "$route_cases/released_out.tsv"
check_says eco_wires_released_unparsable 2 "released_unparsable.tsv" moved_wire_check "$route_cases/released_unparsable.tsv"
check_says eco_wires_released_unreadable 2 "released_missing.tsv" moved_wire_check "$route_cases/released_missing.tsv"

# Route a small block whose clock and input nets drop on Metal2 from the top edge
cat > "$route_work/block.tcl" <<EOF
read_lef $lef
read_lef ${FLOW_HOME:-/missing}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_def $route_cases/route_block.def
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -droute_end_iter 8 -output_drc $route_work/block_drc.rpt
write_def $route_work/routed.def
puts "routed route_block"
EOF

# Short q to rst_n on Metal4 far from the change, so that the block holds a
# violation in wiring that the change leaves alone. Each stub goes before the
# net's first via, in the order in which the router writes a net back, since
# the route stage compares a kept net's wire step by step.
add_stubs() {
    awk '
        /^    - / { net = $2; placed = 0 }
        (net == "q" || net == "rst_n") && !placed && /^      NEW Metal[0-9] \( [-0-9]+ [-0-9]+ \) Via/ {
            print (net == "q" ? "      NEW Metal4 ( 37440 12600 ) ( * 16800 )" : "      NEW Metal4 ( 37440 14700 ) ( * 17640 )")
            placed = 1
            stubs++
        }
        { print }
        END { print stubs + 0 " stubs added" > "/dev/stderr"; exit stubs != 2 }' "$route_work/routed.def" > "$route_work/shorted.def"
}
cat > "$route_work/shorted.tcl" <<EOF
read_lef $lef
read_lef ${FLOW_HOME:-/missing}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_def $route_work/shorted.def
write_db $route_work/block.odb
write_def $route_work/block.def
puts "wrote block.odb with q shorted to rst_n"
EOF

# Buffer n1 in front of u1 with the buffer's input pin under a kept Metal2 wire
cat > "$route_work/change.tcl" <<'EOF'
read_db $env(CHANGE_BLOCK)
set block [ord::get_db_block]
set out $env(CHANGE_OUT)
set under [$block findNet $env(CHANGE_UNDER)]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] eco_buffer]

# Put it at the start of row 1 to learn where its input pin lies
foreach row [$block getRows] {
    if {[$row getName] eq "ROW_1"} break
}
lassign [$row getOrigin] row_x row_y
set site [[$row getSite] getWidth]
$buffer setOrient [$row getOrient]
$buffer setLocation $row_x $row_y
$buffer setPlacementStatus PLACED
set pin [[$buffer findITerm A] getBBox]
set offset [expr {([$pin xMin] + [$pin xMax]) / 2 - $row_x}]
set low [$pin yMin]
set high [$pin yMax]

# Find a vertical Metal2 wire of the kept net across that pin's height
set wire_x ""
set decoder [odb::dbWireDecoder]
$decoder begin [$under getWire]
set layer ""
set point {}
while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
        set point {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set next [lrange [$decoder getPoint] 0 1]
        if {$layer eq "Metal2" && [llength $point] && [lindex $point 0] == [lindex $next 0]
            && min([lindex $point 1], [lindex $next 1]) <= $low && max([lindex $point 1], [lindex $next 1]) >= $high} {
            set wire_x [lindex $next 0]
        }
        set point $next
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        set layer ""
        set point {}
    }
}
if {$wire_x eq ""} { error "no vertical Metal2 wire of [$under getName] crosses row 1 at the height of pin A" }

# Move the buffer onto the site that puts its pin under the wire
$buffer setLocation [expr {$row_x + round(($wire_x - $offset - $row_x) / double($site)) * $site}] $row_y
set pin [[$buffer findITerm A] getBBox]
set half [expr {[[[[ord::get_db] getTech] findLayer Metal2] getWidth] / 2}]
if {[$pin xMin] >= $wire_x + $half || [$pin xMax] <= $wire_x - $half} {
    error "pin A of eco_buffer misses the wire of [$under getName] at x $wire_x"
}

# Connect it, its supply pins as special as the stock flow's global connection makes them
foreach supply {VDD VSS} {
    set iterm [$buffer findITerm $supply]
    $iterm connect [$block findNet $supply]
    $iterm setSpecial
}
set load [[$block findInst u1] findITerm A]
$load disconnect
[$buffer findITerm A] connect [$block findNet n1]
set buffered [odb::dbNet_create $block eco_n1]
[$buffer findITerm X] connect $buffered
$load connect $buffered

# Lay the case out as the flow's stages before the route leave it
foreach {path names} {
    netlist/changed_nets.txt {eco_n1 n1}
    netlist/changed_cells.txt {eco_buffer u1}
    place/new_cells.txt eco_buffer
    repair/repaired_nets.txt {}
    repair/repaired_cells.txt {}
} {
    file mkdir [file dirname $out/$path]
    set stream [open $out/$path w]
    foreach name $names { puts $stream $name }
    close $stream
}
lassign [$buffer getLocation] x y
set stream [open $out/placed_at.txt w]
puts $stream [format "%.3f %.3f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
close $stream
write_db $out/repair/repaired.odb
puts [format "eco_buffer at %.2f %.2f um, its pin A under the Metal2 wire of %s at x %.2f um" \
          [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$under getName] [expr {$wire_x / 1000.0}]]
EOF

# Count the router's violations of the change in a routed case, name any
# net left unrouted, and write the case's DEF. A violation is the change's
# when it names a changed or released net or lies within 1 um of a new cell.
# Exit 1 means the change holds violations or opens, 2 that nothing could be
# counted.
cat > "$route_work/result.tcl" <<'EOF'
proc names_in {paths} {
    set names {}
    foreach path $paths {
        set stream [open $path r]
        foreach line [split [read $stream] \n] {
            set name [lindex [split [string trim $line] \t] 0]
            if {$name ne "" && $name ne "net"} { lappend names $name }
        }
        close $stream
    }
    return $names
}

if {[catch {
    read_db $env(RESULT_ODB)
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set listed [dict create]
    foreach name [names_in $env(RESULT_NETS)] { dict set listed $name 1 }
    set boxes {}
    foreach name [names_in $env(RESULT_CELLS)] {
        set box [[$block findInst $name] getBBox]
        lappend boxes [list [expr {[$box xMin] / $units - 1}] [expr {[$box yMin] / $units - 1}] \
                           [expr {[$box xMax] / $units + 1}] [expr {[$box yMax] / $units + 1}]]
    }

    # Sort the markers of the router's report
    set stream [open $env(RESULT_DRC) r]
    set report [split [read $stream] \n]
    close $stream
    set change 0
    set untouched 0
    set type ""
    set sources ""
    foreach line $report {
        if {[regexp {^violation type: (.*)$} $line -> type]} continue
        if {[regexp {^\s*srcs: (.*)$} $line -> sources]} continue
        if {![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} continue
        set ours 0
        foreach source [regexp -all -inline {net:\S+} $sources] {
            if {[dict exists $listed [string range $source 4 end]]} { set ours 1 }
        }
        foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            if {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} { set ours 1 }
        }
        if {$ours} {
            incr change
            puts "of the change: $type on $layer at $x1 $y1 $x2 $y2 um, $sources"
        } else {
            incr untouched
        }
    }

    # Name the signal nets with pins to join and no wire
    set open {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend open [$net getName]
        }
    }
    write_def $env(RESULT_DEF)
} message]} {
    puts "ERROR $message"
    exit 2
}
set summary "[expr {$change + $untouched}] violations, $change of the change and $untouched in untouched wiring, [llength $open] open nets"
if {$change || [llength $open]} {
    puts "FAIL $summary[expr {[llength $open] ? ", such as [lindex $open 0]" : ""}]"
    exit 1
}
puts "PASS $summary"
EOF

# Check a cell's row in moved_cells.tsv against where the change put it and
# where the routed database has it
cat > "$route_work/moved.tcl" <<'EOF'
if {[catch {
    read_db $env(MOVED_ODB)
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set cell $env(MOVED_CELL)
    lassign $env(MOVED_FROM) from_x from_y
    set stream [open $env(MOVED_TSV) r]
    set lines [split [string trim [read $stream]] \n]
    close $stream
} message]} {
    puts "ERROR $message"
    exit 2
}
set rows [lsearch -all -inline -glob $lines "$cell\t*"]
if {[llength $rows] != 1} {
    puts "FAIL [llength $rows] rows for $cell in $env(MOVED_TSV)"
    exit 1
}
set fields [split [lindex $rows 0] \t]
if {[llength $fields] != 6 || [string trim [lindex $fields 5]] eq ""} {
    puts "FAIL the row of $cell is not six fields ending in a reason: [lindex $rows 0]"
    exit 1
}
lassign $fields name row_from_x row_from_y to_x to_y reason
foreach value [list $row_from_x $row_from_y $to_x $to_y] {
    if {![string is double -strict $value]} {
        puts "FAIL the row of $cell holds '$value' for a coordinate"
        exit 1
    }
}
if {abs($row_from_x - $from_x) > 0.0005 || abs($row_from_y - $from_y) > 0.0005} {
    puts "FAIL $cell is listed from $row_from_x $row_from_y, but the change put it at $from_x $from_y"
    exit 1
}
if {abs($to_x - $from_x) < 0.0005 && abs($to_y - $from_y) < 0.0005} {
    puts "FAIL $cell is listed as moved to where it was"
    exit 1
}
set inst [$block findInst $cell]
lassign [$inst getLocation] x y
if {abs($x / $units - $to_x) > 0.0005 || abs($y / $units - $to_y) > 0.0005 || ![$inst isPlaced]} {
    puts "FAIL $cell stands at [expr {$x / $units}] [expr {$y / $units}] in the routed block, not at $to_x $to_y"
    exit 1
}

# Reject a move off the rows' sites or onto another cell
set on_site 0
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set step [[$row getSite] getWidth]
    set count [$row getSiteCount]
    if {$row_y == $y && [$row getOrient] eq [$inst getOrient] && $x >= $row_x && ($x - $row_x) % $step == 0
        && $x + [[$inst getMaster] getWidth] <= $row_x + $count * $step} {
        set on_site 1
    }
}
if {!$on_site} {
    puts "FAIL $cell at $to_x $to_y stands on no site of a row in its orientation"
    exit 1
}
set box [$inst getBBox]
foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
        [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        puts "FAIL $cell overlaps [$other getName] at $to_x $to_y"
        exit 1
    }
}
puts "PASS $cell moved from $from_x $from_y to $to_x $to_y um: $reason"
EOF

# Run the flow's own route stage on a case, its procedures taken from
# flows/eco.tcl without its top-level steps. The stage routes in sessions
# inside the stock flow's environment for the block and clears the change's
# violations between them.
cat > "$route_work/stage.tcl" <<'EOF'
cd $env(STAGE_ROOT)
set stream [open flows/eco.tcl r]
set text [read $stream]
close $stream
set command ""
foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command]} { eval $command }
    set command ""
}
if {![llength [info procs route_stages]]} {
    puts "eco route stage: flows/eco.tcl has no route_stages procedure to run"
    exit 2
}

set dir [file normalize $env(STAGE_CASE)]
set cores 2
array set option [list -sdc [file normalize $env(STAGE_SDC)] -eco_sdc [file normalize $env(STAGE_ECO_SDC)] \
                      -config [file normalize $env(STAGE_CONFIG)] -make_vars {} -route_passes 64]
set settings [list $option(-config) $option(-make_vars) $cores]
set stage_scripts [list tcl/eco_session.tcl $option(-eco_sdc)]
route_stages $dir/repair/repaired.odb $dir [list $dir/netlist/changed_nets.txt $dir/repair/repaired_nets.txt] \
    [list $dir/place/new_cells.txt $dir/repair/repaired_cells.txt] 1 ""
say "route stage done"
EOF
route_change() {
    env STAGE_ROOT="$root" STAGE_CASE="$1" STAGE_SDC="$route_cases/route_block.sdc" STAGE_ECO_SDC="$2" \
        STAGE_CONFIG="$route_cases/route_block.mk" tclsh "$route_work/stage.tcl"
}

# Count the violations of a routed case, taking its released nets as changed
route_result() {
    local folder=$1
    released_names "$folder" > "$folder/released_names.txt"
    env RESULT_ODB="$folder/route/routed.odb" RESULT_DRC="$folder/route/route_drc.rpt" \
        RESULT_NETS="$folder/netlist/changed_nets.txt $folder/released_names.txt" RESULT_CELLS="$folder/place/new_cells.txt" \
        RESULT_DEF="$folder/routed.def" openroad -no_splash -no_init -exit "$route_work/result.tcl"
}

released_names() {
    local path=$1/route/released_nets.tsv
    [ -e "$path" ] || return 0
    awk -F '\t' '!(NR == 1 && $1 == "net") && NF { print $1 }' "$path"
}

# Check that a route list does not name an object. A list that the route did
# not write names nothing.
not_listed() {
    local path=$1 name=$2
    if [ ! -e "$path" ]; then
        echo "$(basename "$path") was not written, so $name is not listed"
        return 0
    fi
    if awk -F '\t' -v name="$name" '$1 == name { print "listed: " $0; found = 1 } END { exit found }' "$path"; then
        echo "$name is not listed in $(basename "$path")"
        return 0
    fi
    return 1
}

# Check that released_nets.tsv lists exactly the given net, with a reason
released_alone() {
    local path=$1 name=$2
    [ -r "$path" ] || { echo "$path cannot be read"; return 2; }
    awk -F '\t' -v name="$name" '
        NR == 1 && $1 == "net" { next }
        !NF { next }
        $1 == name && NF == 2 && $2 != "" { print "released: " $1 ": " $2; found++; next }
        { print "unexpected row: " $0; bad = 1 }
        END { if (found != 1) print found + 0 " rows for " name; exit (bad || found != 1) }' "$path"
}

check eco_route_block 0 openroad -no_splash -no_init -exit "$route_work/block.tcl"
check_says eco_route_block_stubs 0 "2 stubs added" add_stubs
check eco_route_block_shorted 0 openroad -no_splash -no_init -exit "$route_work/shorted.tcl"
place_change() {
    env CHANGE_BLOCK="$route_work/block.odb" CHANGE_UNDER="$1" CHANGE_OUT="$2" \
        openroad -no_splash -no_init -exit "$route_work/change.tcl"
}

# Clear a short at the new cell against a clock wire by moving the cell
clock=$route_work/clock
check_says eco_route_clock_change 0 "under the Metal2 wire of clk" place_change clk "$clock"
check eco_route_clock_move 0 route_change "$clock" "$route_cases/route_block.sdc"
check_says eco_route_clock_clear 0 ", 0 of the change and 1 in untouched wiring" route_result "$clock"
check_says eco_route_clock_moved 0 "eco_buffer moved from" \
    env MOVED_ODB="$clock/route/routed.odb" MOVED_TSV="$clock/route/moved_cells.tsv" MOVED_CELL=eco_buffer \
    MOVED_FROM="$(cat "$clock/placed_at.txt" 2> /dev/null)" openroad -no_splash -no_init -exit "$route_work/moved.tcl"
check eco_route_clock_not_released 0 not_listed "$clock/route/released_nets.tsv" clk
check_says eco_route_clock_wires 0 "PASS" \
    tclsh scripts/wire_check.tcl "$route_work/block.def" "$clock/routed.def" "$clock/netlist/changed_nets.txt"

# Clear a short at the new cell against a kept signal wire by releasing that net
signal=$route_work/signal
check_says eco_route_release_change 0 "under the Metal2 wire of d" place_change d "$signal"
check eco_route_release_signal 0 route_change "$signal" "$route_cases/route_block.sdc"
check_says eco_route_release_clear 0 ", 0 of the change and 1 in untouched wiring" route_result "$signal"
check_says eco_route_release_listed 0 "released: d: " released_alone "$signal/route/released_nets.tsv" d
check eco_route_release_not_moved 0 not_listed "$signal/route/moved_cells.tsv" eco_buffer
check_says eco_route_release_rerouted 1 "d: its wires differ" \
    tclsh scripts/wire_check.tcl "$route_work/block.def" "$signal/routed.def" "$signal/netlist/changed_nets.txt"
check_says eco_route_release_wires 0 "wire_check: released: d: " \
    tclsh scripts/wire_check.tcl "$route_work/block.def" "$signal/routed.def" "$signal/netlist/changed_nets.txt" \
    "$signal/route/released_nets.tsv"

# Move the new cell instead when the constraints mark that signal net dont-touch
kept=$route_work/dont_touch
check_says eco_route_dont_touch_change 0 "under the Metal2 wire of d" place_change d "$kept"
check eco_route_dont_touch_move 0 route_change "$kept" "$route_cases/route_block_dont_touch.sdc"
check_says eco_route_dont_touch_clear 0 ", 0 of the change and 1 in untouched wiring" route_result "$kept"
check_says eco_route_dont_touch_moved 0 "eco_buffer moved from" \
    env MOVED_ODB="$kept/route/routed.odb" MOVED_TSV="$kept/route/moved_cells.tsv" MOVED_CELL=eco_buffer \
    MOVED_FROM="$(cat "$kept/placed_at.txt" 2> /dev/null)" openroad -no_splash -no_init -exit "$route_work/moved.tcl"
check eco_route_dont_touch_not_released 0 not_listed "$kept/route/released_nets.tsv" d
check_says eco_route_dont_touch_wires 0 "PASS" \
    tclsh scripts/wire_check.tcl "$route_work/block.def" "$kept/routed.def" "$kept/netlist/changed_nets.txt"
