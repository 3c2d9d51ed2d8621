# Reach block

source [file join [file dirname [info script]] grid_block.tcl]

# Write the small stock grid block with one signal net, sn, on Metal4 across
# the rails left of the hot cluster, and one net, sw, in the corner of the die
# outside the grid, where its own reach holds no candidate
proc write_reach_block {path} {
    write_grid_block $path
    set stream [open $path]
    set text [read $stream]
    close $stream

    set nets [join [list "" "NETS 2 ;" \
        "    - sn + ROUTED Metal4 ( 60000 30000 ) ( 60000 60000 ) ;" \
        "    - sw + ROUTED Metal2 ( 1000 1000 ) ( 2000 1000 ) ;" \
        "END NETS"] \n]
    if {![regsub {\nNETS [0-9]+ ;.*\nEND NETS} $text $nets text]} {
        error "no NETS section in the grid block written to $path"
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
