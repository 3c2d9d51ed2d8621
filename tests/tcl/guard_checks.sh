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

# Count the statements of a change list that start at one of the x values
boxes_statements() {
    local list=$1 xs=$2 expected=$3
    [ -f "$list" ] || { echo "no change list $list"; return 2; }
    local count
    count=$(grep -cE "STRIPE \( ($xs) " "$list")
    echo "$count statements at x $xs, expected $expected"
    [ "$count" -eq "$expected" ]
}

# Expect the error message, the line above the Tcl stack trace, to hold the text
boxes_error() {
    local log=$1 text=$2
    awk '/^    while executing/ { print previous; exit } { previous = $0 }' "$log" | grep -F -- "$text" \
        || { echo "no error message with '$text' in $log"; return 1; }
}

lefs=${FLOW_HOME:-/missing}/platforms/ihp-sg13g2/lef
boxes_power=$cases/withdraw_case_power.tsv
pdnaug=${PDNAUG:-${BUILD:-$root/build}/engine/pdnaug}

# Build the block with and without the straps of withdraw_case.chg.in: a VDD
# strap on Metal3 one track beside n1 and a VSS strap far from every signal net
cat > "$guard_work/block.tcl" <<END
read_lef $lefs/sg13g2_tech.lef
read_lef $lefs/sg13g2_stdcell.lef
read_def $cases/withdraw_case.def
write_db $guard_work/start.odb
write_def $guard_work/start.def
puts "wrote start.odb and start.def"
END
check boxes_block 0 openroad -no_splash -no_init -exit "$guard_work/block.tcl"
sed -e "s/@BLOCK_DEF_SHA256@/$(sha256sum "$guard_work/start.def" | cut -d ' ' -f 1)/" \
    -e "s/@TECH_LEF_SHA256@/$(sha256sum "$lefs/sg13g2_tech.lef" | cut -d ' ' -f 1)/" \
    "$cases/withdraw_case.chg.in" > "$guard_work/changes.def"
check boxes_apply 0 env PDNAUG_ODB="$guard_work/start.odb" PDNAUG_CHANGES="$guard_work/changes.def" \
    PDNAUG_OUT="$guard_work/apply" PDNAUG_GDS=0 openroad -no_splash -no_init -exit tcl/apply.tcl

# Extract both at the slow corner with node coordinates, as the flow's guard does
boxes_extract() {
    env PDNAUG_REACH="${3:-}" PDNAUG_ODB="$1" PDNAUG_SPEF="$2" PDNAUG_LEF="$lefs/sg13g2_tech.lef" PDNAUG_SCALE=1.12 PDNAUG_COORDINATES=1 \
        PDNAUG_RULES="${PDK_ROOT:-/missing}/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules" \
        openroad -no_splash -no_init -exit tcl/extract.tcl
}
check boxes_extract_start 0 boxes_extract "$guard_work/start.odb" "$guard_work/start.spef"
check boxes_extract_augmented 0 boxes_extract "$guard_work/apply/augmented.odb" "$guard_work/augmented.spef"
check_says boxes_extract_settings 0 "extractor settings -cc_model 10 -context_depth 5" cat "$work/boxes_extract_start.log"

# Expect extraction to refuse a reach table that names no extractor settings, and to use those it names
grep -v '^# Extractor settings' kit/sg13g2_reach.tsv > "$guard_work/reach_unnamed.tsv"
sed 's/-cc_model 10 -context_depth 5;/-cc_model ten -context_depth 5;/' kit/sg13g2_reach.tsv > "$guard_work/reach_garbled.tsv"
sed 's/-cc_model 10 -context_depth 5;/-cc_model 12 -context_depth 3;/' kit/sg13g2_reach.tsv > "$guard_work/reach_other.tsv"
check_says extract_reach_unnamed 1 "names no extractor settings" \
    boxes_extract "$guard_work/start.odb" "$guard_work/unnamed.spef" "$guard_work/reach_unnamed.tsv"
check_says extract_reach_garbled 1 "names no extractor settings" \
    boxes_extract "$guard_work/start.odb" "$guard_work/garbled.spef" "$guard_work/reach_garbled.tsv"
check_says extract_reach_other 0 "extractor settings -cc_model 12 -context_depth 3" \
    boxes_extract "$guard_work/start.odb" "$guard_work/other.spef" "$guard_work/reach_other.tsv"

# Expect the guard to find n1 changed by the strap beside it
echo n1 > "$guard_work/n1.txt"
check boxes_guard 1 tclsh tcl/guard.tcl -start "$guard_work/start.spef" -augmented "$guard_work/augmented.spef" \
    -nets "$guard_work/n1.txt" -out "$guard_work/changed.tsv"
check boxes_guard_names_n1 0 grep -qE '^n1	' "$guard_work/changed.tsv"
check boxes_guard_start_again 0 tclsh tcl/guard.tcl -start "$guard_work/start.spef" -augmented "$guard_work/start.spef" \
    -nets "$guard_work/n1.txt" -out "$guard_work/unchanged.tsv"

