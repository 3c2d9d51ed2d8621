#!/usr/bin/env bash
# Extraction of the pixel block against the engine's charge
# Usage: tests/tcl/reach_pixel_case.sh WORK (needs openroad, FLOW_HOME, PDK_ROOT, and pdnaug as PDNAUG or in BUILD/engine)

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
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

lefs=${FLOW_HOME:-/missing}/platforms/ihp-sg13g2/lef
rules=${PDK_ROOT:-/missing}/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Straps of the engine tests reach_charge_pixels, reach_charge_marks and reach_charge_patches,
# each with the net it is checked on: name net layer xlo ylo xhi yhi (um)
straps="f_end f Metal4 58.98 90 59.42 110
f_clear f Metal4 59.46 90 59.9 110
f_row f Metal4 40.0 80 40.44 99.8
f_below f Metal4 40.0 80 40.44 99.78
g_marked g Metal3 65 65.96 85 66.4
g_clear g Metal3 65 66.16 85 66.6
k_line k TopMetal1 56.0 140 58.2 160
k_patch k TopMetal1 60.0 140 61.0 160"

# Write the block with a strap drawn as a VSS special wire, or bare
cat > "$work/write.tcl" <<'EOF'
lassign $argv block path layer xlo ylo xhi yhi
source $block
write_pixel_block $path
if {$layer eq ""} { exit 0 }
set stream [open $path r]
set text [read $stream]
close $stream
lassign [lmap value [list $xlo $ylo $xhi $yhi] { expr {round($value * 1000)} }] xlo ylo xhi yhi
if {$xhi - $xlo >= $yhi - $ylo} {
    set y [expr {($ylo + $yhi) / 2}]
    set strap "      NEW $layer [expr {$yhi - $ylo}] + SHAPE STRIPE ( $xlo $y ) ( $xhi $y )"
} else {
    set x [expr {($xlo + $xhi) / 2}]
    set strap "      NEW $layer [expr {$xhi - $xlo}] + SHAPE STRIPE ( $x $ylo ) ( $x $yhi )"
}
set anchor "( 110000 5000 ) ;"
if {[string first $anchor $text] < 0} { error "no VSS stripe in $path" }
set text [string map [list $anchor "( 110000 5000 )\n$strap ;"] $text]
set stream [open $path w]
puts -nonewline $stream $text
close $stream
EOF

# Make a database of a DEF and extract it at the slow corner as verify does
extract() {
    local name=$1
    cat > "$work/$name.tcl" <<EOF
read_lef $lefs/sg13g2_tech.lef
read_lef $lefs/sg13g2_stdcell.lef
read_def $work/$name.def
write_db $work/$name.odb
puts "wrote $name.odb"
EOF
    openroad -no_splash -no_init -exit "$work/$name.tcl" > "$work/${name}_db.log" 2>&1 || return 1
    env PDNAUG_ODB="$work/$name.odb" PDNAUG_SPEF="$work/$name.spef" PDNAUG_RULES="$rules" PDNAUG_SCALE=1.12 \
        PDNAUG_LEF="$lefs/sg13g2_tech.lef" openroad -no_splash -no_init -threads 1 -exit tcl/extract.tcl
}

block=$root/tests/cases/engine/pixel_block.tcl
tclsh "$work/write.tcl" "$block" "$work/bare.def" "" > /dev/null
check reach_pixel_case_extract_bare 0 extract bare

# Ask the engine for its charge on each strap's net
cat > "$work/charges.tcl" <<EOF
source $block
read_lef $lefs/sg13g2_tech.lef
read_lef $lefs/sg13g2_stdcell.lef
read_def $work/bare.def
read_coupling $root/kit/sg13g2_coupling.tsv
read_reach $root/kit/sg13g2_reach.tsv
set stream [open $work/charges.txt w]
foreach {name net layer xlo ylo xhi yhi} {$straps} {
    set answer [predict_coupling -net VSS -layer \$layer -box [list \$xlo \$ylo \$xhi \$yhi]]
    puts \$stream "\$name [expr {[dict exists \$answer \$net] ? [dict get \$answer \$net] : 0.0}]"
}
close \$stream
puts "wrote charges.txt"
EOF
check reach_pixel_case_charges 0 "$pdnaug" "$work/charges.tcl"

# Compare the extracted change of a net with a charge: within 2% and 0.0002 fF, and exactly
# nothing where the charge is zero
cat > "$work/compare.tcl" <<'EOF'
lassign $argv net before after charge
proc total {path net} {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    if {![regexp -line {^\*C_UNIT ([0-9.eE+-]+) PF$} $text -> unit]} { error "$path: no *C_UNIT in pF" }
    if {![regexp -line "^\\*(\\d+) $net\$" $text -> index]} { error "$path: no name for $net" }
    if {![regexp -line "^\\*D_NET \\*$index (\\S+)\$" $text -> value]} { error "$path: no *D_NET of $net" }
    return [expr {$value * $unit * 1000.0}]
}
set change [expr {[total $after $net] - [total $before $net]}]
puts [format "%s: extracted %+.5f fF, charged %.5f fF" $net $change $charge]
if {$charge == 0.0} { exit [expr {abs($change) > 1e-6}] }
exit [expr {abs(abs($change) - $charge) > 0.02 * $charge + 0.0002}]
EOF

while read -r name net layer xlo ylo xhi yhi; do
    tclsh "$work/write.tcl" "$block" "$work/$name.def" $layer $xlo $ylo $xhi $yhi > /dev/null
    check reach_pixel_case_extract_$name 0 extract "$name"
    charge=$(awk -v name="$name" '$1 == name { print $2 }' "$work/charges.txt" 2>/dev/null)
    check reach_pixel_case_$name 0 tclsh "$work/compare.tcl" "$net" "$work/bare.spef" "$work/$name.spef" "${charge:-missing}"
done <<< "$straps"

# Expect the comparison to fail on a wrong charge, and on a charge of zero where f changes
check reach_pixel_case_wrong_caught 1 tclsh "$work/compare.tcl" f "$work/bare.spef" "$work/f_end.spef" 0.008
check reach_pixel_case_zero_caught 1 tclsh "$work/compare.tcl" f "$work/bare.spef" "$work/f_end.spef" 0.0

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
