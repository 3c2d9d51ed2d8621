#!/usr/bin/env bash
# Tests of the Tcl layer and the judging scripts
# Usage: tests/tcl/run.sh (needs tclsh, openroad, yosys, klayout and FLOW_HOME)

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

# Run one case and also look for a phrase in its output, so that a case
# that fails for another reason does not pass
check_says() {
    local name=$1 expected=$2 phrase=$3
    shift 3
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq "$expected" ] && grep -qF -- "$phrase" "$work/$name.log"; then
        passed=$((passed + 1))
        echo "PASS $name: $(tail -n 1 "$work/$name.log")"
    else
        failed=$((failed + 1))
        echo "FAIL $name: exit $status, expected $expected with '$phrase', see $work/$name.log"
    fi
}

lef=${FLOW_HOME:-/missing}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
tiny=$cases/tiny_block.def

# Judge the drop
check drop_cut 0 tclsh scripts/worst_drop.tcl "$cases/drop/start" "$cases/drop/augmented"
check drop_below_bar 1 tclsh scripts/worst_drop.tcl "$cases/drop/start" "$cases/drop/weak"
check drop_bad_voltage 1 tclsh scripts/worst_drop.tcl "$cases/drop/start" "$cases/drop/broken"
check drop_no_run 1 tclsh scripts/worst_drop.tcl "$cases/drop/missing"
check_says drop_region 0 "region right: 1 loads, worst data[2] with" \
    tclsh scripts/worst_drop.tcl -region "left 0 0 1 5" -region "right 1 0 2 5" "$cases/drop/start"
check_says drop_region_empty 1 "region far (5 5 6 6) holds no load" \
    tclsh scripts/worst_drop.tcl -region "far 5 5 6 6" "$cases/drop/start"
check drop_region_bad 1 tclsh scripts/worst_drop.tcl -region "left 0 0 1" "$cases/drop/start"

# Judge the current density
check em_within 0 tclsh scripts/em_check.tcl -lef "$lef" -def "$tiny" "$cases/em/good"
check_says em_over 1 "1 elements over their limit" tclsh scripts/em_check.tcl -lef "$lef" -def "$tiny" "$cases/em/over"
check em_over_listed 0 tclsh scripts/em_check.tcl -lef "$lef" -def "$tiny" -unfixable "$cases/em/unfixable.tsv" "$cases/em/over"
check em_bad_row 1 tclsh scripts/em_check.tcl -lef "$lef" -def "$tiny" "$cases/em/broken"

