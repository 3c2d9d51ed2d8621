# Removal of a list with wrapped via definitions
# Sourced by tests/tcl/run.sh after the tiny block is built, using its check functions, cases, work and lef

remove_work=$work/remove_wrapped
mkdir -p "$remove_work"

# Count the lines that a DEF gives one via definition, and expect the given count
definition_lines() {
    local def=$1 via=$2 expected=$3
    [ -f "$def" ] || { echo "no DEF $def"; return 2; }
    local count
    count=$(awk -v via="$via" '
        /^VIAS / { inside = 1; next }
        /^END VIAS/ { inside = 0 }
        inside && $1 == "-" && $2 == via { found = 1 }
        found { lines++; if ($NF == ";") { print lines; exit } }' "$def")
    echo "$via takes ${count:-no} lines of $def, expected $expected"
    [ "${count:-0}" -eq "$expected" ]
}

# Expect two DEFs to be equal outside their VIAS sections
equal_outside_vias() {
    local first=$1 second=$2
    [ -f "$first" ] && [ -f "$second" ] || { echo "missing $first or $second"; return 2; }
    if diff <(sed '/^VIAS /,/^END VIAS/d' "$first") <(sed '/^VIAS /,/^END VIAS/d' "$second") > "$remove_work/outside_vias.diff"; then
        echo "$(basename "$second") equals $(basename "$first") outside the VIAS section"
    else
        echo "$(basename "$second") differs from $(basename "$first"), see $remove_work/outside_vias.diff"
        return 1
    fi
}

# Replay generated vias of 10 and 18 boxes, which OpenROAD writes over two and three lines
sed -e "s/@BLOCK_DEF_SHA256@/$hash/" -e "s/@TECH_LEF_SHA256@/$(sha256sum "$lef" | cut -d ' ' -f 1)/" \
    "$cases/wrapped_via_changes.def" > "$remove_work/changes.def"
check remove_wrapped_apply 0 env PDNAUG_ODB="$work/tiny.odb" PDNAUG_CHANGES="$remove_work/changes.def" \
    PDNAUG_OUT="$remove_work/apply" PDNAUG_GDS=0 openroad -no_splash -no_init -exit tcl/apply.tcl
check remove_wrapped_two_lines 0 definition_lines "$remove_work/apply/augmented.def" pdnaug_TopVia2_2x4 2
check remove_wrapped_three_lines 0 definition_lines "$remove_work/apply/augmented.def" pdnaug_TopVia2_4x4 3

# Remove them and expect the start back
check_says remove_wrapped_restores 0 "the DEF equals the start's" env PDNAUG_ODB="$remove_work/apply/augmented.odb" \
    PDNAUG_START_DEF="$work/tiny.def" PDNAUG_OUT="$remove_work/remove" openroad -no_splash -no_init -exit tcl/remove.tcl
check remove_wrapped_wrote_odb 0 test -s "$remove_work/remove/removed.odb"
check remove_wrapped_equal_outside_vias 0 equal_outside_vias "$work/tiny.def" "$remove_work/remove/removed.def"

# Expect a start with a stock strap moved to be refused
sed 's/STRIPE ( 144760 2400 ) ( 144760 182820 )/STRIPE ( 144780 2400 ) ( 144780 182820 )/' "$work/tiny.def" > "$remove_work/moved_strap.def"
check_says remove_wrapped_moved_strap 1 "DEF differs from moved_strap.def" env PDNAUG_ODB="$remove_work/apply/augmented.odb" \
    PDNAUG_START_DEF="$remove_work/moved_strap.def" PDNAUG_OUT="$remove_work/moved_strap" \
    openroad -no_splash -no_init -exit tcl/remove.tcl
check remove_wrapped_moved_strap_no_odb 1 test -e "$remove_work/moved_strap/removed.odb"

# Expect a start with a further via definition of its own, over two lines, to be refused too
awk '/^VIAS 1 ;/ { print "VIAS 2 ;"; next }
     /^END VIAS/ { print "    - stock_TopVia2_2x2 + RECT TopMetal1 ( -1930 -1930 ) ( 1930 1930 ) + RECT TopMetal2 ( -1930 -1930 ) ( 1930 1930 )"
                   print "      + RECT TopVia2 ( -1430 -1430 ) ( -530 -530 ) + RECT TopVia2 ( 530 530 ) ( 1430 1430 ) ;" }
     { print }' "$work/tiny.def" > "$remove_work/own_via.def"
check_says remove_wrapped_own_via 1 "DEF differs from own_via.def" env PDNAUG_ODB="$remove_work/apply/augmented.odb" \
    PDNAUG_START_DEF="$remove_work/own_via.def" PDNAUG_OUT="$remove_work/own_via" \
    openroad -no_splash -no_init -exit tcl/remove.tcl
