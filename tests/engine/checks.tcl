# Engine test checks

namespace eval check {
    variable passed 0
    variable failed 0
    variable here [file dirname [file normalize [info script]]]
    variable cases [file normalize [file join $here .. cases engine]]
}

# Report progress

proc step {text} {
    puts "\n== $text"
    flush stdout
}

proc pass {text} {
    incr ::check::passed
    puts "ok   $text"
    flush stdout
}

proc fail {text} {
    incr ::check::failed
    puts "FAIL $text"
    flush stdout
}

proc finish {} {
    set total [expr {$::check::passed + $::check::failed}]
    if {$::check::failed > 0 || $total == 0} {
        puts "\nFAIL ($::check::failed of $total checks failed)"
        exit 1
    }
    puts "\nPASS ($total checks)"
    exit 0
}

# Run a test body; an uncaught error fails the test rather than ending it quietly
proc run_test {body} {
    if {[catch {uplevel #0 $body} message options]} {
        fail "test stopped on an error: $message"
        puts [dict get $options -errorinfo]
    }
    finish
}

# Stop early when a step that later checks depend on has failed
proc require {label script} {
    if {[catch {uplevel 1 $script} result]} {
        fail "$label: $result"
        finish
    }
    pass $label
    return $result
}

# Compare values

proc expect_near {label got want {tolerance 0.01} {floor 1e-6}} {
    if {![string is double -strict $got]} {
        fail "$label: got '$got', which is not a number (expected $want)"
        return 0
    }
    set allowed [expr {max(abs($want) * $tolerance, $floor)}]
    set text [format "%s: got %.6g, expected %.6g (within %.3g)" $label $got $want $allowed]
    if {abs($got - $want) <= $allowed} {
        pass $text
        return 1
    }
    fail $text
    return 0
}

proc expect_equal {label got want} {
    if {$got eq $want} {
        pass "$label: [shorten $got]"
        return 1
    }
    fail "$label: got '[shorten $got]', expected '[shorten $want]'"
    return 0
}

proc shorten {text} {
    if {[string length $text] > 200} {
        return "[string range $text 0 196]..."
    }
    return $text
}

# Evaluate the condition in the caller, so that it may name the caller's variables
proc expect_true {label condition {detail ""}} {
    if {[uplevel 1 [list expr $condition]]} {
        pass "$label[expr {$detail eq "" ? "" : ": $detail"}]"
        return 1
    }
    fail "$label[expr {$detail eq "" ? "" : ": $detail"}]"
    return 0
}

# Expect a command to fail; return its message
proc expect_error {label script} {
    if {[catch {uplevel 1 $script} message]} {
        pass "$label: refused with \"[string range $message 0 150]\""
        return $message
    }
    fail "$label: accepted, expected an error (returned \"[string range $message 0 150]\")"
    return ""
}

# Expect a reader to fail with a message that names the file and a line (one of a list)
proc expect_file_error {label script path lines} {
    if {![catch {uplevel 1 $script} message]} {
        fail "$label: accepted, expected an error naming [file tail $path] line [join $lines { or }]"
        return
    }
    set named [expr {[string first [file tail $path] $message] >= 0}]
    set numbered 0
    foreach line $lines {
        if {[regexp "(line|:)\\s*$line\\M" $message]} {
            set numbered 1
        }
    }
    expect_true "$label names the file" $named "\"$message\""
    expect_true "$label names line [join $lines { or }]" $numbered "\"$message\""
}

# Locate inputs

proc case_file {name} {
    set path [file join $::check::cases $name]
    if {![file exists $path]} {
        error "missing test input $path"
    }
    return $path
}

proc kit_lef {name} {
    if {![info exists ::env(FLOW_HOME)]} {
        error "FLOW_HOME is not set, so the kit's LEF cannot be found"
    }
    set path [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lef $name]
    if {![file exists $path]} {
        error "missing kit file $path"
    }
    return $path
}

proc work_file {name} {
    return [file join [pwd] $name]
}

# Read the kit's values straight from the technology LEF

proc lef_layer_value {layer pattern} {
    set stream [open [kit_lef sg13g2_tech.lef]]
    set text [read $stream]
    close $stream
    if {![regexp "\nLAYER $layer\\M(.*?)\nEND $layer" $text -> body]} {
        error "no LAYER $layer in the technology LEF"
    }
    if {![regexp $pattern $body -> value]} {
        error "no '$pattern' in LAYER $layer of the technology LEF"
    }
    return $value
}

proc sheet_ohms {layer} {
    return [lef_layer_value $layer {RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)}]
}

proc cut_ohms {layer} {
    return [lef_layer_value $layer {\n\s*RESISTANCE\s+([0-9.eE+-]+)}]
}

proc current_limit {layer} {
    return [lef_layer_value $layer {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)}]
}