# Account for every row on a block with cells, a block pin and via arrays
# within snapping distance of each other
block=$cases/em/block.def
cells=(-lef "$lef" -lef "${FLOW_HOME:-/missing}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
check_says em_block_good 0 "VDD: 3 rows in pins of sg13g2_inv_1" \
    tclsh scripts/em_check.tcl "${cells[@]}" -def "$block" -nets VDD "$cases/em/block_good"
check_says em_block_off_shape 1 "line 18: it lies on no supply shape or pin of VDD" \
    tclsh scripts/em_check.tcl "${cells[@]}" -def "$block" -nets VDD "$cases/em/block_off_shape"
check_says em_block_zero_width 1 "line 18: its ends lie on metal of VDD, but the metal between them has zero width" \
    tclsh scripts/em_check.tcl "${cells[@]}" -def "$block" -nets VDD "$cases/em/block_zero_width"
check_says em_block_tied_via 0 "1 charged to each of two or more vias" \
    tclsh scripts/em_check.tcl "${cells[@]}" -def "$block" -nets VDD "$cases/em/block_tied"
check_says em_block_ambiguous_via 1 "over: VDD/TopVia2/via6_7_2200_2200_1_1_1960_1960@53000,50000 10.5 mA" \
    tclsh scripts/em_check.tcl "${cells[@]}" -def "$block" -nets VDD "$cases/em/block_ambiguous"
check_says em_block_beyond_snapping 1 "line 8: no via of VDD on Via1 holds its nodes within the solver's snapping" \
    tclsh scripts/em_check.tcl "${cells[@]}" -def "$block" -nets VDD "$cases/em/block_beyond_snapping"
check_says em_block_fewer_cuts 1 "over: VDD/TopVia2/via6_7_2200_2200_1_1_1960_1960@47000,50000 12 mA" \
    tclsh scripts/em_check.tcl "${cells[@]}" -def "$block" -nets VDD "$cases/em/block_fewer_cuts"
check_says em_block_needs_cell_lef 1 "the LEFs give no master sg13g2_inv_1" \
    tclsh scripts/em_check.tcl -lef "$lef" -def "$block" -nets VDD "$cases/em/block_good"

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

# Remove generated vias that the DEF writer wraps over several lines
. "$root/tests/tcl/remove_checks.sh"

# Build a routed block whose nets hold router patches
cat > "$work/patch_block.tcl" <<EOF
read_lef $lef
read_lef ${FLOW_HOME:-/missing}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_def $cases/patch_block.def
write_db $work/patch_block.odb
puts "wrote patch_block.odb"
EOF
check patch_block 0 openroad -no_splash -no_init -exit "$work/patch_block.tcl"

# Export it as the flow does
check patch_export 0 env PDNAUG_ODB="$work/patch_block.odb" PDNAUG_OUT="$work/patch_export" \
    PDNAUG_MODES="func $cases/patch_block.sdc" \
    PDNAUG_POWER="func slow $cases/patch_power.tsv func fast $cases/patch_power.tsv" \
    openroad -no_splash -no_init -exit tcl/export.tcl

# Compare the database's patches with a DEF's. Exit 1 means patches are
# missing, 2 that the comparison could not run.
cat > "$work/patch_compare.tcl" <<'EOF'
# Router patches of a database against a DEF
proc patches_of_database {block} {
    set found {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue

        # Take each patch's layer and anchor from the decoder
        set anchors {}
        set point {}
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
            } elseif {$opcode == $odb::dbWireDecoder_RECT} {
                lappend anchors [list [[$decoder getLayer] getName] {*}$point]
            }
        }

        # Take the offsets from the raw wire, since the decoder returns them by reference only
        set offsets {}
        for {set index 0} {$index < [$wire length]} {incr index} {
            if {([$wire getOpcode $index] & 31) != 14} continue
            set offset [list [$wire getData $index]]
            foreach next {1 2 3} {
                if {([$wire getOpcode [expr {$index + $next}]] & 31) != 11} {
                    error "net [$net getName]: a patch at wire index $index without its three operands"
                }
                lappend offset [$wire getData [expr {$index + $next}]]
            }
            lappend offsets $offset
        }
        if {[llength $offsets] != [llength $anchors]} {
            error "net [$net getName]: [llength $anchors] patches decoded but [llength $offsets] in the raw wire"
        }
        foreach anchor $anchors offset $offsets {
            lassign $anchor layer x y
            lassign $offset x1 y1 x2 y2
            lappend found [patch_key [$net getName] $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    return $found
}

proc patch_key {net layer x1 y1 x2 y2} {
    return [list [string map {\\ {}} $net] $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
}

proc patches_of_def {path} {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    if {$start < 0 || $end < $start} { error "$path has no NETS section" }
    set words [regexp -all -inline {\S+} [string range $text $start $end]]

    set found {}
    set net ""
    set routed 0
    set layer ""
    set x ""
    set y ""
    set count [llength $words]
    for {set index 0} {$index < $count} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            - { set net [lindex $words [incr index]]; set routed 0 }
            ; { set routed 0 }
            ROUTED - FIXED - COVER - NOSHIELD - NEW { set routed 1; set layer [lindex $words [incr index]] }
            RECT - VIRTUAL - ( {
                if {!$routed} continue
                set kind $word
                if {$word ne "("} { incr index }
                if {[lindex $words $index] ne "("} { error "$path: '$kind' is not followed by '('" }
                set close [lsearch -start $index $words )]
                if {$close < 0} { error "$path: unclosed '(' in net $net" }
                set values [lrange $words [expr {$index + 1}] [expr {$close - 1}]]
                set index $close
                if {$kind eq "RECT"} {
                    if {[llength $values] != 4 || $x eq ""} { error "$path: patch '$values' of net $net cannot be read" }
                    lassign $values x1 y1 x2 y2
                    lappend found [patch_key $net $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
                } else {
                    lassign $values new_x new_y
                    if {$new_x ne "*"} { set x $new_x }
                    if {$new_y ne "*"} { set y $new_y }
                }
            }
        }
    }
    return $found
}

if {[catch {
    read_db $env(PATCH_ODB)
    set database [patches_of_database [ord::get_db_block]]
    set written [patches_of_def $env(PATCH_DEF)]
    set listed [dict create]
    foreach patch $written { dict set listed $patch 1 }
    set missing {}
    foreach patch $database {
        if {![dict exists $listed $patch]} { lappend missing $patch }
    }
    foreach patch [lrange $missing 0 9] { puts "missing from the DEF: $patch" }
    set summary "[llength $database] patches in the database, [llength $written] in the DEF, [llength $missing] missing"
} message]} {
    puts "ERROR $message"
    exit 2
}
if {![llength $database] || [llength $missing]} {
    puts "FAIL $summary"
    exit 1
}
puts "PASS $summary"
EOF
check patch_export_def 0 env PATCH_ODB="$work/patch_block.odb" PATCH_DEF="$work/patch_export/block.def" \
    openroad -no_splash -no_init -exit "$work/patch_compare.tcl"

# Expect the comparison to fail on a DEF with one patch deleted
sed 's/ RECT ( -300 -100 100 100 )//' "$work/patch_export/block.def" > "$work/patch_deleted.def"
check patch_deleted_caught 1 env PATCH_ODB="$work/patch_block.odb" PATCH_DEF="$work/patch_deleted.def" \
    openroad -no_splash -no_init -exit "$work/patch_compare.tcl"

# Expect it to fail on a DEF written after extraction, which drops every patch
cat > "$work/patch_extracted.tcl" <<EOF
read_db $work/patch_block.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file ${PDK_ROOT:-/missing}/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_def $work/patch_extracted.def
puts "wrote patch_extracted.def"
EOF
check patch_extraction 0 openroad -no_splash -no_init -exit "$work/patch_extracted.tcl"
check patch_extracted_caught 1 env PATCH_ODB="$work/patch_block.odb" PATCH_DEF="$work/patch_extracted.def" \
    openroad -no_splash -no_init -exit "$work/patch_compare.tcl"

# Apply netlist edits to the patch block, and refuse faulty ones
. "$root/tests/tcl/eco_netlist_checks.sh"

# Prove a register behind a hold mux equal to an enable flip-flop, and catch swapped mux inputs
# and a renamed register
equiv() {
    env EQUIV_GOLD="$cases/equiv/gold.v" EQUIV_GATE="$cases/equiv/$1.v" EQUIV_TOP=top \
        EQUIV_LIBERTY="${FLOW_HOME:-/missing}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
        EQUIV_WORK="$work/equiv/$1" yosys -q -c scripts/netlist_equiv.tcl
}
check_says equiv_hold_mux 0 "PASS: the netlists are equivalent at 4 outputs over 6 inputs" equiv gate
check_says equiv_swapped_inputs 1 "the netlists are not equivalent: 1 outputs differ, such as R:hold.D;" equiv gate_swapped
check_says equiv_renamed_register 1 "inputs differ: 1 only in gold (top/R:hold.Q), 1 only in gate (top/R:held.Q)" equiv gate_renamed
check_says equiv_missing_gate 1 "cannot read $cases/equiv/missing.v" equiv missing

# Follow dont-touch synchronizer nets through a hold delay cell
cat > "$work/touch_block.tcl" <<EOF
read_lef $lef
read_lef ${FLOW_HOME:-/missing}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_liberty ${FLOW_HOME:-/missing}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $cases/touch/sync.v
link_design sync
write_db $work/touch_block.odb
puts "wrote touch_block.odb"
EOF
check touch_block 0 openroad -no_splash -no_init -exit "$work/touch_block.tcl"
touch_check() {
    env TOUCH_ODB="$work/touch_block.odb" TOUCH_SDC="$cases/touch/$1.sdc" TOUCH_EXPECTED=1 \
        TOUCH_LIBERTY="${FLOW_HOME:-/missing}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
        TOUCH_CHANGED="${2:-}" openroad -no_splash -no_init -exit scripts/dont_touch_check.tcl
}
check_says touch_both_ends 0 "PASS: 1 synchronizer paths are dont-touch" touch_check both_ends
check_says touch_first_end 1 "net stage_delayed on the path from u_sync_stage/Q is not dont-touch" touch_check first_end
check_says touch_into_logic 1 "reaches u_gate/A, which is neither a buffer nor a register's data input" touch_check logic
check_says touch_none 1 "the constraints mark no net dont-touch" touch_check none
check_says touch_changed_by_eco 1 "the ECO changes 1 dont-touch nets, such as stage_delayed" touch_check both_ends "$cases/touch/changed_nets.txt"

# Check the ECO flow's wire check and netlist patcher
. "$root/tests/tcl/eco_checks.sh"

# Clear the ECO route's violations by releasing a net or moving a new cell
. "$root/tests/tcl/eco_route_checks.sh"

# Compare guarded nets' extraction and withdraw near their changed wires
. "$root/tests/tcl/guard_checks.sh"

# Force a strap beside a critical net and withdraw it after verify
check withdraw_case 0 tests/tcl/withdraw_case.sh "$work/withdraw_case"

# Move the reference register of the port delays with a strap, and expect verify to fail
check portref_case 0 tests/tcl/portref_case.sh "$work/portref_case"

# Move a negative endpoint by less than the floor, and expect verify to protect its path
check summary_case 0 tests/tcl/summary_case.sh "$work/summary_case"

# Decide the next round after a drop short of verify's target
check rounds_case 0 tests/tcl/rounds_case.sh "$work/rounds_case"

# Write the flow's capacity table of a small run, and fail it on a missing measurement or count
check_says capacity_table 0 "PASS: 10 rows measured" tclsh tests/tcl/capacity_case.tcl "$work/capacity"
check_says capacity_missing_time 1 "FAIL: plan in round1: no measurement" \
    tclsh tests/tcl/capacity_case.tcl "$work/capacity_missing_time" missing_time
check_says capacity_missing_count 1 "FAIL: plan in round1: $work/capacity_missing_count/round1/plan/plan.log gives no phase line" \
    tclsh tests/tcl/capacity_case.tcl "$work/capacity_missing_count" missing_count
check_says capacity_missing_watch 1 "FAIL: all processes together in -: no log" \
    tclsh tests/tcl/capacity_case.tcl "$work/capacity_missing_watch" missing_watch

# Replay an earlier list onto a rerouted block, giving back what a new wire crosses
check release_case 0 tests/tcl/release_case.sh "$work/release_case"

# List every path of an endpoint within its window, and charge a cut one through its cone
check path_window_case 0 tests/tcl/path_window_case.sh "$work/path_window_case"

# List every path of an endpoint within its budget, and charge a strap to the fourth
check window_case 0 tests/tcl/window_case.sh "$work/window_case"

# Extract a strap below a wire's lower edge, bare and under a nearer layer
check reach_charge_case 0 tests/tcl/reach_charge_case.sh "$work/reach_charge_case"
check reach_pixel_case 0 tests/tcl/reach_pixel_case.sh "$work/reach_pixel_case"

# Draw a pad over a stripe's edge clear of the stripe, and expect the whole pad to change the wire beside it
check overlap_case 0 tests/tcl/overlap_case.sh "$work/overlap_case"

# Run stand-in sessions side by side within the session limit, sharing the threads
stand_ins() {
    local name=$1 sessions=$2 threads=$3
    shift 3
    env -u PDNAUG_SESSIONS -u PDNAUG_THREADS ${sessions:+PDNAUG_SESSIONS=$sessions} ${threads:+PDNAUG_THREADS=$threads} \
        tclsh tests/tcl/sessions_case.tcl "$work/sessions/$name" "$@"
}
check_says sessions_side_by_side 0 "PASS: 4 sessions" stand_ins side_by_side 4 8 4 2000
check_says sessions_default_limit 0 "PASS: 6 sessions" stand_ins default_limit "" 3 6 1500
check_says sessions_default_threads 0 "PASS: 4 sessions" stand_ins default_threads 2 "" 4 1500
check_says sessions_failed 0 "2 failures named" stand_ins failed 2 4 4 1500 0:exit 2:quiet
check_says sessions_no_finish_line 0 "1 failures named" stand_ins no_finish_line 3 "" 3 1000 1:quiet

# Export and verify with their sessions recorded, side by side and with one failed
check sessions_step_case 0 tests/tcl/sessions_step_case.sh "$work/sessions_step_case"

# Keep the start's timing between rounds of verify while its key matches
check start_timing_case 0 tests/tcl/start_timing_case.sh "$work/start_timing_case"

# Check reset crossings
crossings=tests/cases/reset_crossings
stdcell=${PDK_ROOT:-/missing}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
check_says reset_crossings_same_reset 0 "reset_crossings: 0 groups, 0 waived, 0 unwaived, 0 stale waivers" \
    scripts/reset_crossings.sh "$crossings/same_reset.json" "$work/reset_crossings_same_reset"
check_says reset_crossings_sync_enable 1 "finding rst_n hold <- rst_sync_n (" \
    scripts/reset_crossings.sh "$crossings/sync_enable.json" "$work/reset_crossings_sync_enable"
check_says reset_crossings_sync_enable_other 1 "finding rst_n kept <- rst_sync_n (" \
    scripts/reset_crossings.sh "$crossings/sync_enable.json" "$work/reset_crossings_sync_enable_other"
check reset_crossings_sync_enable_netlist 0 test -s "$work/reset_crossings_sync_enable/netlist.json"
check_says reset_crossings_inherited_reset 1 "finding rst_n copy <- count (" \
    scripts/reset_crossings.sh "$crossings/inherited_reset.json" "$work/reset_crossings_inherited_reset"
check_says reset_crossings_inherited_reset_alone 1 "reset_crossings: 1 groups, 0 waived, 1 unwaived, 0 stale waivers" \
    scripts/reset_crossings.sh "$crossings/inherited_reset.json" "$work/reset_crossings_inherited_reset_alone"
check_says reset_crossings_sram_address 1 "finding rst_n u_ram <- address (" \
    scripts/reset_crossings.sh "$crossings/sram_address.json" "$work/reset_crossings_sram_address"
check_says reset_crossings_sync_reset 0 "reset_crossings: 0 groups, 0 waived, 0 unwaived, 0 stale waivers" \
    scripts/reset_crossings.sh "$crossings/sync_reset.json" "$work/reset_crossings_sync_reset"
check_says reset_crossings_sync_reset_mixed 0 "synchronizer rst_n meta_n <- rst_n (" \
    scripts/reset_crossings.sh "$crossings/sync_reset_mixed.json" "$work/reset_crossings_sync_reset_mixed"
check_says reset_crossings_cross_reset 1 "finding rst_b_n a_copy <- b_count (" \
    scripts/reset_crossings.sh "$crossings/cross_reset.json" "$work/reset_crossings_cross_reset"
check_says reset_crossings_combined_reset 0 "reset_crossings: 0 groups, 0 waived, 0 unwaived, 0 stale waivers" \
    scripts/reset_crossings.sh "$crossings/combined_reset.json" "$work/reset_crossings_combined_reset"
check_says reset_crossings_port_in_data 1 "finding rst_n gated <- rst_n (" \
    scripts/reset_crossings.sh "$crossings/port_in_data.json" "$work/reset_crossings_port_in_data"
check_says reset_crossings_liberty_flop 1 "finding rst_b_n q <- b_state (" \
    scripts/reset_crossings.sh "$crossings/liberty_flop.json" "$work/reset_crossings_liberty_flop"
check_says reset_crossings_liberty_flop_alone 1 "reset_crossings: 1 groups, 0 waived, 1 unwaived, 0 stale waivers" \
    scripts/reset_crossings.sh "$crossings/liberty_flop.json" "$work/reset_crossings_liberty_flop_alone"

# Waive the synchronizer's loads, and refuse stale and unreadable waivers
check_says reset_crossings_waived 0 "reset_crossings: 2 groups, 2 waived, 0 unwaived, 0 stale waivers" \
    scripts/reset_crossings.sh "$crossings/sync_enable.json" "$work/reset_crossings_waived" "$crossings/sync_enable_waived.tsv"
check_says reset_crossings_waiver_stale 1 "reset_crossings: 2 groups, 2 waived, 0 unwaived, 1 stale waivers" \
    scripts/reset_crossings.sh "$crossings/sync_enable.json" "$work/reset_crossings_waiver_stale" "$crossings/sync_enable_stale.tsv"
check_says reset_crossings_waiver_empty_reason 2 "sync_enable_empty_reason.tsv:1" \
    scripts/reset_crossings.sh "$crossings/sync_enable.json" "$work/reset_crossings_waiver_empty_reason" "$crossings/sync_enable_empty_reason.tsv"
check_says reset_crossings_waiver_two_fields 2 "sync_enable_two_fields.tsv:1" \
    scripts/reset_crossings.sh "$crossings/sync_enable.json" "$work/reset_crossings_waiver_two_fields" "$crossings/sync_enable_two_fields.tsv"

# Refuse a missing description or source
check_says reset_crossings_missing_description 2 "absent.json" \
    scripts/reset_crossings.sh "$crossings/absent.json" "$work/reset_crossings_missing_description"
check_says reset_crossings_missing_file 2 "absent.sv" \
    scripts/reset_crossings.sh "$crossings/missing_file.json" "$work/reset_crossings_missing_file"

# Judge a netlist written by hand
check_says reset_crossings_hand_netlist 1 "finding rst_n held <- state (" \
    python3 tools/reset_crossings.py --netlist "$crossings/hand_netlist.json" --top hand --liberty "$stdcell" \
    --report "$work/reset_crossings_hand_netlist.tsv"
check_says reset_crossings_report 0 "$(printf 'rst_n\theld\tstate\t1')" cat "$work/reset_crossings_hand_netlist.tsv"
check_says reset_crossings_hand_enable 1 "finding rst_n sampled <- rst_n (" \
    python3 tools/reset_crossings.py --netlist "$crossings/hand_netlist.json" --top hand --liberty "$stdcell"
check_says reset_crossings_hand_synchronizer 1 "synchronizer rst_n first <- rst_n (" \
    python3 tools/reset_crossings.py --netlist "$crossings/hand_netlist.json" --top hand --liberty "$stdcell"

# Refuse a netlist or library that cannot be read
check_says reset_crossings_missing_netlist 2 "absent_netlist.json" \
    python3 tools/reset_crossings.py --netlist "$crossings/absent_netlist.json" --top hand --liberty "$stdcell"
check_says reset_crossings_missing_liberty 2 "absent.lib" \
    python3 tools/reset_crossings.py --netlist "$crossings/hand_netlist.json" --top hand --liberty "$crossings/absent.lib"
check_says reset_crossings_no_top 2 "no_such_top" \
    python3 tools/reset_crossings.py --netlist "$crossings/hand_netlist.json" --top no_such_top --liberty "$stdcell"
sed 's/"\$_NOT_"/"$_FROB_"/' "$crossings/hand_netlist.json" > "$work/reset_crossings_unknown_cell.json"
check_says reset_crossings_unknown_cell 2 '$_FROB_' \
    python3 tools/reset_crossings.py --netlist "$work/reset_crossings_unknown_cell.json" --top hand --liberty "$stdcell"

# Reset crossings of every test block, with each block's waivers
for block in linkctl/linkctl linkctl/linkctl_lite linkctl/linkctl_mini linkctl_r2/linkctl_r2 linkctl_r3/linkctl_r3 \
        firbank/firbank firbank_r2/firbank_r2 aead/aead aead_r2/aead_r2 aead_r3/aead_r3 \
        pswitch/pswitch pswitch/pswitch_quarter; do
    name=$(basename "$block")
    case $name in
        linkctl*) waivers=(blocks/linkctl/reset_crossings.tsv) ;;
        pswitch*) waivers=(blocks/pswitch/reset_crossings.tsv) ;;
        aead_r2|aead_r3) waivers=(blocks/$name/reset_crossings.tsv) ;;
        *) waivers=() ;;
    esac
    check_says "reset_crossings_block_$name" 0 "reset_crossings: PASS" \
        scripts/reset_crossings.sh "blocks/$block.json" "$work/reset_crossings_block_$name" "${waivers[@]}"
