#!/usr/bin/env bash
# Reference register of the port delays
# Usage: tests/tcl/portref_case.sh WORK (needs openroad, FLOW_HOME, PDK_ROOT and the signoff SDC helpers)

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/tcl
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

# Print the reference pins that a timing session's write_sdc shows, and expect them
references() {
    local sdc=$1 expected=$2
    [ -f "$sdc" ] || { echo "no SDC $sdc"; return 2; }
    local pins
    pins=$(sed -n 's/.*-reference_pin \[get_pins {\([^}]*\)}\].*/\1/p' "$sdc" | sort -u | tr '\n' ' ')
    echo "$sdc refers to '${pins% }', expected '$expected'"
    [ "${pins% }" = "$expected" ]
}

# Expect the rows of verify's table that got worse to be exactly the given items
worse_items() {
    local table=$1 expected=$2
    [ -f "$table" ] || { echo "no table $table"; return 2; }
    local items
    items=$(awk -F '\t' 'NR > 1 && $6 == "worse" { print $1 "/" $2 "/" $3 }' "$table" | tr '\n' ' ')
    echo "worse in $table: '${items% }', expected '$expected'"
    [ "${items% }" = "$expected" ]
}

lefs=${FLOW_HOME:-/missing}/platforms/ihp-sg13g2/lef
modes="func $cases/portref_case.sdc plain $cases/portref_case_plain.sdc"

# Build the block
cat > "$work/block.tcl" <<EOF
read_lef $lefs/sg13g2_tech.lef
read_lef $lefs/sg13g2_stdcell.lef
read_def $cases/portref_case.def
write_db $work/start.odb
write_def $work/start.def
puts "wrote start.odb"
EOF
check portref_case_block 0 openroad -no_splash -no_init -exit "$work/block.tcl"

# Replay a VDD strap beside the clock net of fD, the latest register, and a
# VSS strap far from every signal net
for list in near far; do
    sed -e "s/@BLOCK_DEF_SHA256@/$(sha256sum "$work/start.def" | cut -d ' ' -f 1)/" \
        -e "s/@TECH_LEF_SHA256@/$(sha256sum "$lefs/sg13g2_tech.lef" | cut -d ' ' -f 1)/" \
        "$cases/portref_$list.chg.in" > "$work/${list}_changes.def"
    check portref_case_apply_$list 0 env PDNAUG_ODB="$work/start.odb" PDNAUG_CHANGES="$work/${list}_changes.def" \
        PDNAUG_OUT="$work/apply_$list" PDNAUG_GDS=0 openroad -no_splash -no_init -exit tcl/apply.tcl
done

# Expect verify to fail on the near strap, which delays fD's clock so far that
# the mean arrival passes midway between fB and fC
check portref_case_verify_fails 1 env PDNAUG_ODB="$work/apply_near/augmented.odb" PDNAUG_START_ODB="$work/start.odb" \
    PDNAUG_OUT="$work/verify_near" PDNAUG_MODES="$modes" openroad -no_splash -no_init -exit tcl/verify.tcl
for corner in slow fast; do
    check portref_case_start_${corner}_fB 0 references "$work/verify_near/start/func_$corner/effective.sdc" fB/CLK
    check portref_case_near_${corner}_fC 0 references "$work/verify_near/augmented/func_$corner/effective.sdc" fC/CLK
    check portref_case_names_out_$corner 0 grep -F \
        "FAIL func $corner reference pin of port out (max, clock clk): fB/CLK before, fC/CLK after" "$work/portref_case_verify_fails.log"
done
check portref_case_reference_alone 0 worse_items "$work/verify_near/verify.tsv" \
    "func/slow/reference_pins_changed func/fast/reference_pins_changed"
check portref_case_plain_said 0 grep -F "mode plain at slow has no port delay with a reference pin" "$work/portref_case_verify_fails.log"
check portref_case_protects_fB 0 grep -x ck_b "$work/verify_near/protect_nets.txt"
check portref_case_protects_fC 0 grep -x ck_c "$work/verify_near/protect_nets.txt"

# Expect verify to pass on the far strap, with the same reference pins
check portref_case_verify_passes 0 env PDNAUG_ODB="$work/apply_far/augmented.odb" PDNAUG_START_ODB="$work/start.odb" \
    PDNAUG_OUT="$work/verify_far" PDNAUG_MODES="$modes" openroad -no_splash -no_init -exit tcl/verify.tcl
check portref_case_far_fB 0 references "$work/verify_far/augmented/func_slow/effective.sdc" fB/CLK
check portref_case_far_kept 0 grep -F "mode func at fast keeps the reference pins of all 3 port delays" "$work/portref_case_verify_passes.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
