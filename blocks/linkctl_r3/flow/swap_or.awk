# Swap the start's D nets of two saturation gates in a patch
# Usage: awk -v counter=bad_frames -v one=3 -v other=4 -f swap_or.awk patch > wrong.patch

$1 == "connect" && $3 == "A" && $2 == "eco_sat_" counter "_" one "_or" { first = NR }
$1 == "connect" && $3 == "A" && $2 == "eco_sat_" counter "_" other "_or" { second = NR }
{ lines[NR] = $0 }

END {
    if (!first || !second) {
        print "swap_or: no saturation gate for bit " (first ? other : one) " of " counter > "/dev/stderr"
        exit 1
    }
    split(lines[first], a, " ")
    split(lines[second], b, " ")
    lines[first] = a[1] " " a[2] " " a[3] " " b[4] "  # swapped with bit " other
    lines[second] = b[1] " " b[2] " " b[3] " " a[4] "  # swapped with bit " one
    for (i = 1; i <= NR; i++) print lines[i]
}