done

# The same check on the RTL before the reset mends must name each hazard
check_says reset_crossings_linkctl_before 0 "naming all 7 expected findings" \
    tests/tcl/reset_before.sh blocks/linkctl/linkctl.json "$crossings/linkctl_before.patch" \
    blocks/linkctl/reset_crossings.tsv "$work/reset_crossings_linkctl_before" \
    "finding core_rst_n u_payload_fifo.wr_ptr <- u_core_reset.rst_n" \
    "finding core_rst_n u_payload_fifo.wr_gray <- u_core_reset.rst_n" \
    "finding core_rst_n u_payload_fifo.storage <- u_core_reset.rst_n" \
    "finding core_rst_n u_receive_fifo.rd_ptr <- u_core_reset.rst_n" \
    "finding core_rst_n u_receive_fifo.rd_gray <- u_core_reset.rst_n" \
    "finding core_rst_n u_config_mailbox.held <- replay_timeout" \
    "finding tx_rst_n csr_rdata <- u_tx_status_mailbox.dst_data"

# A read register that samples the counters without the link reset's clear must be named
check_says reset_crossings_linkctl_single_read 0 "naming all 2 expected findings" \
    tests/tcl/reset_before.sh blocks/linkctl/linkctl.json "$crossings/linkctl_single_read.patch" \
    blocks/linkctl/reset_crossings.tsv "$work/reset_crossings_linkctl_single_read" \
    "finding tx_rst_n csr_rdata <- u_tx_status_mailbox.dst_data" \
    "finding rx_rst_n csr_rdata <- u_rx_status_mailbox.dst_data"

