# Guard and withdrawal near changed wires
# Sourced by tests/tcl/run.sh, whose check function, root, cases and work it uses

guard=$cases/guard
guard_work=$work/guard
mkdir -p "$guard_work"

# Count the rows of a guard table
changed_rows() {
    local table=$1 expected=$2
    [ -f "$table" ] || { echo "no table $table"; return 2; }
    local count
    count=$(awk 'NR > 1' "$table" | wc -l)
    echo "$count changed nodes, expected $expected"
    [ "$count" -eq "$expected" ]
}

# Expect one row of a guard table with its delta (fF) and box (um), within 1e-6
changed_row() {
    local table=$1
    shift
    [ -f "$table" ] || { echo "no table $table"; return 2; }
    awk -F '\t' -v want="$*" '
        BEGIN { split(want, field, " ") }
        NR == 1 { next }
        $1 == field[1] && $2 == field[2] {
            found++
            print "found " $0
            for (i = 3; i <= 7; i++) if ($i - field[i] > 1e-6 || field[i] - $i > 1e-6) wrong++
        }
        END {
            if (found != 1 || wrong) { print "expected one row " want ", found " found + 0; exit 1 }
        }' "$table"
}

# Expect a node of a guard table, whatever its delta
changed_node() {
    local table=$1 net=$2 node=$3
    [ -f "$table" ] || { echo "no table $table"; return 2; }
    awk -F '\t' -v net="$net" -v node="$node" 'NR > 1 && $1 == net && $2 == node { print "found " $0; found = 1 }
        END { if (!found) { print "no row of " net " at " node; exit 1 } }' "$table"
}

# Compare a hand-written SPEF with the start, guarding clk, n1, rx[2] and tx\[5\]
run_guard() {
    local name=$1 augmented=$2
    tclsh tcl/guard.tcl -start "$guard/start.spef" -augmented "$augmented" -nets "$guard/guarded_nets.txt" \
        -out "$guard_work/$name.tsv"
}

# Pass the same parasitics, written again or in another order
check guard_same 0 run_guard same "$guard/same.spef"
check guard_same_rows 0 changed_rows "$guard_work/same.tsv" 0
check guard_reordered 0 run_guard reordered "$guard/reordered.spef"
check guard_reordered_rows 0 changed_rows "$guard_work/reordered.tsv" 0
check guard_unguarded 0 run_guard unguarded "$guard/unguarded.spef"

# List each changed node with its delta and the box of its wires
check guard_ground 1 run_guard ground "$guard/ground.spef"
check guard_ground_rows 0 changed_rows "$guard_work/ground.tsv" 1
check guard_ground_row 0 changed_row "$guard_work/ground.tsv" 'clk *1:3 0.112 1 12 30 20'
check guard_coupling 1 run_guard coupling "$guard/coupling.spef"
check guard_coupling_rows 0 changed_rows "$guard_work/coupling.tsv" 1
check guard_coupling_row 0 changed_row "$guard_work/coupling.tsv" 'n1 *2:6 0.0224 12 8 40 18'
check guard_shielded 1 run_guard shielded "$guard/shielded.spef"
check guard_shielded_node 0 changed_node "$guard_work/shielded.tsv" n1 '*2:6'
check guard_escaped_in_spef 1 run_guard escaped "$guard/escaped.spef"
check guard_escaped_in_spef_row 0 changed_row "$guard_work/escaped.tsv" 'rx[2] *4:4 0.0336 9 4 44 12.2'
check guard_escaped_in_list 1 run_guard bare "$guard/bare.spef"
check guard_escaped_in_list_row 0 changed_row "$guard_work/bare.tsv" 'tx[5] *5:2 0.0224 41 2 50 8.5'

# Stop on what cannot be compared
check guard_missing_net 1 run_guard missing "$guard/missing.spef"
check guard_missing_net_named 0 grep -Eq '^guard: FAIL: .*(^| )n1( |$)' "$work/guard_missing_net.log"
check guard_cap_fields 1 run_guard cap_fields "$guard/cap_fields.spef"
check guard_cap_fields_named 0 grep -Fq "'2 *2:5'" "$work/guard_cap_fields.log"
check guard_cap_value 1 run_guard cap_value "$guard/cap_value.spef"
check guard_cap_value_named 0 grep -Fq "0.0006p" "$work/guard_cap_value.log"
check guard_unit 1 run_guard unit "$guard/unit.spef"
check guard_no_file 1 run_guard no_file "$guard/absent.spef"
check guard_no_nets 1 tclsh tcl/guard.tcl -start "$guard/start.spef" -augmented "$guard/same.spef" -out "$guard_work/no_nets.tsv"
check guard_no_out 1 tclsh tcl/guard.tcl -start "$guard/start.spef" -augmented "$guard/same.spef" -nets "$guard/guarded_nets.txt"
