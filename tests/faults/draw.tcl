#!/usr/bin/env tclsh
# Planted fault draw

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
cd $root

# Name the source sets and their checks
set source_sets {
    engine {globs {engine/src/*.cpp} language cpp check ctest}
    tcl {globs {scripts/*.tcl tcl/*.tcl} language tcl check tcl}
    sdc {globs {blocks/linkctl/flow/*.sdc} language sdc check early}
}

# List the operators and their languages
set operators {
    negate_comparison {cpp tcl}
    swap_boundary {cpp tcl}
    plus_minus {cpp tcl}
    scale_constant {cpp tcl}
    drop_statement {cpp tcl}
    swap_arguments {cpp tcl}
    invert_boolean {cpp tcl}
    and_or {cpp tcl}
    scale_period {sdc}
    scale_port_delay {sdc}
    scale_uncertainty {sdc}
    change_derate {sdc}
    drop_exception {sdc}
    drop_constraint {sdc}
}

proc usage {} {
    puts stderr "usage: tclsh tests/faults/draw.tcl -set engine|tcl|sdc -seed N ?-count N? ?-files LIST? ?-table FILE?"
    exit 2
}

proc normalize {line} {
    return [regsub -all {\s+} [string trim $line] " "]
}

# Hide string literals and trailing comments, keeping the length, so that operators
# see only code
proc mask {text language} {
    set result ""
    set quote ""
    set length [string length $text]
    for {set i 0} {$i < $length} {incr i} {
        set char [string index $text $i]
        if {$quote ne ""} {
            append result \x01
            if {$char eq "\\"} {
                incr i
                if {$i < $length} { append result \x01 }
            } elseif {$char eq $quote} {
                set quote ""
            }
            continue
        }
        if {$char eq "\"" || ($language eq "cpp" && $char eq "'")} {
            set quote $char
            append result \x01
            continue
        }
        set pair [string range $text $i [expr {$i + 1}]]
        if {($language eq "cpp" && $pair eq "//") || ($language ne "cpp" && $pair eq ";#")} {
            append result [string repeat \x01 [expr {$length - $i}]]
            break
        }
        append result $char
    }
    return $result
}

# Return the index pairs of a pattern's first group, or of the whole match
proc sites {pattern masked} {
    set step [expr {[lindex [regexp -about -- $pattern] 0] + 1}]
    set matches [regexp -all -indices -inline -- $pattern $masked]
    set result {}
    for {set i 0} {$i < [llength $matches]} {incr i $step} {
        lappend result [lindex $matches [expr {$step > 1 ? $i + 1 : $i}]]
    }
    return $result
}

proc splice {text span new} {
    lassign $span first last
    return [string replace $text $first $last $new]
}

# Find the numeric literals that stand alone, not inside a name
proc numbers {masked} {
    set result {}
    foreach span [regexp -all -indices -inline -- {[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $masked] {
        lassign $span first last
        set before [string index $masked [expr {$first - 1}]]
        set after [string index $masked [expr {$last + 1}]]
        if {[regexp {[A-Za-z0-9_.$]} $before] || [regexp {[A-Za-z0-9_.]} $after]} continue
        lappend result $span
    }
    return $result
}

proc scaled {literal factor} {
    if {![regexp {^([0-9.]+)((?:[eE][-+]?[0-9]+)?)$} $literal -> mantissa exponent]} {
        return ""
    }
    if {$mantissa == 0} { return "" }
    set value [expr {$mantissa * $factor}]
    if {[string first . $mantissa] < 0 && $value == int($value)} {
        return [expr {int($value)}]$exponent
    }
    set text [format %.6g $value]
    if {![regexp {[.e]} $text]} { append text .0 }
    return $text$exponent
}

proc scale_sites {text masked factor} {
    set result {}
    foreach span [numbers $masked] {
        set new [scaled [string range $text {*}$span] $factor]
        if {$new ne ""} { lappend result [splice $text $span $new] }
    }
    return $result
}

proc replace_sites {text masked pattern map} {
    set result {}
    foreach span [sites $pattern $masked] {
        set old [string range $text {*}$span]
        if {[dict exists $map $old]} { lappend result [splice $text $span [dict get $map $old]] }
    }
    return $result
}

proc first_word {text} {
    return [lindex [split $text " "] 0]
}

# Make every faulty version of a line that an operator allows

proc op_negate_comparison {language text masked previous} {
    set map {== != != == <= > >= < < >= > <= eq ne ne eq}
    return [replace_sites $text $masked { (==|!=|<=|>=|<|>|eq|ne) } $map]
}

proc op_swap_boundary {language text masked previous} {
    return [replace_sites $text $masked { (<=|>=|<|>) } {< <= <= < > >= >= >}]
}

proc op_plus_minus {language text masked previous} {
    # Leave string building alone, since a changed message is no fault of the logic
    if {$language eq "cpp" && [regexp {"|to_string} $text]} { return {} }
    set result [replace_sites $text $masked { ([-+]) } {+ - - +}]
    if {$language eq "cpp"} {
        lappend result {*}[replace_sites $text $masked {[^-+<>=!]([-+])=} {+ - - +}]
    }
    return $result
}

proc op_scale_constant {language text masked previous} {
    if {[string index $text 0] eq "#"} { return {} }
    return [scale_sites $text $masked 2]
}

proc op_drop_statement {language text masked previous} {
    set word [first_word $masked]
    if {$language eq "cpp"} {
        if {![regexp {[;{}:]$} $previous] && $previous ne ""} { return {} }
        if {![regexp {;$} $masked]} { return {} }
        if {$word in {return break continue throw delete goto case default using typedef}} { return {} }
        set assignment {^[A-Za-z_][A-Za-z0-9_.:\[\]>-]*(\(\))? ([-+*/]?=) [^=]}
        set call {^[A-Za-z_][A-Za-z0-9_.:\[\]>-]*\(.*\);$}
        if {[regexp $assignment $masked] || [regexp $call $masked]} { return [list ""] }
        return {}
    }
    if {[regexp {\\$} $previous] || [regexp {(\\|\{)$} $masked]} { return {} }
    if {![regexp {^[a-z_][A-Za-z0-9_:]*$} $word]} { return {} }
    if {$word in {proc if elseif else foreach for while switch return exit error break continue puts namespace package}} {
        return {}
    }
    if {![info complete $text] || [string index $masked 0] eq "\}"} { return {} }
    return [list ""]
}