# The link controller bench reads CONTROL through every link reset, and fails on the read data
# that a link reset cleared
check_says linkctl_mini_bench 0 "run_bench: test=reset_rx,seed=6 pass" \
    blocks/linkctl/tb/run_bench.sh linkctl_mini
check_says linkctl_bench_control_read_before 0 "fails on the RTL before the mend in exactly 2 runs" \
    tests/tcl/bench_before.sh linkctl_mini tests/cases/linkctl_bench/control_read_before.patch \
    "$work/linkctl_bench_control_read_before" test=reset_tx,seed=5 test=reset_rx,seed=6 \
    -- "control register reads 0 at core_clk edge 1"

check_says reset_crossings_firbank_before 0 "naming all 4 expected findings" \
    tests/tcl/reset_before.sh blocks/firbank/firbank.json "$crossings/firbank_before.patch" - \
    "$work/reset_crossings_firbank_before" \
    "finding rst_n u_coef_ram.g_column[0].g_512x64.u_macro <- coef_pending" \
    "finding rst_n u_coef_ram.g_column[0].g_512x64.u_macro <- channel" \
    "finding rst_n u_coef_ram.g_column[0].g_512x64.u_macro <- coef_word" \
    "finding rst_n u_coef_ram.g_column[1].g_512x64.u_macro <- busy"

