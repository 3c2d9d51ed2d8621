#!/usr/bin/env bash
# Paths of an endpoint within its window
# Usage: tests/tcl/path_window_case.sh WORK (needs openroad, FLOW_HOME, PDK_ROOT, and pdnaug as PDNAUG or in BUILD/engine)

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

# Expect a phrase in a log
check_says() {
    local name=$1 phrase=$2
    shift 2
    check "$name" 0 grep -F -- "$phrase" "$@"
}

# Print the setup rows of out at slow, and expect the given number through the net
rows_through() {
    local table=$1 net=$2 expected=$3
    [ -f "$table" ] || { echo "no table $table"; return 2; }
    awk -F '\t' -v net="$net" -v expected="$expected" '
        NR == 1 { for (i = 1; i <= NF; i++) column[$i] = i; next }
        $1 == "out" && $3 == "slow" && $4 == "setup" {
            rows++
            print $column["slack_ns"] "\t" $column["window_ns"] "\t" $column["nets"]
            if ((" " $column["nets"] " ") ~ (" " net " ")) through++
        }
        END {
            printf "%d setup rows of out at slow, %d through %s, expected %d\n", rows, through, net, expected
            exit (through != expected)
        }' "$table"
}

# Keep the three worst paths of each endpoint, as a fixed count of three
# wrote them, and leave out the fan-in cone rows of cut endpoints
three_worst() {
    local table=$1
    head -n 1 "$table"
    awk -F '\t' 'NR > 1 && $7 != "inf"' "$table" | sort -t "$(printf '\t')" -k1,4 -k5,5g |
        awk -F '\t' '{ key = $1 FS $2 FS $3 FS $4; if (++seen[key] <= 3) print }'
}

# Ask the engine about a VDD strap on Metal3 between the wires of in3 and n3,
# 50 um long, and expect its verdict and the net that it names
cat > "$work/strap.tcl" <<'EOF'
lassign $argv lefs def nets paths expected
read_lef [file join $lefs sg13g2_tech.lef]
read_lef [file join $lefs sg13g2_stdcell.lef]
read_def $def
read_budgets -nets $nets -paths $paths
read_coupling kit/sg13g2_coupling.tsv
set answer [check_coupling -net VDD -layer Metal3 -box {30 9.56 80 9.76}]
puts "check_coupling: $answer"
set result "[dict get $answer verdict] [dict get $answer names]"
puts "verdict '$result', expected '$expected'"
exit [expr {$result ne $expected}]
EOF

lefs=${FLOW_HOME:-/missing}/platforms/ihp-sg13g2/lef
modes="func $cases/path_window.sdc"
power=$cases/path_window_power.tsv

# Build the block and export it
cat > "$work/block.tcl" <<EOF
read_lef $lefs/sg13g2_tech.lef
read_lef $lefs/sg13g2_stdcell.lef
read_def $cases/path_window.def
write_db $work/start.odb
puts "wrote start.odb"
EOF
check path_window_block 0 openroad -no_splash -no_init -exit "$work/block.tcl"
check path_window_export 0 env PDNAUG_ODB="$work/start.odb" PDNAUG_OUT="$work/export" PDNAUG_MODES="$modes" \
    PDNAUG_POWER="func slow $power func fast $power" openroad -no_splash -no_init -exit tcl/export.tcl

# Expect all four paths of out at slow, the one through in3 being the fourth
check path_window_lists_four 0 rows_through "$work/export/paths.tsv" t01 2
check path_window_lists_in3 0 rows_through "$work/export/paths.tsv" in3 1

# Each net of the strap stays within its own slack, the path from in3 does not
check path_window_strap_refused 0 "$pdnaug" "$work/strap.tcl" "$lefs" "$work/export/block.def" \
    "$work/export/nets.tsv" "$work/export/paths.tsv" "path slack out"
three_worst "$work/export/paths.tsv" > "$work/three.tsv"
check path_window_three_leave_in3 0 rows_through "$work/three.tsv" in3 0
check path_window_three_accept 0 "$pdnaug" "$work/strap.tcl" "$lefs" "$work/export/block.def" \
    "$work/export/nets.tsv" "$work/three.tsv" "ok "

# Expect out's hold paths at slow cut at the window's width and reported
check_says path_window_width_reported "cut the hold paths of 1 endpoints of mode func at slow at the window's width" \
    "$work/path_window_export.log"
check path_window_width_listed 0 grep -P "^out\tfunc\tslow\thold\t.*\twidth\t11$" "$work/export/path_cuts.tsv"

# Cut out's setup paths at two, and expect the cut reported and the strap
# still refused through the row of out's fan-in cone
check path_window_count_export 0 env PDNAUG_ODB="$work/start.odb" PDNAUG_OUT="$work/count" PDNAUG_MODES="$modes" \
    PDNAUG_POWER="func slow $power func fast $power" PDNAUG_PATH_COUNT=2 PDNAUG_PATH_COUNT_MAX=2 \
    openroad -no_splash -no_init -exit tcl/export.tcl
check_says path_window_count_reported "cut the setup paths of 1 endpoints of mode func at slow at the path count" \
    "$work/path_window_count_export.log"
check path_window_count_cone 0 rows_through "$work/count/paths.tsv" in3 1
check path_window_count_refused 0 "$pdnaug" "$work/strap.tcl" "$lefs" "$work/count/block.def" \
    "$work/count/nets.tsv" "$work/count/paths.tsv" "path slack out"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