proc op_swap_arguments {language text masked previous} {
    set commutative {min max fmin fmax hypot swap std::min std::max std::swap std::hypot}
    set result {}
    set pattern {([A-Za-z_][A-Za-z0-9_:]*)\(([^(){},\x01]+), ([^(){},\x01]+)\)}
    foreach {whole name first second} [regexp -all -indices -inline -- $pattern $masked] {
        set call [string range $text {*}$name]
        set one [string range $text {*}$first]
        set two [string range $text {*}$second]
        if {$call in $commutative || $one eq $two} continue

        # Skip parameter lists, since a swapped declaration only breaks the build
        set parameter {^(const )?[A-Za-z_][A-Za-z0-9_:<>]*[&*]* [&*]*[A-Za-z_][A-Za-z0-9_]*$}
        if {[regexp $parameter $one] || [regexp $parameter $two]} continue
        set start [lindex $first 0]
        set end [lindex $second 1]
        lappend result [string replace $text $start $end "$two, $one"]
    }
    return $result
}

proc op_invert_boolean {language text masked previous} {
    set result [replace_sites $text $masked {\m(true|false)\M} {true false false true}]
    foreach {whole bang} [regexp -all -indices -inline -- {(?:^|[^A-Za-z0-9_!])(!)[A-Za-z_($\[]} $masked] {
        lappend result [splice $text $bang ""]
    }
    return $result
}

proc op_and_or {language text masked previous} {
    return [replace_sites $text $masked { (&&|\|\|) } {&& || || &&}]
}

# Move each constraint toward the easier side, because a tighter one fails loudly in the
# flow's own timing

proc op_scale_period {language text masked previous} {
    set result {}
    foreach {whole value} [regexp -all -indices -inline -- {(?:-period |^set [A-Za-z_]*period )([0-9.]+)} $masked] {
        set new [scaled [string range $text {*}$value] 1.5]
        if {$new ne ""} { lappend result [splice $text $value $new] }
    }
    return $result
}

proc op_scale_port_delay {language text masked previous} {
    if {[first_word $masked] ni {set_input_delay set_output_delay}} { return {} }
    if {[regexp { -max } $masked]} { return [scale_sites $text $masked 0.5] }
    if {[regexp { -min } $masked]} { return [scale_sites $text $masked 2] }
    return {}
}

proc op_scale_uncertainty {language text masked previous} {
    if {[first_word $masked] ne "set_clock_uncertainty"} { return {} }
    return [scale_sites $text $masked 0.5]
}

proc op_change_derate {language text masked previous} {
    if {[first_word $masked] ne "set_timing_derate"} { return {} }
    set result {}
    foreach span [numbers $masked] {
        if {[string range $text {*}$span] != 1.0} { lappend result [splice $text $span 1.0] }
    }
    return $result
}

proc complete_command {text masked previous} {
    return [expr {![regexp {\\$} $previous] && ![regexp {\\$} $masked] && [info complete $text]}]
}

proc op_drop_exception {language text masked previous} {
    set commands {set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
        set_clock_groups set_disable_timing}
    if {[first_word $masked] in $commands && [complete_command $text $masked $previous]} { return [list ""] }
    return {}
}

proc op_drop_constraint {language text masked previous} {
    set commands {set_input_delay set_output_delay set_load set_driving_cell set_clock_uncertainty
        set_timing_derate}
    if {[first_word $masked] in $commands && [complete_command $text $masked $previous]} { return [list ""] }
    return {}
}

# Read the options
set options [dict create -count 1 -files {} -table tests/faults/faults.tsv]
if {[llength $argv] % 2} usage
foreach {name value} $argv {
    if {$name ni {-set -seed -count -files -table}} usage
    dict set options $name $value
}
if {![dict exists $options -set] || ![dict exists $options -seed]} usage
set set_name [dict get $options -set]
if {![dict exists $source_sets $set_name]} {
    puts stderr "draw: unknown source set '$set_name' (known: [dict keys $source_sets])"
    exit 2
}
set seed [dict get $options -seed]
set count [dict get $options -count]
if {![string is integer -strict $seed] || ![string is integer -strict $count] || $count < 1} usage
set table [dict get $options -table]
set language [dict get $source_sets $set_name language]
set check [dict get $source_sets $set_name check]

# List the set's files, narrowed to -files when given
set files {}
foreach pattern [dict get $source_sets $set_name globs] {
    lappend files {*}[lsort [glob -nocomplain $pattern]]
}
if {[dict get $options -files] ne ""} {
    foreach file [dict get $options -files] {
        if {$file ni $files} {
            puts stderr "draw: $file is not in source set $set_name"
            exit 2
        }
    }
    set files [dict get $options -files]
}
if {$files eq ""} {
    puts stderr "draw: source set $set_name has no files"
    exit 1
}

# Read the table's rows, to number new ones and to skip lines already drawn
set header "id\tfile\tanchor\toperator\treplacement\tcheck\tstate\treason"
set last_id 0
set drawn {}
if {[file exists $table]} {
    set handle [open $table]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lsearch -exact $lines $header] < 0} {
        puts stderr "draw: $table lacks the header line"
        exit 1
    }
    foreach line $lines {
        if {$line eq $header || [string index $line 0] eq "#" || $line eq ""} continue
        set fields [split $line \t]
        if {[llength $fields] != 8 || ![regexp {^f([0-9]+)$} [lindex $fields 0] -> number]} {
            puts stderr "draw: $table has a malformed row: $line"
            exit 1
        }
        set last_id [expr {max($last_id, [scan $number %d])}]
        dict set drawn [lindex $fields 1]\t[lindex $fields 2] 1
    }
} else {
    set handle [open $table w]
    puts $handle "# Planted faults, appended by tests/faults/draw.tcl and run by tests/faults/run.tcl"
    puts $handle "# When a line is moved or rewritten, its row stays and its anchor and replacement are edited here"
    puts $handle $header
    close $handle
}

