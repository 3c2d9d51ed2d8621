#!/usr/bin/env bash
# Added wires drawn clear of the start's supply wires
# Usage: tests/tcl/overlap_case.sh WORK (needs openroad, tclsh, FLOW_HOME and PDK_ROOT; PDNAUG_APPLY replaces tcl/apply.tcl)

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:?give a work folder}
apply=${PDNAUG_APPLY:-$root/tcl/apply.tcl}
cases=$root/tests/cases/tcl/overlap
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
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

lefs=${FLOW_HOME:-/missing}/platforms/ihp-sg13g2/lef
rules=${PDK_ROOT:-/missing}/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
echo "overlap_case: apply script $apply"

# Build the start: a 1.2 um Metal5 VSS stripe across the block and signal net s
# on Metal5 0.56 um above it
cat > "$work/block.tcl" <<EOF
read_lef $lefs/sg13g2_tech.lef
read_lef $lefs/sg13g2_stdcell.lef
read_def $cases/overlap_block.def
write_db $work/start.odb
write_def $work/start.def
puts "wrote start.odb and start.def"
EOF
check overlap_case_block 0 openroad -no_splash -no_init -threads 1 -exit "$work/block.tcl"
for list in changes edges odd; do
    sed -e "s/@BLOCK_DEF_SHA256@/$(sha256sum "$work/start.def" | cut -d ' ' -f 1)/" \
        -e "s/@TECH_LEF_SHA256@/$(sha256sum "$lefs/sg13g2_tech.lef" | cut -d ' ' -f 1)/" \
        "$cases/overlap_$list.chg.in" > "$work/$list.def"
done

# Replay the three VSS pads: one over the stripe's upper edge, one inside the
# stripe and one abutting its lower edge
check_says overlap_case_apply 0 "1 wires drawn clear" env PDNAUG_ODB="$work/start.odb" PDNAUG_CHANGES="$work/changes.def" \
    PDNAUG_OUT="$work/apply" PDNAUG_GDS=0 openroad -no_splash -no_init -threads 1 -exit "$apply"

# Draw every wire of the list as one rectangle, as apply did before it kept clear of the start's wires
cat > "$work/whole.tcl" <<EOF
source $root/tcl/special_def.tcl
set changes [specialdef::read $work/changes.def]
read_db $work/start.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
dict for {name shapes} [dict get \$changes nets] {
    set wire [odb::dbSWire_create [\$block findNet \$name] ROUTED]
    foreach shape \$shapes {
        lassign \$shape - layer x1 y1 x2 y2 kind
        set direction [expr {\$x2 - \$x1 >= \$y2 - \$y1 ? \$::odb::dbSBox_HORIZONTAL : \$::odb::dbSBox_VERTICAL}]
        odb::dbSBox_create \$wire [\$tech findLayer \$layer] \$x1 \$y1 \$x2 \$y2 [expr {\$kind eq "" ? "NONE" : \$kind}] \$direction
    }
}
write_db $work/whole.odb
write_def $work/whole.def
puts "wrote whole.odb and whole.def"
EOF
check overlap_case_whole 0 openroad -no_splash -no_init -threads 1 -exit "$work/whole.tcl"

# Count the wires of a net that are exactly one rectangle (um), in a DEF or
# in a list of the database's boxes
cat > "$work/count.tcl" <<EOF
source $root/tcl/special_def.tcl
lassign \$argv path net layer xlo ylo xhi yhi expected
set box [lmap value [list \$xlo \$ylo \$xhi \$yhi] { expr {round(\$value * 1000)} }]
if {[file extension \$path] eq ".def"} {
    set shapes [dict get [specialdef::read \$path] nets \$net]
} else {
    set stream [open \$path r]
    set shapes [lmap line [split [string trim [read \$stream]] \n] {
        if {[lindex \$line 0] ne \$net} continue
        list wire {*}[lrange \$line 1 5]
    }]
    close \$stream
}
set found 0
foreach shape \$shapes {
    if {[lindex \$shape 0] eq "wire" && [lrange \$shape 1 5] eq [list \$layer {*}\$box]} { incr found }
}
puts "[file tail \$path]: \$found \$net wires on \$layer at ( \$xlo \$ylo ) ( \$xhi \$yhi ), expected \$expected"
exit [expr {\$found != \$expected}]
EOF

# Expect the pad over the upper edge as its part above the stripe, and the others as listed
check overlap_case_pad_above 0 tclsh "$work/count.tcl" "$work/apply/augmented.def" VSS Metal5 20 20.76 22.3 21 1
check overlap_case_pad_not_whole 0 tclsh "$work/count.tcl" "$work/apply/augmented.def" VSS Metal5 20 20.16 22.3 21 0
check overlap_case_pad_inside 0 tclsh "$work/count.tcl" "$work/apply/augmented.def" VSS Metal5 40 19.76 42.3 20.56 1
check overlap_case_pad_clear 0 tclsh "$work/count.tcl" "$work/apply/augmented.def" VSS Metal5 30 18.72 32.3 19.56 1
check overlap_case_whole_pad 0 tclsh "$work/count.tcl" "$work/whole.def" VSS Metal5 20 20.16 22.3 21 1

# Replay a pad that reaches 0.245 um past the stripe's upper edge, so that its part
# above the stripe is an odd number of units high, and a pad over the stripe's left end
check_says overlap_case_apply_edges 0 "2 wires drawn clear" env PDNAUG_ODB="$work/start.odb" PDNAUG_CHANGES="$work/edges.def" \
    PDNAUG_OUT="$work/edges" PDNAUG_GDS=0 openroad -no_splash -no_init -threads 1 -exit "$apply"

