# Swap the register outputs of two hold muxes in a patch
# Usage: awk -v one=40 -v other=41 -f swap_hold.awk patch > wrong.patch

$1 == "connect" && $3 == "A0" && $2 == "eco_lane_hold_" one "_mux" { first = NR }
$1 == "connect" && $3 == "A0" && $2 == "eco_lane_hold_" other "_mux" { second = NR }
{ lines[NR] = $0 }

END {
    if (!first || !second) {
        print "swap_hold: no hold mux for bit " (first ? other : one) > "/dev/stderr"
        exit 1
    }
    split(lines[first], a, " ")
    split(lines[second], b, " ")
    lines[first] = a[1] " " a[2] " " a[3] " " b[4] "  # swapped with bit " other
    lines[second] = b[1] " " b[2] " " b[3] " " a[4] "  # swapped with bit " one
    for (i = 1; i <= NR; i++) print lines[i]
}
