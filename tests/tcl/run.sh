#!/usr/bin/env bash
# Tests of the Tcl layer and the judging scripts
# Usage: tests/tcl/run.sh (needs tclsh, openroad, klayout and FLOW_HOME)

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/tcl
work=${BUILD:-$root/build}/tcl/tests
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

lef=${FLOW_HOME:-/missing}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
tiny=$cases/tiny_block.def

# Judge the drop
check drop_cut 0 tclsh scripts/worst_drop.tcl "$cases/drop/start" "$cases/drop/augmented"
check drop_below_bar 1 tclsh scripts/worst_drop.tcl "$cases/drop/start" "$cases/drop/weak"
check drop_bad_voltage 1 tclsh scripts/worst_drop.tcl "$cases/drop/start" "$cases/drop/broken"
check drop_no_run 1 tclsh scripts/worst_drop.tcl "$cases/drop/missing"

# Judge the current density
check em_within 0 tclsh scripts/em_check.tcl -lef "$lef" -def "$tiny" "$cases/em/good"
check em_over 1 tclsh scripts/em_check.tcl -lef "$lef" -def "$tiny" "$cases/em/over"
check em_over_listed 0 tclsh scripts/em_check.tcl -lef "$lef" -def "$tiny" -unfixable "$cases/em/unfixable.tsv" "$cases/em/over"
check em_bad_row 1 tclsh scripts/em_check.tcl -lef "$lef" -def "$tiny" "$cases/em/broken"

# Judge the supply shapes
check supply_exact 0 tclsh scripts/supply_diff.tcl "$tiny" "$cases/strap_changes.def" "$cases/supply/final_good.def"
check supply_strap_deleted 1 tclsh scripts/supply_diff.tcl "$tiny" "$cases/strap_changes.def" "$cases/supply/final_strap_deleted.def"
check supply_strap_moved 1 tclsh scripts/supply_diff.tcl "$tiny" "$cases/strap_changes.def" "$cases/supply/final_strap_moved.def"

# Build the small block as a database
cat > "$work/tiny.tcl" <<EOF
read_lef $lef
read_lef ${FLOW_HOME:-/missing}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_def $tiny
write_db $work/tiny.odb
write_def $work/tiny.def
puts "wrote tiny.odb"
EOF
check tiny_block 0 openroad -no_splash -no_init -exit "$work/tiny.tcl"

# Give the change list this block's hash, and another one's
hash=$(sha256sum "$work/tiny.def" | cut -d ' ' -f 1)
sed -e "s/@BLOCK_DEF_SHA256@/$hash/" -e "s/@TECH_LEF_SHA256@/$(sha256sum "$lef" | cut -d ' ' -f 1)/" \
    "$cases/strap_changes.def" > "$work/changes.def"
sed -e "s/@BLOCK_DEF_SHA256@/$(printf '%064d' 0)/" "$cases/strap_changes.def" > "$work/foreign_changes.def"

# Replay, refuse, judge and remove
check apply_replays 0 env PDNAUG_ODB="$work/tiny.odb" PDNAUG_CHANGES="$work/changes.def" PDNAUG_OUT="$work/apply" \
    openroad -no_splash -no_init -exit tcl/apply.tcl
check apply_wrote_gds 0 test -s "$work/apply/augmented.gds"
check apply_refuses_foreign 1 env PDNAUG_ODB="$work/tiny.odb" PDNAUG_CHANGES="$work/foreign_changes.def" PDNAUG_OUT="$work/refused" \
    openroad -no_splash -no_init -exit tcl/apply.tcl
check apply_refused_wrote_nothing 1 test -e "$work/refused/augmented.odb"
sed -e "s/@BLOCK_DEF_SHA256@/$(sha256sum "$work/apply/augmented.def" | cut -d ' ' -f 1)/" "$cases/strap_changes.def" > "$work/again_changes.def"
check apply_twice_refused 1 env PDNAUG_ODB="$work/apply/augmented.odb" PDNAUG_CHANGES="$work/again_changes.def" PDNAUG_OUT="$work/twice" \
    openroad -no_splash -no_init -exit tcl/apply.tcl
check applied_supply_exact 0 tclsh scripts/supply_diff.tcl "$work/tiny.def" "$work/changes.def" "$work/apply/augmented.def"
check remove_restores 0 env PDNAUG_ODB="$work/apply/augmented.odb" PDNAUG_START_DEF="$work/tiny.def" PDNAUG_OUT="$work/remove" \
    openroad -no_splash -no_init -exit tcl/remove.tcl
check remove_nothing_refused 1 env PDNAUG_ODB="$work/tiny.odb" PDNAUG_START_DEF="$work/tiny.def" PDNAUG_OUT="$work/remove_none" \
    openroad -no_splash -no_init -exit tcl/remove.tcl

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
