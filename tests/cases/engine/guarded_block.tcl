# Guarded block

source [file join [file dirname [info script]] grid_block.tcl]

# Write the small stock grid block with two NAND cells in row 2: u_dp drives
# dp from da and db, u_op drives op from oa and ob. The other nets of the
# budgets connect to nothing.
proc write_guarded_block {path} {
    write_grid_block $path
    set stream [open $path]
    set text [read $stream]
    close $stream

    set cells [join [list \
        "    - u_dp sg13g2_nand2_1 + PLACED ( 40320 12560 ) N ;" \
        "    - u_op sg13g2_nand2_1 + PLACED ( 45120 12560 ) N ;" \
        "END COMPONENTS"] \n]
    if {![regexp {\nCOMPONENTS ([0-9]+) ;} $text -> count]} {
        error "no COMPONENTS section in the grid block written to $path"
    }
    regsub {\nCOMPONENTS [0-9]+ ;} $text "\nCOMPONENTS [expr {$count + 2}] ;" text
    regsub {\nEND COMPONENTS} $text "\n$cells" text

    set names {ck_a ck_b cl hm hn ho nr ok pr sl}
    set nets [list "" "NETS [expr {[llength $names] + 6}] ;" \
        "    - dp ( u_dp Y ) ;" "    - da ( u_dp A ) ;" "    - db ( u_dp B ) ;" \
        "    - op ( u_op Y ) ;" "    - oa ( u_op A ) ;" "    - ob ( u_op B ) ;"]
    foreach name $names {
        lappend nets "    - $name ;"
    }
    lappend nets "END NETS"
    if {![regsub {\nNETS [0-9]+ ;.*\nEND NETS} $text [join $nets \n] text]} {
        error "no NETS section in the grid block written to $path"
    }

    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
    return $path
}
