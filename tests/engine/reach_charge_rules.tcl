# Reach charge from the rules of each context

source [file join [file dirname [info script]] checks.tcl]
source [case_file rule_block.tcl]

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

run_test {
    set kit [file normalize [file join $::check::here .. .. kit]]
    set ::rules [read_rules [file join $kit sg13g2_reach.tsv]]
    set far [far Metal3]
    set open "- -"

    step "Load the rule block with the kit's coupling and reach tables"
    read_kit
    read_def [write_rule_block [work_file rule_block.def]]
    read_coupling [file join $kit sg13g2_coupling.tsv]
    show "read_reach" [read_reach [file join $kit sg13g2_reach.tsv]]

    # c has no partner, so a strap 2.0 um above it, five Metal3 pitches away, becomes its
    # partner over 20 um, and c changes from its far value to the value at 2.0 um
    step "Charge a Metal3 strap 2.0 um above the lone wire c"
    set answer [predict "beside c" Metal3 {60 92.1 80 92.54}]
    expect_near "charge on c" [charged $answer c] [expr {20 * abs([side Metal3 $open 2.0] - [side Metal3 $open $far])}]

    step "Charge a Metal3 strap between a and b, nearer to each than the other"
    set answer [predict "between a and b" Metal3 {60 50.7 80 51.14}]
    expect_near "charge on a (1.9 to 0.6 um)" [charged $answer a] \
        [expr {20 * abs([side Metal3 $open 0.6] - [side Metal3 $open 1.9])}]
    expect_near "charge on b (1.9 to 0.86 um)" [charged $answer b] \
        [expr {20 * abs([side Metal3 $open 0.86] - [side Metal3 $open 1.9])}]

    step "Charge a Metal3 strap 1.0 um above b, which hides it from a"
    set answer [predict "above b" Metal3 {60 53.2 80 53.64}]
    expect_near "charge on b (far to 1.0 um)" [charged $answer b] \
        [expr {20 * abs([side Metal3 $open 1.0] - [side Metal3 $open $far])}]
    expect_equal "a behind b is not charged" [dict exists $answer a] 0

    # The pair of a and b is read along the lower edge of a at y 49.9 um, and a has no
    # partner below, so its own lower side is read there too. Along the line the strap covers
    # whole Metal5 columns of 0.2 um, from x 60.0 to 80.2 um.
    step "Charge a Metal5 strap within its pixel below the lower edge of a"
    set answer [predict "under the line of a" Metal5 {60 49.4 80 49.8}]
    set pair [expr {20.2 * abs([side Metal3 "- Metal5" 1.9] - [side Metal3 $open 1.9])}]
    set alone [expr {20.2 * abs([side Metal3 "- Metal5" $far] - [side Metal3 $open $far])}]
    expect_true "a and b are charged, neither of them overlapped" {[charged $answer a] > 0 && [charged $answer b] > 0} $answer
    expect_near "charge on a" [charged $answer a] [expr {$pair + $alone}]
    expect_near "charge on b" [charged $answer b] $pair

    step "Charge a Metal5 strap over c clear of its lower edge, and one beyond its reach"
    expect_equal "a strap over the gap above c" [predict "above c" Metal5 {60 90.6 80 91.0}] {}
    expect_equal "a strap 5.0 um above c" [predict "far above c" Metal3 {60 95.1 80 95.54}] {}

    step "Charge a Metal5 strap below d, whose lower edge VSS on Metal4 already covers"
    expect_equal "nothing on d" [dict exists [predict "under d" Metal5 {60 129.4 80 129.8}] d] 0

    # A crossing shape marks whole pixels of its layer's pitch along the line, two of 0.48 um here
    step "Charge a Metal4 strap across c"
    set answer [predict "across c" Metal4 {70 80 70.44 100}]
    expect_near "charge on c over two Metal4 pitches, both sides" [charged $answer c] \
        [expr {2 * 0.96 * abs([side Metal3 "- Metal4" $far] - [side Metal3 $open $far])}]

    # Along e the strap covers whole TopMetal1 rows of 1.64 um, from y 59.04 to 80.36 um
    step "Charge a TopMetal1 strap 1.7 um left of e, within its pixel of 2.28 um"
    set answer [predict "left of e" TopMetal1 {146.0 60 148.2 80}]
    set far4 [far Metal4]
    expect_near "charge on e" [charged $answer e] \
        [expr {2 * 21.32 * abs([side Metal4 "- TopMetal1" $far4] - [side Metal4 $open $far4])}]
}
