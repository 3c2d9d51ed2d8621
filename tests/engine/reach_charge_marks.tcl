# Charge of a context marked by a wire that ends within a pixel of the read line

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] rule_rows.tcl]
source [case_file pixel_block.tcl]

run_test {
    step "Load the pixel block with the kit's coupling and reach tables"
    load_pixel_block
    set far [far Metal3]

    # A Metal3 strap 3.5 um below g becomes its partner. Both spacings lie beyond the last rule
    # row, so only the context of the read line changes: from the lower edge of g, where nothing
    # lies below, to the strap's lower edge at y 65.96 um. h ends at y 65.86 um, short of that
    # line but within the Metal2 row from 65.8 um that holds it, so the extractor reads Metal2
    # below the pair over both 0.48 um columns of h.
    step "Charge a Metal3 strap 3.5 um below g, whose read line h marks"
    set answer [predict "below g" Metal3 {65 65.96 85 66.4}]
    expect_near "charge on g over the two Metal2 columns of h" [charged $answer g] \
        [expr {0.96 * abs([side Metal3 "Metal2 -" $far] - [side Metal3 "- -" $far])}]

    # Moved up by one Metal2 row, the read line leaves the row of h
    step "Charge the strap one Metal2 row higher"
    expect_equal "nothing on g" [dict exists [predict "higher below g" Metal3 {65 66.16 85 66.6}] g] 0
}
