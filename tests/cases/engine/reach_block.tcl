# Reach block

source [file join [file dirname [info script]] grid_block.tcl]

# Replace the NETS section of a written grid block
proc replace_grid_nets {path nets} {
    set stream [open $path]
    set text [read $stream]
    close $stream

    set section [join [concat [list "" "NETS [llength $nets] ;"] $nets [list "END NETS"]] \n]
    if {![regsub {\nNETS [0-9]+ ;.*\nEND NETS} $text $section text]} {
        error "no NETS section in the grid block written to $path"
    }

    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
    return $path
}

# Write the small stock grid block with one signal net, sn, on Metal4 across
# the rails left of the hot cluster, and one net, sw, in the corner of the die
# outside the grid, where its own reach holds no candidate. Extra routing of
# sn, such as a patch, follows its wire.
proc write_reach_block {path {sn_extra ""}} {
    write_grid_block $path
    return [replace_grid_nets $path [list \
        "    - sn + ROUTED Metal4 ( 60000 30000 ) ( 60000 60000 )$sn_extra ;" \
        "    - sw + ROUTED Metal2 ( 1000 1000 ) ( 2000 1000 ) ;"]]
}

# Write the reach block with more Metal4 shapes left of sn: sp 2.2 um away
# from y 50 to 70 um, within the Metal4 reach of sn, sq 5.2 um away, beyond
# it, and the Metal4 pads of a via of a signal net sv at y 47 um and of a VDD
# via at y 33 um, both 2.185 um away
proc write_partner_block {path} {
    write_grid_block $path
    replace_grid_nets $path [list \
        "    - sn + ROUTED Metal4 ( 60000 30000 ) ( 60000 60000 ) ;" \
        "    - sp + ROUTED Metal4 ( 57600 50000 ) ( 57600 70000 ) ;" \
        "    - sq + ROUTED Metal4 ( 54600 35000 ) ( 54600 45000 ) ;" \
        "    - sv + ROUTED Metal3 ( 56000 47000 ) ( 57000 47000 ) via3_4_2200_440_1_4_410_410 ;" \
        "    - sw + ROUTED Metal2 ( 1000 1000 ) ( 2000 1000 ) ;"]

    set stream [open $path]
    set text [read $stream]
    close $stream
    set via "\n      NEW Metal3 0 + SHAPE STRIPE ( 57000 33000 ) via3_4_2200_440_1_4_410_410 ;"
    if {![regsub {(\n    - VDD \( PIN [^;]*) ;} $text "\\1$via" text]} {
        error "no VDD special net in the grid block written to $path"
    }
    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
    return $path
}

# Wire of sn as the DEF gives it: layer and box (um), ends extended by half its width
proc reach_block_wire {} {
    return {Metal4 59.9 29.9 60.1 60.1}
}

# Write the grid block with one clock net, ck, on Metal2 over the whole
# height, 1 um right of the VDD column at x 89.2 um, where side stacks and
# second top cuts of that column would go
proc write_clock_block {path} {
    write_grid_block $path
    return [replace_grid_nets $path [list "    - ck + ROUTED Metal2 ( 91400 3000 ) ( 91400 87000 ) ;"]]
}

proc clock_block_wire {} {
    return {Metal2 91.3 2.9 91.5 87.1}
}
