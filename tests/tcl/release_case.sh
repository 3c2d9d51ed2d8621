#!/usr/bin/env bash
# Replay of an earlier change list onto a rerouted block
# Usage: tests/tcl/release_case.sh WORK (needs FLOW_HOME, and pdnaug as PDNAUG or in BUILD/engine)

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:?give a work folder}
pdnaug=${PDNAUG:-${BUILD:-$root/build}/engine/pdnaug}
rm -rf "$work"
mkdir -p "$work"
cd "$root"

passed=0
failed=0

# Run one case and compare its exit status with the expected one
check() {
    local name=$1 expected=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq "$expected" ]; then
        passed=$((passed + 1))
        echo "PASS $name: $(tail -n 1 "$work/$name.log")"
    else
        failed=$((failed + 1))
        echo "FAIL $name: exit $status, expected $expected, see $work/$name.log"
    fi
}

# Print the rows of a given-back table, and expect exactly one, for the
# addition and with the reason given
given_back() {
    local table=$1 addition=$2 reason=$3
    [ -f "$table" ] || { echo "no table $table"; return 2; }
    local rows
    rows=$(awk -F '\t' 'NR > 1 { print $1 ": " $NF }' "$table")
    echo "given back: ${rows:-none}"
    [ "$(awk 'NR > 1' "$table" | wc -l)" -eq 1 ] && [ "$rows" = "$addition: $reason" ]
}

# Expect every addition of the old list but the one given to stand in the new
# list under its own number with the same statements
cat > "$work/kept.tcl" <<'EOF'
lassign $argv old new skipped
proc statements {path} {
    set stream [open $path r]
    set lines [split [read $stream] \n]
    close $stream
    set result {}
    set name ""
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^# (pdnaug_\d+) } $line -> name]} continue
        if {$name ne "" && [regexp {^(\+ ROUTED|NEW) (.*)$} $line -> - statement]} { dict lappend result $name $statement }
        set name ""
    }
    return $result
}
set before [statements $old]
set after [statements $new]
set missing {}
foreach name [dict keys $before] {
    if {$name eq $skipped} continue
    if {![dict exists $after $name] || [dict get $after $name] ne [dict get $before $name]} { lappend missing $name }
}
puts "[expr {[dict size $before] - [llength $missing] - ($skipped ne "")}] of [dict size $before] old additions kept\
      unchanged, [dict size $after] in the new list, missing: [expr {[llength $missing] ? $missing : "none"}]"
if {$skipped ne "" && [dict exists $after $skipped]} {
    puts "$skipped is still in the new list"
    exit 1
}
exit [expr {[llength $missing] > 0}]
EOF
kept() {
    tclsh "$work/kept.tcl" "$@"
}

# Write the small grid block and the inputs of plan for it
. "$root/tests/tcl/grid_case.sh"
grid_inputs release_case

# Plan the block with sa protected, as after a round that failed timing
echo sa > "$work/protect.txt"
check release_case_old_plan 0 "$pdnaug" "${plan[@]}" -out "$work/old" -protect "$work/protect.txt"
check release_case_old_protects_sa 0 grep -x "# protect sa" "$work/old/changes.def"

