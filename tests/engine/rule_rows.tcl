# Rule rows of the reach table

# Rule rows of a reach table as a dict from {wire context} to a list of {spacing value}
proc read_rules {path} {
    set rules {}
    foreach row [read_table $path] {
        if {[dict get $row kind] ne "rule"} continue
        dict lappend rules [list [dict get $row other] [dict get $row layer]] \
            [list [dict get $row spacing_um] [dict get $row value]]
    }
    if {![dict size $rules]} {
        error "no rule row in $path"
    }
    return $rules
}

# Coupling plus fringe per um of one side of a wire, linear between rows and held at both ends
proc side {wire context spacing} {
    set rows [dict get $::rules [list $wire $context]]
    if {$spacing <= [lindex $rows 0 0]} {
        return [lindex $rows 0 1]
    }
    foreach previous [lrange $rows 0 end-1] row [lrange $rows 1 end] {
        lassign $previous s0 v0
        lassign $row s1 v1
        if {$spacing <= $s1} {
            return [expr {$v0 + ($spacing - $s0) / ($s1 - $s0) * ($v1 - $v0)}]
        }
    }
    return [lindex $rows end 1]
}

# Largest spacing of a wire layer's rules, at which a wire without a partner is measured
proc far {wire} {
    set far 0.0
    dict for {key rows} $::rules {
        if {[lindex $key 0] eq $wire} {
            set far [expr {max($far, [lindex $rows end 0])}]
        }
    }
    return $far
}

proc charged {answer net} {
    return [expr {[dict exists $answer $net] ? [dict get $answer $net] : 0.0}]
}

proc predict {label layer box} {
    set answer [predict_coupling -net VSS -layer $layer -box $box]
    puts "$label: $layer {$box} charges {$answer}"
    return $answer
}

# Load the pixel block with the kit's coupling and reach tables
proc load_pixel_block {} {
    set kit [file normalize [file join $::check::here .. .. kit]]
    set ::rules [read_rules [file join $kit sg13g2_reach.tsv]]
    read_kit
    read_def [write_pixel_block [work_file pixel_block.def]]
    read_coupling [file join $kit sg13g2_coupling.tsv]
    show "read_reach" [read_reach [file join $kit sg13g2_reach.tsv]]
}
