# Woven signal block

source [file join [file dirname [info script]] reach_block.tcl]

# Write the small stock grid block with a weave of signal wires on Metal2 to
# Metal5 over the hot cluster, from x 95 to 125 um and y 29 to 58 um. Every
# wire is a net of its own. Their spacings and ends vary, so that wires in
# the weave have partners within the extractor's reach and beyond it, and read
# lines that another layer already marks over part of their length.
proc write_judge_block {path} {
    write_grid_block $path
    set nets {}

    # Vertical wires on Metal2 and Metal4, horizontal ones on Metal3 and Metal5
    foreach {layer count first step} {Metal2 15 96000 1440 Metal4 11 97440 2400} {
        for {set i 0} {$i < $count} {incr i} {
            set x [expr {$first + $step * $i + 240 * ($i % 3 == 2)}]
            set ylo [expr {29000 + 2000 * ($i % 3) + 700 * ($i % 2)}]
            set yhi [expr {50000 + 2000 * ($i % 4) + 900 * ($i % 5)}]
            lappend nets "    - [string tolower $layer]_$i + ROUTED $layer ( $x $ylo ) ( $x $yhi ) ;"
        }
    }
    foreach {layer count first step} {Metal3 19 30240 1260 Metal5 10 31080 2520} {
        for {set i 0} {$i < $count} {incr i} {
            set y [expr {$first + $step * $i + 420 * ($i % 4 == 3)}]
            set xlo [expr {95000 + 1000 * ($i % 5) + 300 * ($i % 2)}]
            set xhi [expr {117000 + 3000 * ($i % 3) + 500 * ($i % 4)}]
            lappend nets "    - [string tolower $layer]_$i + ROUTED $layer ( $xlo $y ) ( $xhi $y ) ;"
        }
    }
    return [replace_grid_nets $path $nets]
}

# Added wires to judge on the block: {layer width vertical first_track track_step tracks
# from to step lengths}, in um. Each track takes every piece of the given lengths
# that starts at from plus a whole number of steps and ends by to.
proc judge_block_sweeps {} {
    return {
        {Metal4 0.84 1 95.52 0.96 32 28.0 58.0 0.9 {0.6 1.7 4.1}}
        {Metal5 0.84 0 29.4 0.84 36 94.0 126.0 0.9 {0.6 1.7 4.1}}
        {Metal3 0.4 0 29.61 0.63 46 94.0 126.0 1.3 {0.9 3.3}}
        {TopMetal1 2.2 1 95.2 1.14 27 28.0 58.0 1.3 {1.2 5.0}}
    }
}