# Write the judge's voltages from the engine's own solve of the start. Plan
# calibrates the start before a withdrawal, and calibration is not under test here.
cat > "$guard_work/voltages.tcl" <<END
read_lef $lefs/sg13g2_tech.lef
read_lef $lefs/sg13g2_stdcell.lef
read_def $guard_work/start.def
read_power -mode func -corner slow $boxes_power
analyze_grid -mode func -corner slow
foreach net {VDD VSS} key {vdd_mv vss_mv} {
    set stream [open $guard_work/\$net.voltage.csv w]
    puts \$stream "Instance,Terminal,Voltage"
    foreach instance {u1 u2} {
        set millivolts [dict get [instance_drop \$instance -mode func -corner slow] \$key]
        set volts [expr {\$net eq "VDD" ? 1.08 - \$millivolts / 1000.0 : \$millivolts / 1000.0}]
        puts \$stream [format "%s,%s,%.9f" \$instance \$net \$volts]
    }
    close \$stream
}
puts "wrote VDD.voltage.csv and VSS.voltage.csv"
END
check boxes_voltages 0 "$pdnaug" "$guard_work/voltages.tcl"

boxes_plan=(tcl/plan.tcl -def "$guard_work/start.def" -lef "$lefs/sg13g2_tech.lef" -lef "$lefs/sg13g2_stdcell.lef"
            -power "func slow $boxes_power" -power "func fast $boxes_power"
            -nets "$guard/withdraw_nets.tsv" -paths "$guard/withdraw_paths.tsv"
            -coupling kit/sg13g2_coupling.tsv -rules kit/sg13g2_rules.tcl
            -judge "func VDD $guard_work/VDD.voltage.csv" -judge "func VSS $guard_work/VSS.voltage.csv")
near='8060|8160|39840'
far='47900|48000|55680'

# Withdraw within 1 um of the guard's boxes: the near strap goes, the far one stays
check boxes_withdraw 0 "$pdnaug" "${boxes_plan[@]}" -changes "$guard_work/changes.def" -out "$guard_work/withdrawn" \
    -withdraw_boxes "$guard_work/changed.tsv" -withdraw_reach 1
check boxes_near_gone 0 boxes_statements "$guard_work/withdrawn/changes.def" "$near" 0
check boxes_far_kept 0 boxes_statements "$guard_work/withdrawn/changes.def" "$far" 7

# Withdraw within 5 um, the default without a reach table, which reaches the
# strap and the nearer stack of the far VSS strap but not its other stack. Plan
# must end with a list that check_changes finds clean.
check boxes_first_pass 0 "$pdnaug" "${boxes_plan[@]}" -changes "$guard_work/changes.def" -out "$guard_work/first_pass" \
    -withdraw_boxes "$guard_work/changed.tsv"
check boxes_first_pass_near_gone 0 boxes_statements "$guard_work/first_pass/changes.def" "$near" 0
check_says boxes_first_pass_default 0 "within 5.0 um" cat "$work/boxes_first_pass.log"

# Withdraw by default within the reach table's largest reach, as the flow's first guard pass does
check boxes_table_reach 0 "$pdnaug" "${boxes_plan[@]}" -reach kit/sg13g2_reach.tsv -changes "$guard_work/changes.def" \
    -out "$guard_work/table_reach" -withdraw_boxes "$guard_work/changed.tsv"
check_says boxes_table_reach_default 0 "within 8.4 um" cat "$work/boxes_table_reach.log"
check boxes_table_reach_near_gone 0 boxes_statements "$guard_work/table_reach/changes.def" "$near" 0

# Refuse bad options and files, and write no list
check boxes_without_changes 1 "$pdnaug" "${boxes_plan[@]}" -out "$guard_work/no_changes" -withdraw_boxes "$guard_work/changed.tsv"
check boxes_without_changes_named 0 boxes_error "$work/boxes_without_changes.log" "-changes"
check boxes_without_changes_wrote_nothing 1 test -e "$guard_work/no_changes/changes.def"
check boxes_and_nets 1 "$pdnaug" "${boxes_plan[@]}" -changes "$guard_work/changes.def" -out "$guard_work/both" \
    -withdraw "$guard_work/n1.txt" -withdraw_boxes "$guard_work/changed.tsv"
check boxes_and_nets_named 0 boxes_error "$work/boxes_and_nets.log" "-withdraw_boxes"
check boxes_and_nets_wrote_nothing 1 test -e "$guard_work/both/changes.def"
check boxes_short_line 1 "$pdnaug" "${boxes_plan[@]}" -changes "$guard_work/changes.def" -out "$guard_work/short" \
    -withdraw_boxes "$guard/withdraw_boxes_short.tsv"
check boxes_short_line_named 0 boxes_error "$work/boxes_short_line.log" "withdraw_boxes_short.tsv line 3"
check boxes_short_line_wrote_nothing 1 test -e "$guard_work/short/changes.def"
check boxes_word 1 "$pdnaug" "${boxes_plan[@]}" -changes "$guard_work/changes.def" -out "$guard_work/word" \
    -withdraw_boxes "$guard/withdraw_boxes_word.tsv"
check boxes_word_named 0 boxes_error "$work/boxes_word.log" "withdraw_boxes_word.tsv line 3"
check boxes_word_wrote_nothing 1 test -e "$guard_work/word/changes.def"