# Crossing bounds of the link controller's constraints in every mode
for mode in func loopback flow; do
    check_says "crossing_bounds_linkctl_$mode" 0 "crossing_bounds: PASS" \
        tclsh scripts/crossing_bounds.tcl -sdc blocks/linkctl/flow/linkctl.sdc -design linkctl -mode $mode
    check_says "crossing_bounds_linkctl_lite_$mode" 0 "crossing_bounds: PASS" \
        tclsh scripts/crossing_bounds.tcl -sdc blocks/linkctl/flow/linkctl.sdc -design linkctl_lite -mode $mode
    check_says "crossing_bounds_linkctl_mini_$mode" 0 "crossing_bounds: PASS" \
        tclsh scripts/crossing_bounds.tcl -sdc blocks/linkctl/flow/linkctl_mini.sdc -design linkctl_mini -mode $mode
done
check_says crossing_bounds_linkctl_tree 0 "crossing_bounds: PASS: 8 crossing" \
    tclsh scripts/crossing_bounds.tcl -sdc blocks/linkctl/flow/linkctl.sdc -design linkctl -tree_built 1
for revision in linkctl_r2 linkctl_r3; do
    check_says "crossing_bounds_$revision" 0 "crossing_bounds: PASS" \
        tclsh scripts/crossing_bounds.tcl -sdc "blocks/$revision/$revision.sdc" -design linkctl -mode func
done

# The bound to the receiving clock's period, as it stood before, must fail
sed 's/set bound \[expr {min(\[get_property \[get_clocks $from\] period\], \[get_property \[get_clocks $to\] period\])}\]/set bound [get_property [get_clocks $to] period]/' \
    blocks/linkctl/flow/linkctl.sdc > "$work/crossing_bounds_receiving.sdc"
check_says crossing_bounds_receiving_period 1 "core_clk -> tx_clk bounded to 28.0 ns: over the shorter period 6.0 ns" \
    tclsh scripts/crossing_bounds.tcl -sdc "$work/crossing_bounds_receiving.sdc" -design linkctl -mode func
check_says crossing_bounds_unknown_command 2 "command not read by the stand-in timer: set_frobnicate" \
    tclsh scripts/crossing_bounds.tcl -sdc "$crossings/unknown_command.sdc" -design linkctl

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