# Pick the via stack whose Metal4 pad lies farthest from every other addition
# and every signal wire, and route a new net across that pad on Metal4
cat > "$work/choose.tcl" <<'EOF'
lassign $argv list def out
proc segments {path pattern} {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    return [regexp -all -inline -line $pattern $text]
}
set name ""
set kinds {}
set shapes {}
set pads {}
set stream [open $list r]
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {[regexp {^# (pdnaug_\d+) (\S+)$} $line -> name kind]} {
        dict set kinds $name $kind
        continue
    }
    if {[regexp {^(?:\+ ROUTED|NEW) (\S+) \d+ \+ SHAPE \S+ \( (\d+) (\d+) \) \( (\d+) (\d+) \)$} $line -> layer x1 y1 x2 y2]} {
        lappend shapes [list $name $x1 $y1 $x2 $y2]
    } elseif {[regexp {^(?:\+ ROUTED|NEW) (\S+) 0 \+ SHAPE \S+ \( (\d+) (\d+) \) (\S+)$} $line -> layer x y via]} {
        lappend shapes [list $name $x $y $x $y]
        if {[dict get $kinds $name] eq "via_stack" && [string match pdnaug_Via4_* $via]} { lappend pads [list $name $x $y] }
    }
}
close $stream
foreach {- x1 y1 x2 y2} [segments $def {^\s*- \S+ \+ ROUTED \S+ \( (\d+) (\d+) \) \( (\d+) (\d+) \)}] {
    lappend shapes [list - $x1 $y1 $x2 $y2]
}
set best {}
foreach pad $pads {
    lassign $pad name x y
    set clearance Inf
    foreach shape $shapes {
        lassign $shape owner x1 y1 x2 y2
        if {$owner eq $name} continue
        set dx [expr {max(min($x1, $x2) - $x, $x - max($x1, $x2), 0)}]
        set dy [expr {max(min($y1, $y2) - $y, $y - max($y1, $y2), 0)}]
        set clearance [expr {min($clearance, hypot($dx, $dy))}]
    }
    if {$best eq "" || $clearance > [lindex $best 3]} { set best [list $name $x $y $clearance] }
}
if {$best eq "" || [lindex $best 3] < 3000} {
    puts "no via stack of $list lies 3 um clear of every other shape ([llength $pads] pads)"
    exit 1
}
lassign $best name x y clearance
set stream [open $out w]
puts $stream "$name $x $y"
close $stream
puts "crossing $name at ($x $y), [expr {$clearance / 1000.0}] um clear of every other shape"
EOF
check release_case_choose 0 tclsh "$work/choose.tcl" "$work/old/changes.def" "$work/grid.def" "$work/crossing.txt"
read -r crossed x y < "$work/crossing.txt" || { crossed=none; x=0; y=0; }

# Write the rerouted block, with the new net and its budget
sed -e "s/^NETS 6 ;/NETS 7 ;/" \
    -e "s/^END NETS/    - eco_cross + ROUTED Metal4 ( $x $((y - 1200)) ) ( $x $((y + 1200)) ) ;\nEND NETS/" \
    "$work/grid.def" > "$work/rerouted.def"
check release_case_rerouted 0 grep -F "eco_cross + ROUTED Metal4" "$work/rerouted.def"
{ cat "$grid/grid_nets.tsv"; printf 'eco_cross\t0\t0\t40\t0.4\t1.5\t0.50\t0.50\n'; } > "$work/rerouted_nets.tsv"

# Plan the rerouted block with the old list: exactly the crossed stack is
# given back with its reason, every other old addition is kept as it was,
# the old protection holds, and the plan reaches its target again
eco=("${plan[@]}" -def "$work/rerouted.def" -nets "$work/rerouted_nets.tsv" -release "$work/old/changes.def")
check release_case_eco_plan 0 "$pdnaug" "${eco[@]}" -out "$work/eco"
check release_case_gives_back_one 0 given_back "$work/eco/report/given_back.tsv" "$crossed" \
    "conflict with a wire of net eco_cross on Metal4"
check release_case_keeps_the_rest 0 kept "$work/old/changes.def" "$work/eco/changes.def" "$crossed"
check release_case_protects_sa 0 grep -E "^read_changes: .* 1 nets protected, 0 protected nets no longer in the block" \
    "$work/release_case_eco_plan.log"
check release_case_eco_list_protects_sa 0 grep -x "# protect sa" "$work/eco/changes.def"
check release_case_target_met 0 grep -F "stop {target met}" "$work/release_case_eco_plan.log"

# Route instead a net of a failing path 1.5 um beside the same pad, clear of
# its spacing: the pad is given back for that net's keep-out or budget, and
# nothing for a conflict
sed -e "s/^NETS 6 ;/NETS 7 ;/" \
    -e "s/^END NETS/    - eco_near + ROUTED Metal4 ( $((x + 1500)) $((y - 1200)) ) ( $((x + 1500)) $((y + 1200)) ) ;\nEND NETS/" \
    "$work/grid.def" > "$work/near.def"
{ cat "$grid/grid_nets.tsv"; printf 'eco_near\t0\t0\t40\t0.4\t1.5\t-0.01\t0.50\n'; } > "$work/near_nets.tsv"
{ cat "$grid/grid_paths.tsv"; printf 'eco_end/D\tfunc\tslow\tsetup\t-0.01\teco_near\tinf\n'; } > "$work/near_paths.tsv"
check release_case_near_plan 0 "$pdnaug" "${plan[@]}" -def "$work/near.def" -nets "$work/near_nets.tsv" \
    -paths "$work/near_paths.tsv" -release "$work/old/changes.def" -out "$work/near"
check release_case_near_gives_back 0 grep -E "^$crossed\s.*\s(keep-out|coupling budget)" "$work/near/report/given_back.tsv"
check release_case_near_no_conflict 1 grep -E "conflict|spacing to" "$work/near/report/given_back.tsv"

# Replay it onto the block it was planned on: nothing is given back, so the
# checks above must fail there
check release_case_control_plan 0 "$pdnaug" "${plan[@]}" -release "$work/old/changes.def" -out "$work/control"
check release_case_control_caught 1 given_back "$work/control/report/given_back.tsv" "$crossed" \
    "conflict with a wire of net eco_cross on Metal4"
check release_case_control_keeps_all 0 kept "$work/old/changes.def" "$work/control/changes.def" ""
check release_case_control_keeps_crossed 1 kept "$work/old/changes.def" "$work/control/changes.def" "$crossed"

# Refuse an earlier list together with -changes
check release_case_with_changes_refused 1 "$pdnaug" "${plan[@]}" -release "$work/old/changes.def" \
    -changes "$work/old/changes.def" -out "$work/refused"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