# Resistance of a wire piece (um) or a via array
proc wire_ohms {layer length width} {
    return [expr {[sheet_ohms $layer] * $length / double($width)}]
}

proc via_ohms {layer cuts} {
    return [expr {[cut_ohms $layer] / double($cuts)}]
}

# Supplies of the two corners (V)
set ::supply(slow) 1.08
set ::supply(fast) 1.32

# Write a power table from {instance cell milliamps ...} at a corner
proc write_power {path corner loads} {
    set stream [open $path w]
    puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach {instance cell milliamps} $loads {
        set total [expr {$milliamps * 1e-3 * $::supply($corner)}]
        puts $stream [format "%s\t%s\t%.9e\t%.9e\t%.9e\t%.9e" $instance $cell \
            [expr {$total * 0.6}] [expr {$total * 0.4}] 0.0 $total]
    }
    close $stream
    return $path
}

# Load the kit's technology and standard cell LEFs
proc read_kit {args} {
    read_lef [kit_lef sg13g2_tech.lef]
    read_lef [kit_lef sg13g2_stdcell.lef]
    foreach name $args {
        read_lef [kit_lef $name]
    }
}

# Query results

proc drop_of {instance mode corner key} {
    set result [instance_drop $instance -mode $mode -corner $corner]
    if {![dict exists $result $key]} {
        error "instance_drop $instance gave '$result' without $key"
    }
    return [dict get $result $key]
}

# Find the element on a layer whose box holds the point (um)
proc element_at {elements layer x y} {
    set found {}
    set best {}
    foreach element $elements {
        lassign $element name element_layer xlo ylo xhi yhi
        if {$element_layer ne $layer} continue
        if {$x < $xlo - 1e-3 || $x > $xhi + 1e-3 || $y < $ylo - 1e-3 || $y > $yhi + 1e-3} continue
        set area [expr {($xhi - $xlo) * ($yhi - $ylo)}]
        if {$best eq "" || $area < $best} {
            set best $area
            set found $element
        }
    }
    return $found
}

proc element_field {element field} {
    set index [lsearch {element layer xlo ylo xhi yhi current_ma limit_ma ratio} $field]
    return [lindex $element $index]
}

