#!/usr/bin/env tclsh
# Signal wires of unchanged nets
# Usage: tclsh scripts/wire_check.tcl BEFORE.def AFTER.def ?CHANGED_NETS.txt ...? ?RELEASED.tsv?
#
# Every net of BEFORE that no list names must stand in AFTER with the same
# connections and exactly the same wires, patches and vias. A net of AFTER
# that BEFORE lacks must be listed too. A table (.tsv, columns net and reason)
# names the nets released to the router, which may differ and are printed
# with their reasons. Exit 0 is a pass, 1 a failed check and 2 a check that
# could not run.

proc say {text} {
    puts "wire_check: $text"
    flush stdout
}

proc stop {text} {
    say "ERROR: $text"
    exit 2
}

# Read the NETS section of a DEF written by the database, one statement a net
proc read_nets {path} {
    if {[catch {open $path r} stream]} { stop "$path cannot be read" }
    set text [read $stream]
    close $stream
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    if {$start < 0 || $end < $start} { stop "$path has no NETS section" }
    set header [string first "\n" $text [expr {$start + 1}]]
    if {![regexp {^NETS (\d+) ;} [string range $text [expr {$start + 1}] $header] -> count]} {
        stop "$path: the NETS line cannot be read"
    }
    set nets [dict create]
    set name ""
    set statement ""
    foreach line [split [string range $text [expr {$header + 1}] $end] \n] {
        if {[regexp {^\s*- (\S+)} $line -> next]} {
            if {$name ne ""} { stop "$path: net $name has no closing ';'" }
            set name $next
            set statement ""
        }
        if {$name eq ""} {
            if {[string trim $line] ne ""} { stop "$path: '[string trim $line]' lies outside any net" }
            continue
        }
        append statement [string trim $line] \n
        if {[regexp {;\s*$} $line]} {
            if {[dict exists $nets $name]} { stop "$path: net $name is given twice" }
            dict set nets $name $statement
            set name ""
        }
    }
    if {$name ne ""} { stop "$path: net $name has no closing ';'" }
    if {[dict size $nets] != $count} { stop "$path: NETS gives $count nets but holds [dict size $nets]" }
    return $nets
}

# Split a net statement into its connections and its routing
proc parts {statement} {
    set first [string length $statement]
    foreach keyword {"+ ROUTED" "+ FIXED" "+ COVER" "+ NOSHIELD"} {
        set at [string first $keyword $statement]
        if {$at >= 0 && $at < $first} { set first $at }
    }
    return [list [string range $statement 0 [expr {$first - 1}]] [string range $statement $first end]]
}

# Read a table of released nets, whose first line may be the header
proc read_released {path} {
    if {[catch {open $path r} stream]} { stop "released nets $path cannot be read" }
    set lines [split [read $stream] \n]
    close $stream
    if {[lindex $lines 0] eq "net\treason"} { set lines [lrange $lines 1 end] }
    set released [dict create]
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        set fields [split $line \t]
        if {[llength $fields] != 2 || [string trim [lindex $fields 0]] eq "" || [string trim [lindex $fields 1]] eq ""} {
            stop "$path: line '$line' is not a net and a reason separated by one tab"
        }
        dict set released [string trim [lindex $fields 0]] [string trim [lindex $fields 1]]
    }
    return $released
}

if {[llength $argv] < 2} { stop "give the DEF before, the DEF after and the lists of changed nets" }
lassign $argv before_path after_path

set listed [dict create]
set released [dict create]
foreach path [lrange $argv 2 end] {
    if {[file extension $path] eq ".tsv"} {
        set released [dict merge $released [read_released $path]]
        continue
    }
    if {[catch {open $path r} stream]} { stop "list $path cannot be read" }
    foreach line [split [read $stream] \n] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} { dict set listed $line 1 }
    }
    close $stream
}

set before [read_nets $before_path]
set after [read_nets $after_path]
say "[dict size $before] nets before, [dict size $after] after"
say "[dict size $listed] nets listed as changed, [dict size $released] released to the router"
dict for {name reason} $released {
    say "released: $name: $reason"
    dict set listed $name 1
}

# Compare every unlisted net
set failures {}
set compared 0
set routed 0
dict for {name statement} $before {
    if {[dict exists $listed [string map {\\ {}} $name]] || [dict exists $listed $name]} continue
    incr compared
    if {![dict exists $after $name]} {
        lappend failures "$name: not in [file tail $after_path]"
        continue
    }
    lassign [parts $statement] connections wires
    lassign [parts [dict get $after $name]] connections_now wires_now
    if {$wires ne ""} { incr routed }
    if {$wires ne $wires_now} {
        lappend failures "$name: its wires differ"
    } elseif {$connections ne $connections_now} {
        lappend failures "$name: its connections differ"
    }
}
dict for {name statement} $after {
    if {![dict exists $before $name] && ![dict exists $listed [string map {\\ {}} $name]] && ![dict exists $listed $name]} {
        lappend failures "$name: new in [file tail $after_path] and not listed"
    }
}

foreach failure [lrange $failures 0 19] { say "FAIL: $failure" }
if {[llength $failures] > 20} { say "and [expr {[llength $failures] - 20}] more" }
if {[llength $failures]} {
    say "FAIL: [llength $failures] of $compared unchanged nets differ"
    exit 1
}
say "PASS: $compared unchanged nets ($routed routed) keep their connections and wires exactly"
