# Checks of the ECO flow's pieces
# Sourced by tests/tcl/run.sh after the patch block is built, using its check functions, cases, work and lef

eco_work=$work/eco
mkdir -p "$eco_work"

# Write the patch block's DEF as the database writes it
cat > "$eco_work/before.tcl" <<TCL
read_db $work/patch_block.odb
write_def $eco_work/before.def
puts "wrote before.def"
TCL
check eco_before_def 0 openroad -no_splash -no_init -exit "$eco_work/before.tcl"

# Hold unchanged nets' wires, and expect one moved wire to be caught
check_says eco_wires_same 0 "3 unchanged nets (3 routed) keep" \
    tclsh scripts/wire_check.tcl "$eco_work/before.def" "$eco_work/before.def"
sed 's/NEW Metal3 ( 8640 7140 ) ( 19000 \* )/NEW Metal3 ( 8640 7280 ) ( 19000 * )/' "$eco_work/before.def" > "$eco_work/moved.def"
check_says eco_wires_moved 1 "out: its wires differ" \
    tclsh scripts/wire_check.tcl "$eco_work/before.def" "$eco_work/moved.def"
echo out > "$eco_work/out_changed.txt"
check_says eco_wires_moved_listed 0 "2 unchanged nets" \
    tclsh scripts/wire_check.tcl "$eco_work/before.def" "$eco_work/moved.def" "$eco_work/out_changed.txt"
sed 's/( u1 Y ) ( u2 A )/( u1 Y )/' "$eco_work/before.def" > "$eco_work/disconnected.def"
check_says eco_wires_disconnected 1 "n1: its connections differ" \
    tclsh scripts/wire_check.tcl "$eco_work/before.def" "$eco_work/disconnected.def"
check_says eco_wires_no_def 2 "cannot be read" \
    tclsh scripts/wire_check.tcl "$eco_work/before.def" "$eco_work/missing.def"
awk '/^END NETS/ { print "    - n9 ( u1 A ) + USE SIGNAL ;" } { print }' "$eco_work/before.def" > "$eco_work/unlisted.def"
check_says eco_wires_miscounted 2 "NETS gives 3 nets but holds 4" \
    tclsh scripts/wire_check.tcl "$eco_work/before.def" "$eco_work/unlisted.def"
sed -i 's/^NETS 3 ;/NETS 4 ;/' "$eco_work/unlisted.def"
check_says eco_wires_unlisted 1 "n9: new in unlisted.def and not listed" \
    tclsh scripts/wire_check.tcl "$eco_work/before.def" "$eco_work/unlisted.def"

# Patch the netlist with the stand-in patcher, and refuse a bad patch whole
check_says eco_netlist_patch 0 "1 cells added, 0 removed, 2 nets changed" \
    env ECO_IN="$work/patch_block.odb" ECO_PATCH="$cases/eco/buffer.patch" ECO_OUT="$eco_work/netlist" \
    openroad -no_splash -no_init -exit tests/tcl/eco_netlist_standin.tcl
check_says eco_netlist_lists 0 "eco_n1 n1 eco_buffer" \
    sh -c "echo \$(cat $eco_work/netlist/changed_nets.txt $eco_work/netlist/changed_cells.txt)"
check_says eco_netlist_bad_master 1 "no master sg13g2_no_such_cell" \
    env ECO_IN="$work/patch_block.odb" ECO_PATCH="$cases/eco/unknown_master.patch" ECO_OUT="$eco_work/refused" \
    openroad -no_splash -no_init -exit tests/tcl/eco_netlist_standin.tcl
check eco_netlist_bad_wrote_nothing 1 test -e "$eco_work/refused/netlist.odb"

# Expect the ECO target to fail unless an old addition was given back for a new wire
check_says eco_given_back_conflict 0 "PASS: 1 old additions given back" \
    tclsh flows/eco.tcl -given_back "$cases/eco/given_conflict"
check_says eco_given_back_none 1 "no old addition was given back for a conflict with a new wire" \
    tclsh flows/eco.tcl -given_back "$cases/eco/given_none"
check_says eco_given_back_missing 1 "cannot be read" \
    tclsh flows/eco.tcl -given_back "$cases/eco/missing"

# Expect the check of an ECO run's outputs to fail on a folder that lacks a
# stage's results, and on one whose new cell is left unplaced and unrouted
mkdir -p "$eco_work/outputs_empty"
check_says eco_outputs_missing 1 "dump/6_final.gds is missing" tclsh scripts/eco_outputs.tcl "$eco_work/outputs_empty"
out=$eco_work/outputs_unplaced
mkdir -p "$out/old" "$out/remove" "$out/netlist" "$out/place" "$out/repair" "$out/route" "$out/violations" "$out/fill" "$out/dump"
cp "$cases/eco/buffer.patch" "$out/old/changes.def"
(cd "$out/old" && sha256sum changes.def > changes.sha256)
for name in remove/removed.odb remove/removed.def netlist/netlist.odb netlist/netlist.v place/placed.odb \
    repair/repaired.odb route/routed.odb route/route_drc.rpt fill/filled.odb dump/6_final.odb dump/6_final.v \
    dump/6_final.sdc dump/6_final.gds stages.tsv; do
    echo placeholder > "$out/$name"
done
cp "$eco_work/netlist/changed_nets.txt" "$eco_work/netlist/changed_cells.txt" "$out/netlist/"
: > "$out/repair/repaired_nets.txt"
: > "$out/repair/repaired_cells.txt"
cat > "$out/dump.tcl" <<TCL
read_db $eco_work/netlist/netlist.odb
write_def $out/dump/6_final.def
TCL
openroad -no_splash -no_init -exit "$out/dump.tcl" > "$out/dump.log" 2>&1
echo "eco route: after 8 passes, 0 violations of the change and 0 in untouched wiring" > "$out/route/route.log"
printf 'type\tlayer\txlo_um\tylo_um\txhi_um\tyhi_um\tsources\tcause\n' > "$out/violations/violations.tsv"
echo "wire_check: PASS: 2 unchanged nets (2 routed) keep their connections and wires exactly" > "$out/wire_check.log"
check_says eco_outputs_unplaced 1 "new cell eco_buffer is not placed" tclsh scripts/eco_outputs.tcl "$out"
check_says eco_outputs_unrouted 1 "changed net eco_n1 has 2 pins and no wires" tclsh scripts/eco_outputs.tcl "$out"
