# Extracted capacitance of guarded nets
# Usage: tclsh tcl/guard.tcl -start start.spef -augmented augmented.spef -nets guarded_nets.txt -out changed.tsv
# Both SPEFs come from tcl/extract.tcl, which writes node coordinates. Every net of
# the list must keep its parasitics exactly. Each node whose capacitance changed
# is written with the box of the wires that end at it, and the run fails.

proc say {text} {
    puts "guard: $text"
    flush stdout
}

proc fail {text} {
    puts "guard: FAIL: $text"
    exit 1
}

array set option {}
foreach {name value} $argv {
    if {$name ni {-start -augmented -nets -out}} { fail "unknown option $name" }
    set option($name) $value
}
foreach name {-start -augmented -nets -out} {
    if {![info exists option($name)]} { fail "$name is required" }
}
foreach name {-start -augmented -nets} {
    if {![file readable $option($name)]} { fail "$option($name) cannot be read" }
}
set started [clock milliseconds]

# Read the guarded nets, with DEF escapes taken out as the SPEF writer drops them
set stream [open $option(-nets) r]
set guarded {}
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne ""} { dict set guarded [string map {\\ ""} $line] 1 }
}
close $stream
if {![dict size $guarded]} { fail "$option(-nets) lists no net" }

# Read the D_NET sections of the guarded nets: {net {total T caps {node {{other ff} ...}} coordinates {node {x y}}
# resistors {{a b} ...}}}, where other is the far node of a coupling or empty for ground
proc read_spef {path} {
    global guarded
    set stream [open $path r]
    set names {}
    set nets {}
    set net ""
    set section ""
    while {[gets $stream line] >= 0} {
        if {$line eq ""} continue
        set first [lindex $line 0]
        if {$first eq "*D_NET"} {
            set name [lindex $line 1]
            if {[dict exists $names $name]} { set name [dict get $names $name] }
            set name [string map {\\ ""} $name]
            set net [expr {[dict exists $guarded $name] ? $name : ""}]
            if {$net ne ""} {
                dict set nets $net [dict create total [lindex $line 2] caps {} coordinates {} resistors {}]
                set own [dict create]
                set self "[lindex $line 1]:"
            }
            set section ""
            continue
        }
        if {$first eq "*NAME_MAP"} { set section map; continue }
        if {$first eq "*C_UNIT"} {
            set scale [dict get {FF 1.0 PF 1e3} [lindex $line 2]]
            set ::femtofarads([file normalize $path]) [expr {[lindex $line 1] * $scale}]
            continue
        }
        if {$section eq "map" && [string match {\*[0-9]*} $first]} { dict set names $first [lindex $line 1]; continue }
        if {$net eq ""} continue
        switch -- $first {
            *CONN - *CAP - *RES { set section $first; continue }
            *END { set net ""; continue }
        }
        switch -- $section {
            *CONN {
                dict set own [lindex $line 1] 1
                set at [lsearch -exact $line *C]
                if {$at > 0} { dict set nets $net coordinates [lindex $line 1] [lrange $line $at+1 $at+2] }
            }
            *CAP {
                if {[llength $line] == 3} {
                    set node [lindex $line 1]
                    set other ""
                } elseif {[llength $line] == 4} {
                    # A coupling capacitance counts at whichever end is this net's
                    lassign [lrange $line 1 2] node other
                    if {![dict exists $own $node] && [string first $self $node] != 0} { lassign [lrange $line 1 2] other node }
                } else {
                    fail "$path: cannot read the capacitance line '$line'"
                }
                set value [lindex $line end]
                if {![string is double -strict $value]} { fail "$path: '$value' is no capacitance in '$line'" }
                dict with nets $net { dict lappend caps $node [list $other $value] }
            }
            *RES {
                if {[llength $line] != 4} { fail "$path: cannot read the resistor line '$line'" }
                dict with nets $net { lappend resistors [lrange $line 1 2] }
            }
        }
    }
    close $stream
    return $nets
}

