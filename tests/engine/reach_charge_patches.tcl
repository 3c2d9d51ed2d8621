# Charge of a wire whose nearest shape is a patch

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] rule_rows.tcl]
source [case_file pixel_block.tcl]

run_test {
    step "Load the pixel block with the kit's coupling and reach tables"
    load_pixel_block

    # The extractor neither pairs nor measures a router's patch, so k is paired with m 2.8 um to
    # its left, across the patch of p, and read along the left edge of m at x 59.0 um. A
    # TopMetal1 strap from x 56.0 um marks the 2.28 um columns from 54.72 to 59.28 um, which hold
    # that line and neither the patch at x 60.6 um nor k.
    step "Charge a TopMetal1 strap over the read line of m and k"
    set answer [predict "over m" TopMetal1 {56.0 140 58.2 160}]
    expect_near "charge on k over its 1.2 um" [charged $answer k] \
        [expr {1.2 * abs([side Metal2 "- TopMetal1" 2.8] - [side Metal2 "- -" 2.8])}]

    step "Charge a TopMetal1 strap over the patch alone"
    set answer [predict "over the patch" TopMetal1 {60.0 140 61.0 160}]
    expect_equal "nothing on k" [dict exists $answer k] 0
}
