#!/usr/bin/env bash
# Extraction of the reach charge block with and without its strap
# Usage: tests/tcl/reach_charge_case.sh WORK (needs openroad, FLOW_HOME and PDK_ROOT)

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:?give a work folder}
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

# Print a net's total capacitance in two SPEFs, scaled by their units, and
# expect it to change (changed) or to stay exactly (same)
cat > "$work/compare.tcl" <<'EOF'
lassign $argv net before after expected
proc total {path net} {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    if {![regexp -line {^\*C_UNIT ([0-9.eE+-]+) PF$} $text -> unit]} { error "$path: no *C_UNIT in pF" }
    if {![regexp -line "^\\*(\\d+) [string map {\\ \\\\} $net]\$" $text -> index]} { error "$path: no name for $net" }
    if {![regexp -line "^\\*D_NET \\*$index (\\S+)\$" $text -> value]} { error "$path: no *D_NET of $net" }
    return [expr {$value * $unit * 1000.0}]
}
set old [total $before $net]
set new [total $after $net]
puts [format "%s: %.5f fF before, %.5f fF after, %+.5f fF" $net $old $new [expr {$new - $old}]]
exit [expr {$expected eq "changed" ? $old == $new : $old != $new}]
EOF
compare() {
    tclsh "$work/compare.tcl" "$@"
}

lefs=${FLOW_HOME:-/missing}/platforms/ihp-sg13g2/lef
rules=${PDK_ROOT:-/missing}/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Write the block bare and covered, each without and with the strap, and
# extract each at the slow corner as verify does
for covered in 0 1; do
    for strap in 0 1; do
        name=block_${covered}_$strap
        cat > "$work/$name.tcl" <<EOF
source $root/tests/cases/engine/charge_block.tcl
read_lef $lefs/sg13g2_tech.lef
read_lef $lefs/sg13g2_stdcell.lef
read_def [write_charge_block $work/$name.def $covered $strap]
write_db $work/$name.odb
puts "wrote $name.odb"
EOF
        check reach_charge_case_$name 0 openroad -no_splash -no_init -exit "$work/$name.tcl"
        check reach_charge_case_extract_$name 0 env PDNAUG_ODB="$work/$name.odb" PDNAUG_SPEF="$work/$name.spef" \
            PDNAUG_RULES="$rules" PDNAUG_SCALE=1.12 PDNAUG_LEF="$lefs/sg13g2_tech.lef" \
            openroad -no_splash -no_init -threads 1 -exit tcl/extract.tcl
    done
done

# Expect the strap to change w on the bare block and nothing where Metal4 covers w
check reach_charge_case_bare_changed 0 compare w "$work/block_0_0.spef" "$work/block_0_1.spef" changed
check reach_charge_case_covered_same 0 compare w "$work/block_1_0.spef" "$work/block_1_1.spef" same

# Expect the comparison to fail when told the opposite
check reach_charge_case_bare_same_caught 1 compare w "$work/block_0_0.spef" "$work/block_0_1.spef" same
check reach_charge_case_covered_changed_caught 1 compare w "$work/block_1_0.spef" "$work/block_1_1.spef" changed

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