# List the supply wires of the augmented database as net, layer and box
cat > "$work/boxes.tcl" <<EOF
read_db $work/edges/augmented.odb
set stream [open $work/edges.boxes w]
foreach net [[ord::get_db_block] getNets] {
    foreach swire [\$net getSWires] {
        foreach box [\$swire getWires] {
            if {[\$box isVia]} continue
            puts \$stream "[\$net getName] [[\$box getTechLayer] getName] [\$box xMin] [\$box yMin] [\$box xMax] [\$box yMax]"
        }
    }
}
close \$stream
puts "wrote edges.boxes"
EOF
check overlap_case_boxes_edges 0 openroad -no_splash -no_init -threads 1 -exit "$work/boxes.tcl"

# Expect each part outside the stripe, in the DEF and in the database: the part above
# the upper edge, and the parts beyond the left end, below and above the stripe
while read -r name xlo ylo xhi yhi <&3; do
    check "overlap_case_${name}_def" 0 tclsh "$work/count.tcl" "$work/edges/augmented.def" VSS Metal5 "$xlo" "$ylo" "$xhi" "$yhi" 1
    check "overlap_case_${name}_odb" 0 tclsh "$work/count.tcl" "$work/edges.boxes" VSS Metal5 "$xlo" "$ylo" "$xhi" "$yhi" 1
done 3<<EOF
odd_above 50 20.76 52.3 21.005
end_beyond 0.5 19.56 1 20.76
end_below 0.5 19.32 2.8 19.56
end_above 0.5 20.76 2.8 20.96
EOF
check overlap_case_end_not_whole 0 tclsh "$work/count.tcl" "$work/edges/augmented.def" VSS Metal5 0.5 19.32 2.8 20.96 0

# Refuse a pad one unit longer, whose part above the stripe is odd both ways, and write nothing
check_says overlap_case_apply_odd 1 "odd.def: VSS: the wire on Metal5 from ( 50000 20760 ) to ( 52301 21005 ) is an odd number of units wide both ways, which DEF cannot write" \
    env PDNAUG_ODB="$work/start.odb" PDNAUG_CHANGES="$work/odd.def" PDNAUG_OUT="$work/odd" PDNAUG_GDS=0 \
    openroad -no_splash -no_init -threads 1 -exit "$apply"

# Name the files of a list that exist
absent() {
    local path found=
    for path; do
        [ -e "$path" ] && found="$found $(basename "$path")"
    done
    if [ -n "$found" ]; then
        echo "written:$found"
        return 1
    fi
    echo "no $(for path; do basename "$path"; done | paste -sd ' ') written"
}
check overlap_case_odd_wrote_nothing 0 absent "$work/odd/augmented.odb" "$work/odd/augmented.def"

# Hold the supply shapes to the start plus the list as apply draws it
check_says overlap_case_supply 0 "PASS" tclsh scripts/supply_diff.tcl -nets VSS "$work/start.def" "$work/changes.def" \
    "$work/apply/augmented.def"
check_says overlap_case_supply_whole 1 "VSS lacks wire Metal5 20000 20760 22300 21000" \
    tclsh scripts/supply_diff.tcl -nets VSS "$work/start.def" "$work/changes.def" "$work/whole.def"
check_says overlap_case_supply_edges 0 "PASS" tclsh scripts/supply_diff.tcl -nets VSS "$work/start.def" "$work/edges.def" \
    "$work/edges/augmented.def"

# Extract at the slow corner with node coordinates, as the flow's guard does
extract() {
    env PDNAUG_ODB="$1" PDNAUG_SPEF="$2" PDNAUG_RULES="$rules" PDNAUG_SCALE=1.12 PDNAUG_COORDINATES=1 \
        PDNAUG_LEF="$lefs/sg13g2_tech.lef" openroad -no_splash -no_init -threads 1 -exit tcl/extract.tcl
}
check overlap_case_extract_start 0 extract "$work/start.odb" "$work/start.spef"
check overlap_case_extract_apply 0 extract "$work/apply/augmented.odb" "$work/apply.spef"
check overlap_case_extract_whole 0 extract "$work/whole.odb" "$work/whole.spef"
check overlap_case_extract_edges 0 extract "$work/edges/augmented.odb" "$work/edges.spef"

# Expect s unchanged with the pads as apply draws them, and changed with the pad drawn whole
echo s > "$work/nets.txt"
check_says overlap_case_guard 0 "PASS: the extracted capacitance of all 1 guarded nets is unchanged" \
    tclsh tcl/guard.tcl -start "$work/start.spef" -augmented "$work/apply.spef" -nets "$work/nets.txt" -out "$work/apply.tsv"
check_says overlap_case_guard_whole 1 "1 of 1 guarded nets changed" \
    tclsh tcl/guard.tcl -start "$work/start.spef" -augmented "$work/whole.spef" -nets "$work/nets.txt" -out "$work/whole.tsv"
check_says overlap_case_guard_edges 0 "PASS: the extracted capacitance of all 1 guarded nets is unchanged" \
    tclsh tcl/guard.tcl -start "$work/start.spef" -augmented "$work/edges.spef" -nets "$work/nets.txt" -out "$work/edges.tsv"
grep -h "guarded nets changed at" "$work/overlap_case_guard.log" "$work/overlap_case_guard_whole.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
