# Charge of a strap whose pixels reach the end of a wire

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] rule_rows.tcl]
source [case_file pixel_block.tcl]

run_test {
    step "Load the pixel block with the kit's coupling and reach tables"
    load_pixel_block
    set far [far Metal3]

    # The extractor rasters Metal4 in 0.48 um columns from the die's left edge, so a Metal4
    # strap from x 58.98 um marks the column from x 58.56 um and covers the last 0.1 um of f.
    # A strap centred on its two columns would end at x 58.72 um and miss f.
    step "Charge a Metal4 strap 0.32 um beyond the end of the lone wire f"
    set answer [predict "beyond f" Metal4 {58.98 90 59.42 110}]
    expect_near "charge on f over its last 0.1 um, both sides" [charged $answer f] \
        [expr {2 * 0.1 * abs([side Metal3 "- Metal4" $far] - [side Metal3 "- -" $far])}]

    # One more column to the right leaves f clear
    step "Charge the same strap one column further right"
    expect_equal "nothing on f" [dict exists [predict "clear of f" Metal4 {59.46 90 59.9 110}] f] 0

    # Across f the strap's rows are one Metal4 width high from the die's lower edge. The lower
    # edge of f at y 99.9 um lies in the row from 99.8 um, which a strap ending at 99.8 um marks
    # and one ending at 99.78 um does not.
    step "Charge Metal4 straps across f that end just below its lower edge"
    set answer [predict "to the row of f" Metal4 {40.0 80 40.44 99.8}]
    expect_near "a strap ending on the row's lower boundary charges f over two columns" [charged $answer f] \
        [expr {2 * 0.96 * abs([side Metal3 "- Metal4" $far] - [side Metal3 "- -" $far])}]
    expect_equal "a strap ending 0.02 um lower charges nothing on f" \
        [dict exists [predict "below the row of f" Metal4 {40.0 80 40.44 99.78}] f] 0
}
