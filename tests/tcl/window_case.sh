#!/usr/bin/env bash
# Paths of an endpoint within its budget
# Usage: tests/tcl/window_case.sh WORK (needs openroad, FLOW_HOME, PDK_ROOT, and pdnaug as PDNAUG or in BUILD/engine)

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/tcl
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

# Print the setup paths of out at slow in a path table, and expect one through the net
listed() {
    local table=$1 net=$2
    [ -f "$table" ] || { echo "no table $table"; return 2; }
    awk -F '\t' -v net="$net" '
        NR > 1 && $1 == "out" && $2 == "func" && $3 == "slow" && $4 == "setup" {
            rows++
            print $5 "\t" $6
            if ((" " $6 " ") ~ (" " net " ")) found = 1
        }
        END {
            printf "%d setup paths of out at slow, %s through %s\n", rows, found ? "one" : "none", net
            exit !found
        }' "$table"
}

# Expect the worst path through m3, which only the path from p3 takes, to lie
# within 3 ps of out's worst setup slack at slow and behind the paths from
# p0, p1 and p2, as the net table gives them
behind() {
    local table=$1
    [ -f "$table" ] || { echo "no table $table"; return 2; }
    awk -F '\t' '
        NR == 1 { for (i = 1; i <= NF; i++) column[$i] = i; next }
        { slack[$1] = $column["setup_slack_ns"] }
        END {
            for (net in slack) if (net ~ /^(out|m3|n0|n1|n2)$/) seen++
            if (seen != 5) { print "the net table lacks out, m3, n0, n1 or n2"; exit 2 }
            printf "out %s, n0 %s, n1 %s, n2 %s, m3 %s ns\n", slack["out"], slack["n0"], slack["n1"], slack["n2"], slack["m3"]
            exit !(slack["m3"] - slack["out"] <= 0.003 && slack["m3"] > slack["n0"] && slack["m3"] > slack["n1"] && slack["m3"] > slack["n2"])
        }' "$table"
}

# Ask the engine about the strap of the change list on the exported block.
# With "nets", expect each net of the path from p3 to be charged within its
# own slack less the guard and the three together beyond it; with "refused",
# expect check_coupling to refuse the strap.
cat > "$work/strap.tcl" <<'EOF'
lassign $argv lefs def nets paths expected
read_lef [file join $lefs sg13g2_tech.lef]
read_lef [file join $lefs sg13g2_stdcell.lef]
read_def $def
read_budgets -nets $nets -paths $paths
read_coupling kit/sg13g2_coupling.tsv

set guard 0.05
set stream [open $nets r]
gets $stream header
set columns [split $header \t]
while {[gets $stream line] >= 0} {
    foreach name $columns value [split $line \t] { dict set budget [lindex [split $line \t] 0] $name $value }
}
close $stream

set answer [check_coupling -net VDD -layer Metal3 -box {14.25 9.56 69.75 9.76}]
puts "check_coupling: $answer"
set verdict [dict get $answer verdict]
set sum 0.0
set fits 1
foreach net {p3 m3 n3} {
    set added [expr {[dict exists [dict get $answer added_ff] $net] ? [dict get [dict get $answer added_ff] $net] : 0.0}]
    set delay [expr {2 * [dict get $budget $net drive_kohm] * $added / 1000.0}]
    set room [expr {[dict get $budget $net setup_slack_ns] - $guard}]
    puts [format "%s: %.3f fF, %.4f ns against its own %.4f ns" $net $added $delay $room]
    set sum [expr {$sum + $delay}]
    if {$added <= 0 || $delay >= $room} { set fits 0 }
}
set room [expr {[dict get $budget m3 setup_slack_ns] - $guard}]
puts [format "path from p3: %.4f ns against %.4f ns, verdict '%s'" $sum $room $verdict]
if {$expected eq "nets"} { exit [expr {!($fits && $sum > $room)}] }
exit [expr {$verdict eq "ok"}]
EOF

# Print the given-back table, and expect the strap in it for a coupling budget
given_back() {
    local table=$1
    [ -f "$table" ] || { echo "no table $table"; return 2; }
    awk -F '\t' '
        NR > 1 { print $1 " " $2 ": " $NF; if ($1 == "pdnaug_1" && $NF ~ /^coupling budget/) found = 1 }
        END { print found ? "the strap is given back for a coupling budget" : "the strap is not given back for a coupling budget"; exit !found }' "$table"
}

lefs=${FLOW_HOME:-/missing}/platforms/ihp-sg13g2/lef
modes="func $cases/window_case.sdc"
power=$cases/window_case_power.tsv

# Build the block and export it
cat > "$work/block.tcl" <<EOF
read_lef $lefs/sg13g2_tech.lef
read_lef $lefs/sg13g2_stdcell.lef
read_def $cases/window_case.def
write_db $work/start.odb
puts "wrote start.odb"
EOF
# The rows of a path table after its header, in the export's order: endpoint, mode,
# corner, check, slack and nets
sorted_by_endpoint() {
    tail -n +2 "$1" | LC_ALL=C sort -c -t "$(printf '\t')" -k1,1 -k2,2 -k3,3 -k4,4 -k5,5g -k6
}