# Collect every line that is unique in its file and fits at least one operator
set candidates {}
foreach file $files {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set seen {}
    foreach line $lines { dict incr seen [normalize $line] }
    set previous ""
    foreach line $lines {
        set text [normalize $line]
        set masked [mask $text $language]
        if {$text eq "" || [regexp {^(#|//|/\*|\*)} $text]} {
            if {$text eq ""} { set previous "" }
            continue
        }
        if {[dict get $seen $text] == 1 && ![dict exists $drawn $file\t$text]} {
            set fits {}
            dict for {operator languages} $operators {
                if {$language ni $languages} continue
                set versions [lsort -unique [op_$operator $language $text $masked $previous]]
                set versions [lsearch -all -inline -not -exact $versions $text]
                if {$versions ne ""} { lappend fits $operator $versions }
            }
            if {$fits ne ""} { lappend candidates [list $file $text $fits] }
        }
        set previous [string trimright $masked "\x01 "]
    }
}
puts "draw: [llength $candidates] lines in [llength $files] files of set $set_name fit an operator"
if {[llength $candidates] < $count} {
    puts stderr "draw: fewer than $count lines left to draw"
    exit 1
}

# Draw lines, then an operator that fits each, then one of its sites
expr {srand($seed)}
set handle [open $table a]
puts $handle "# draw -set $set_name -seed $seed -count $count[expr {[dict get $options -files] ne "" ? " -files {[dict get $options -files]}" : ""}]"
for {set n 0} {$n < $count} {incr n} {
    set pick [expr {int(rand() * [llength $candidates])}]
    lassign [lindex $candidates $pick] file text fits
    set candidates [lreplace $candidates $pick $pick]
    set operator_pick [expr {int(rand() * [dict size $fits])}]
    set operator [lindex [dict keys $fits] $operator_pick]
    set versions [dict get $fits $operator]
    set replacement [lindex $versions [expr {int(rand() * [llength $versions])}]]
    set id [format f%03d [incr last_id]]
    puts $handle [join [list $id $file $text $operator $replacement $check active -] \t]
    puts "draw: $id $file $operator"
    puts "      was: $text"
    puts "      now: $replacement"
}
close $handle