# Read a tab-separated table into a list of dicts
proc read_table {path} {
    set stream [open $path]
    set rows {}
    set header {}
    while {[gets $stream line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {$header eq ""} {
            set header $fields
            continue
        }
        set row {}
        foreach name $header value $fields {
            dict set row $name $value
        }
        lappend rows $row
    }
    close $stream
    return $rows
}

proc sha256_of {path} {
    return [lindex [exec sha256sum $path] 0]
}

proc read_text {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

proc write_text {path text} {
    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
    return $path
}

# Fill a change list template with the hashes of the files it was made for
proc fill_changes {template def out} {
    set text [string map [list \
        @DEF_NAME@ [file tail $def] \
        @DEF_SHA256@ [sha256_of $def] \
        @LEF_SHA256@ [sha256_of [kit_lef sg13g2_tech.lef]]] [read_text $template]]
    return [write_text $out $text]
}

# Run another pdnaug session on a script and return its output
proc run_session {script} {
    if {![info exists ::env(PDNAUG)]} {
        error "PDNAUG is not set, so no second session can be started"
    }
    return [exec $::env(PDNAUG) $script 2>@1]
}

# Allowed reasons of the report
set ::reasons {{occupied track} {blocked stack layer} {critical neighbour} keep-out density spacing {current density} {no candidate} unfixable}

# Every element over its limit must stand in em.tsv with a reason of the report's list
proc expect_reported {over_limit report_dir} {
    set path [file join $report_dir em.tsv]
    if {![file exists $path]} {
        fail "no em.tsv in $report_dir"
        return
    }
    set rows [read_table $path]
    foreach element $over_limit {
        set name [element_field $element element]
        set reason ""
        foreach row $rows {
            if {[dict get $row element] eq $name} {
                set reason [dict get $row reason]
            }
        }
        set allowed 0
        foreach known $::reasons {
            if {[string match "$known*" $reason]} {
                set allowed 1
            }
        }
        expect_true "$name (ratio [element_field $element ratio]) is reported with a known reason" \
            $allowed "reason '$reason'"
    }
}

# Print what a command returned, shortened
proc show {label value} {
    puts "$label: [shorten $value]"
}

# Plan, then hold every element over its limit to a reason in the report
proc plan_and_account {report_dir args} {
    set before [element_currents -over_limit]
    puts "over-limit elements before planning: [llength $before]"
    show "plan_grid" [plan_grid {*}$args]
    set additions [list_additions]
    puts "additions: [llength $additions]"
    show "check_changes" [check_changes]
    analyze_grid
    set after [element_currents -over_limit]
    puts "over-limit elements after planning: [llength $after]"
    foreach element $after {
        puts "  $element"
    }
    write_report $report_dir
    expect_reported $after $report_dir
    foreach row [read_table [file join $report_dir hotspots.tsv]] {
        set reason [dict get $row reason]
        set allowed 0
        foreach known $::reasons {
            if {[string match "$known*" $reason]} {
                set allowed 1
            }
        }
        expect_true "hot spot [dict get $row instance] has a known reason" $allowed "reason '$reason'"
    }
    return [list $before $after $additions]
}

# Expect check_shape or check_via to answer legal, or to name a broken rule
proc expect_legal {label command} {
    set answer [uplevel 1 $command]
    expect_equal $label $answer legal
}

proc expect_illegal {label command} {
    set answer [uplevel 1 $command]
    expect_true $label {$answer ne "legal" && $answer ne ""} "answered '$answer'"
}

# Write a script for a second session that starts with this library
proc session_script {path body} {
    set library [file join $::check::here checks.tcl]
    return [write_text $path "source [list $library]\nrun_test {\n$body\n}\n"]
}

# Run a second session and count it as one check
proc expect_session {label path} {
    if {[catch {run_session $path} output]} {
        fail "$label: $output"
        return 0
    }
    puts $output
    pass $label
    return 1
}

# Additions of the report whose neighbours include one of the nets
proc additions_near {report_dir nets} {
    set found {}
    foreach row [read_table [file join $report_dir additions.tsv]] {
        foreach net $nets {
            if {$net in [split [dict get $row neighbour_nets] " ,"]} {
                lappend found [dict get $row addition]
            }
        }
    }
    return [lsort -unique $found]
}

# Key an element by its layer and box, since names follow the solve order
proc element_key {element} {
    lassign $element name layer xlo ylo xhi yhi
    return [format "%s %.3f %.3f %.3f %.3f" $layer $xlo $ylo $xhi $yhi]
}

# Load the ladder with its own power, solve, and return a reading of every cell
proc ladder_session {} {
    read_kit
    return [load_ladder]
}

proc load_ladder {} {
    read_def [case_file ladder.def]
    set loads {}
    foreach {cell milliamps} {a0 0.10 a1 0.20 b0 0.15 b1 0.25 c0 0.30 c1 0.10 d0 0.20 d1 0.05} {
        lappend loads $cell sg13g2_inv_1 $milliamps
    }
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow $loads]
    analyze_grid
    return [ladder_reading]
}

proc ladder_reading {} {
    set reading {}
    foreach cell {a0 a1 b0 b1 c0 c1 d0 d1} {
        lappend reading $cell [instance_drop $cell -mode func -corner slow]
    }
    return $reading
}

# Solve again and expect the same reading as before the failed command
proc expect_untouched {label reading} {
    analyze_grid
    expect_equal "$label leaves the drops as they were" [ladder_reading] $reading
}

# Expect every element of the list to lie inside a box (um) on a layer, and at least one to
proc expect_all_inside {label elements layer box} {
    lassign $box xlo ylo xhi yhi
    set outside {}
    foreach element $elements {
        lassign $element name element_layer exlo eylo exhi eyhi
        if {$element_layer ne $layer || $exlo < $xlo - 1e-3 || $eylo < $ylo - 1e-3 \
                || $exhi > $xhi + 1e-3 || $eyhi > $yhi + 1e-3} {
            lappend outside $element
        }
    }
    expect_true "$label: every over-limit element lies in the $layer box {$box}" \
        {[llength $elements] > 0 && [llength $outside] == 0} \
        "[llength $elements] over, outside: [shorten $outside]"
}

# Reading of the ladder from a clean second session, to compare a session that refused bad input with
proc clean_ladder_reading {} {
    set script [session_script [work_file clean_ladder.tcl] {
        write_text [work_file clean_reading.txt] [ladder_session]
        pass "clean ladder session"
    }]
    run_session $script
    return [read_text [work_file clean_reading.txt]]
}