check window_case_block 0 openroad -no_splash -no_init -exit "$work/block.tcl"
check window_case_export 0 env PDNAUG_ODB="$work/start.odb" PDNAUG_OUT="$work/export" PDNAUG_MODES="$modes" \
    PDNAUG_POWER="func slow $power func fast $power" openroad -no_splash -no_init -exit tcl/export.tcl
check window_case_paths_sorted 0 sorted_by_endpoint "$work/export/paths.tsv"
check window_case_p3_behind_three 0 behind "$work/export/nets.tsv"

# Expect the path from p3 in the path table
check window_case_lists_p3 0 listed "$work/export/paths.tsv" m3

# Write the path table as it must be, with that path added by hand, as a
# control of the engine's own part. The row takes the window of out's other rows.
window=$(awk -F '\t' '$1 == "out" && $2 == "func" && $3 == "slow" && $4 == "setup" { print $7; exit }' "$work/export/paths.tsv")
{ cat "$work/export/paths.tsv"
  awk -F '\t' -v window="${window:-inf}" '$1 == "m3" { printf "out\tfunc\tslow\tsetup\t%s\tp3 m3 n3 j out\t%s\n", $7, window }' "$work/export/nets.tsv"
} > "$work/paths_with_p3.tsv"
check window_case_control_lists_p3 0 listed "$work/paths_with_p3.tsv" m3

# A VDD strap on Metal3 runs one track beside the wires of p3, m3 and n3.
# Each net alone fits its own slack, the path from p3 does not.
check window_case_strap_per_net 0 "$pdnaug" "$work/strap.tcl" "$lefs" "$work/export/block.def" \
    "$work/export/nets.tsv" "$work/export/paths.tsv" nets
check window_case_strap_refused 0 "$pdnaug" "$work/strap.tcl" "$lefs" "$work/export/block.def" \
    "$work/export/nets.tsv" "$work/export/paths.tsv" refused
check window_case_control_strap_refused 0 "$pdnaug" "$work/strap.tcl" "$lefs" "$work/export/block.def" \
    "$work/export/nets.tsv" "$work/paths_with_p3.tsv" refused

# Write the judge's voltages from the engine's own solve of the start, since
# calibration is not under test here
cat > "$work/voltages.tcl" <<EOF
read_lef $lefs/sg13g2_tech.lef
read_lef $lefs/sg13g2_stdcell.lef
read_def $work/export/block.def
read_power -mode func -corner slow $work/export/power_func_slow.tsv
analyze_grid -mode func -corner slow
set instances {}
set stream [open $power r]
gets \$stream
while {[gets \$stream line] >= 0} { lappend instances [lindex [split \$line \t] 0] }
close \$stream
foreach net {VDD VSS} key {vdd_mv vss_mv} {
    set stream [open $work/\$net.voltage.csv w]
    puts \$stream "Instance,Terminal,Voltage"
    foreach instance \$instances {
        set millivolts [dict get [instance_drop \$instance -mode func -corner slow] \$key]
        set volts [expr {\$net eq "VDD" ? 1.08 - \$millivolts / 1000.0 : \$millivolts / 1000.0}]
        puts \$stream [format "%s,%s,%.9f" \$instance \$net \$volts]
    }
    close \$stream
}
puts "wrote VDD.voltage.csv and VSS.voltage.csv"
EOF
check window_case_voltages 0 "$pdnaug" "$work/voltages.tcl"

# Offer the strap to a plan as an earlier addition, and expect it given back
# for a coupling budget, with the exported table and with the control
sed -e "s/@BLOCK_DEF_SHA256@/$(sha256sum "$work/export/block.def" | cut -d ' ' -f 1)/" \
    -e "s/@TECH_LEF_SHA256@/$(sha256sum "$lefs/sg13g2_tech.lef" | cut -d ' ' -f 1)/" \
    "$cases/window_case.chg.in" > "$work/strap.def"
plan=(tcl/plan.tcl -def "$work/export/block.def" -lef "$lefs/sg13g2_tech.lef" -lef "$lefs/sg13g2_stdcell.lef"
      -power "func slow $work/export/power_func_slow.tsv" -power "func fast $work/export/power_func_fast.tsv"
      -nets "$work/export/nets.tsv" -coupling kit/sg13g2_coupling.tsv -reach kit/sg13g2_reach.tsv -rules kit/sg13g2_rules.tcl
      -judge "func VDD $work/VDD.voltage.csv" -judge "func VSS $work/VSS.voltage.csv" -release "$work/strap.def")
check window_case_plan 0 "$pdnaug" "${plan[@]}" -paths "$work/export/paths.tsv" -out "$work/plan"
check window_case_strap_given_back 0 given_back "$work/plan/report/given_back.tsv"
check window_case_control_plan 0 "$pdnaug" "${plan[@]}" -paths "$work/paths_with_p3.tsv" -out "$work/control"
check window_case_control_given_back 0 given_back "$work/control/report/given_back.tsv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
