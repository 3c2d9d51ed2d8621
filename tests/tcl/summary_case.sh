#!/usr/bin/env bash
# Protection of endpoints behind a worse summary figure
# Usage: tests/tcl/summary_case.sh WORK (needs openroad, FLOW_HOME and PDK_ROOT)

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

# Expect the rows of verify's table that got worse to be exactly the given items
worse_items() {
    local table=$1 expected=$2
    [ -f "$table" ] || { echo "no table $table"; return 2; }
    local items
    items=$(awk -F '\t' 'NR > 1 && $6 == "worse" { print $1 "/" $2 "/" $3 }' "$table" | tr '\n' ' ')
    echo "worse in $table: '${items% }', expected '$expected'"
    [ "${items% }" = "$expected" ]
}

# Print an endpoint's setup slack before and after, and expect it to have
# lost more than nothing and less than the floor's 1 ps, while negative
lost_below_floor() {
    local run=$1 endpoint=$2
    local files="$run/start/func_slow/endpoints.tsv $run/augmented/func_slow/endpoints.tsv"
    for file in $files; do [ -f "$file" ] || { echo "no table $file"; return 2; }; done
    awk -F '\t' -v endpoint="$endpoint" '
        FNR == 1 { table++; next }
        $1 == endpoint { slack[table] = $2 }
        END {
            if (!(1 in slack) || !(2 in slack)) { print endpoint " is missing from a table"; exit 2 }
            lost = (slack[1] - slack[2]) * 1000
            printf "%s setup slack %s ns before, %s ns after, lost %.3f ps\n", endpoint, slack[1], slack[2], lost
            exit !(slack[2] < 0 && lost > 0 && lost < 1)
        }' $files
}

lefs=${FLOW_HOME:-/missing}/platforms/ihp-sg13g2/lef
modes="func $cases/summary_case.sdc"

# Build the block
cat > "$work/block.tcl" <<EOT
read_lef $lefs/sg13g2_tech.lef
read_lef $lefs/sg13g2_stdcell.lef
read_def $cases/summary_case.def
write_db $work/start.odb
write_def $work/start.def
puts "wrote start.odb"
EOT
check summary_case_block 0 openroad -no_splash -no_init -exit "$work/block.tcl"

# Replay a short VDD strap two tracks below nb, on the second worst path
sed -e "s/@BLOCK_DEF_SHA256@/$(sha256sum "$work/start.def" | cut -d ' ' -f 1)/" \
    -e "s/@TECH_LEF_SHA256@/$(sha256sum "$lefs/sg13g2_tech.lef" | cut -d ' ' -f 1)/" \
    "$cases/summary_case.chg.in" > "$work/changes.def"
check summary_case_apply 0 env PDNAUG_ODB="$work/start.odb" PDNAUG_CHANGES="$work/changes.def" \
    PDNAUG_OUT="$work/apply" PDNAUG_GDS=0 openroad -no_splash -no_init -exit tcl/apply.tcl

# Expect verify to fail on setup TNS alone at both corners, with no endpoint
# past its floor
check summary_case_verify_fails 1 env PDNAUG_ODB="$work/apply/augmented.odb" PDNAUG_START_ODB="$work/start.odb" \
    PDNAUG_OUT="$work/verify" PDNAUG_MODES="$modes" openroad -no_splash -no_init -exit tcl/verify.tcl
check summary_case_out_b_lost_little 0 lost_below_floor "$work/verify" out_b
check summary_case_tns_alone 0 worse_items "$work/verify/verify.tsv" "func/slow/setup_tns_ns func/fast/setup_tns_ns"
for corner in slow fast; do
    check summary_case_says_$corner 0 grep -F "func $corner setup_tns_ns: protecting the paths of 1 endpoints that lost slack" \
        "$work/summary_case_verify_fails.log"
done

# Expect out_b's path in the list and nothing of out_a's
for net in in_b nb out_b; do
    check summary_case_protects_$net 0 grep -x $net "$work/verify/protect_nets.txt"
done
for net in in_a na out_a; do
    check summary_case_spares_$net 1 grep -x $net "$work/verify/protect_nets.txt"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