say "reading $option(-start)"
set before [read_spef $option(-start)]
say "reading $option(-augmented)"
set after [read_spef $option(-augmented)]
foreach path [list $option(-start) $option(-augmented)] {
    if {![info exists femtofarads([file normalize $path])]} { fail "$path has no *C_UNIT line" }
}
set unit $femtofarads([file normalize $option(-start)])
if {$femtofarads([file normalize $option(-augmented)]) != $unit} { fail "the two SPEFs give capacitance in different units" }
set missing [lmap net [dict keys $guarded] { expr {[dict exists $before $net] ? [continue] : $net} }]
say "[dict size $before] of [dict size $guarded] guarded nets are extracted in the start ([llength $missing] have no parasitics there)"

# Box of the wires that end at a node, from the coordinates of its resistors' other ends
proc node_box {values node} {
    set coordinates [dict get $values coordinates]
    set points {}
    if {[dict exists $coordinates $node]} { lappend points [dict get $coordinates $node] }
    foreach resistor [dict get $values resistors] {
        if {$node ni $resistor} continue
        foreach end $resistor {
            if {[dict exists $coordinates $end]} { lappend points [dict get $coordinates $end] }
        }
    }
    # A node without coordinates stands for the whole net
    if {![llength $points]} { set points [dict values $coordinates] }
    if {![llength $points]} { return {} }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Compare node by node
set changed_nets 0
set rows {}
set added 0.0
dict for {net old} $before {
    if {![dict exists $after $net]} { fail "guarded net $net has parasitics in the start but none in the augmented block" }
    set new [dict get $after $net]
    set nodes [lsort -unique [concat [dict keys [dict get $old caps]] [dict keys [dict get $new caps]]]]
    set found 0
    foreach node $nodes {
        # Compare the capacitances of a node as a set, so that the order of the lines does not count
        set was [lsort [expr {[dict exists $old caps $node] ? [dict get $old caps $node] : {}}]]
        set now [lsort [expr {[dict exists $new caps $node] ? [dict get $new caps $node] : {}}]]
        if {$was eq $now} continue
        if {!$found} { incr changed_nets }
        set was [tcl::mathop::+ 0.0 {*}[lmap item $was { lindex $item 1 }]]
        set now [tcl::mathop::+ 0.0 {*}[lmap item $now { lindex $item 1 }]]
        set box [node_box $new $node]
        if {![llength $box]} { fail "net $net changed at node $node, and the SPEF gives none of its nodes a coordinate" }
        lappend rows [join [list $net $node [format %.6f [expr {($now - $was) * $unit}]] {*}$box] \t]
        incr found
    }
    # A total that moved with no node that did stands for the whole net
    if {!$found && [dict get $old total] != [dict get $new total]} {
        incr changed_nets
        set box [node_box $new ""]
        if {![llength $box]} { fail "net $net changed, and the SPEF gives none of its nodes a coordinate" }
        lappend rows [join [list $net * [format %.6f [expr {([dict get $new total] - [dict get $old total]) * $unit}]] {*}$box] \t]
    }
    set added [expr {$added + ([dict get $new total] - [dict get $old total]) * $unit}]
}

set stream [open $option(-out) w]
puts $stream [join [list net node delta_ff xlo_um ylo_um xhi_um yhi_um] \t]
foreach row $rows { puts $stream $row }
close $stream
say "compared in [expr {([clock milliseconds] - $started) / 1000.0}] s"
if {$changed_nets} {
    say [format "%d of %d guarded nets changed at %d nodes, %+.4f fF in all (listed in %s)" \
             $changed_nets [dict size $before] [llength $rows] $added $option(-out)]
    fail "the extracted capacitance of $changed_nets guarded nets changed"
}
say "PASS: the extracted capacitance of all [dict size $before] guarded nets is unchanged"
