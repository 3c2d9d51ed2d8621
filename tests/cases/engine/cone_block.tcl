# Side-input cone block

source [file join [file dirname [info script]] grid_block.tcl]

# Levels of each chain, level 0 first. In row 2 u1 drives the decisive net d0
# from s1 and e1, u2 drives s1 from s2 and e2, and so on to u5, whose inputs
# s5 and e5 have no driver. Row 4 holds the same chain of v1 to v5 behind p0,
# whose net q2 is itself on a decisive path. In row 6 twelve buffers w1 to w12
# lead from s1 to r0, so that s1 lies twelve cells back from r0.
set ::cone_levels(d0) {d0 {s1 e1} {s2 e2} {s3 e3} {s4 e4} {s5 e5}}
set ::cone_levels(p0) {p0 {q1 f1} {q2 f2} {q3 f3} {q4 f4} {q5 f5}}
set ::cone_levels(q2) {q2 {q3 f3} {q4 f4} {q5 f5}}
set ::cone_levels(r0) {r0 r1 r2 r3 r4 r5 r6 r7 r8 r9 r10 r11 s1 {s2 e2} {s3 e3} {s4 e4} {s5 e5}}

# Nets of a chain up to a depth, sorted
proc cone_nets {root depth} {
    return [lsort -unique [concat {*}[lrange $::cone_levels($root) 0 $depth]]]
}

proc write_cone_block {path} {
    write_grid_block $path
    set stream [open $path]
    set text [read $stream]
    close $stream

    # Place the chains
    set cells {}
    set pins {}
    set row_y [dict create 2 12560 4 20120 6 27680]
    foreach {prefix output inputs row} {u d s 2 v p q 4} {
        set y [dict get $row_y $row]
        for {set k 1} {$k <= 5} {incr k} {
            lappend cells "    - $prefix$k sg13g2_nand2_1 + PLACED ( [expr {40320 + 2400 * $k}] $y ) N ;"
            set driven [expr {$k == 1 ? "${output}0" : "$inputs[expr {$k - 1}]"}]
            set side [expr {$prefix eq "u" ? "e" : "f"}]
            dict lappend pins $driven "( $prefix$k Y )"
            dict lappend pins $inputs$k "( $prefix$k A )"
            dict lappend pins $side$k "( $prefix$k B )"
        }
    }
    set y [dict get $row_y 6]
    for {set k 1} {$k <= 12} {incr k} {
        lappend cells "    - w$k sg13g2_buf_1 + PLACED ( [expr {40320 + 2400 * $k}] $y ) N ;"
        dict lappend pins r[expr {$k - 1}] "( w$k X )"
        dict lappend pins [expr {$k == 12 ? "s1" : "r$k"}] "( w$k A )"
    }

    if {![regexp {\nCOMPONENTS ([0-9]+) ;} $text -> count]} {
        error "no COMPONENTS section in the grid block written to $path"
    }
    regsub {\nCOMPONENTS [0-9]+ ;} $text "\nCOMPONENTS [expr {$count + [llength $cells]}] ;" text
    regsub {\nEND COMPONENTS} $text "\n[join $cells \n]\nEND COMPONENTS" text

    # Replace the signal nets with the chains' nets
    set nets [list "" "NETS [dict size $pins] ;"]
    dict for {net connections} $pins {
        lappend nets "    - $net [join $connections] ;"
    }
    lappend nets "END NETS"
    if {![regsub {\nNETS [0-9]+ ;.*\nEND NETS} $text [join $nets \n] text]} {
        error "no NETS section in the grid block written to $path"
    }

    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
    return [lsort [dict keys $pins]]
}

# Write budgets that keep d0 and q2 alone: both on negative setup paths, every
# net far from its limits
proc write_cone_budgets {nets_path paths_path nets} {
    set stream [open $nets_path w]
    puts $stream "net\tclock\tdont_touch\tcap_margin_ff\tslew_margin_ns\tdrive_kohm\tsetup_slack_ns\thold_slack_ns"
    foreach net $nets {
        puts $stream "$net\t0\t0\t40\t0.4\t1.5\t0.60\t0.50"
    }
    close $stream

    set stream [open $paths_path w]
    puts $stream "endpoint\tmode\tcorner\tcheck\tslack_ns\tnets\twindow_ns"
    puts $stream "d_end/D\tfunc\tslow\tsetup\t-0.10\td0\tinf"
    puts $stream "q_end/D\tfunc\tslow\tsetup\t-0.05\tq2\tinf"
    close $stream
}

# Load the block with its power and coupling table, and read the budgets
proc load_cone_block {} {
    read_kit
    set nets [write_cone_block [work_file cone.def]]
    read_def [work_file cone.def]
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow [grid_block_loads]]
    read_coupling [case_file coupling.tsv]
    write_cone_budgets [work_file cone_nets.tsv] [work_file cone_paths.tsv] $nets
    read_budgets -nets [work_file cone_nets.tsv] -paths [work_file cone_paths.tsv]
    return $nets
}
