# Removal of the tool's additions
# Usage: PDNAUG_ODB=augmented.odb PDNAUG_START_DEF=block.def PDNAUG_OUT=folder openroad -exit -no_init tcl/remove.tcl

source [file join [file dirname [info script]] session.tcl]

set out [file normalize [pdnaug::setting OUT]]
set start [pdnaug::readable [pdnaug::setting START_DEF] "start DEF"]
read_db [pdnaug::readable [pdnaug::setting ODB] database]
set block [ord::get_db_block]

# Find every wire that a net names as the tool's, before touching any
set marked {}
foreach net [$block getNets] {
    set property [odb::dbStringProperty_find $net pdnaug]
    if {$property eq "NULL"} continue
    if {![regexp {^swire (\d+)$} [$property getValue] -> id]} {
        error "net [$net getName] has a pdnaug property '[$property getValue]' that names no wire"
    }
    set wire ""
    foreach candidate [$net getSWires] {
        if {[$candidate getId] == $id} { set wire $candidate }
    }
    if {$wire eq ""} { error "net [$net getName] names wire $id as the tool's, and has no such wire" }
    lappend marked $net $property $wire
}
if {![llength $marked]} { error "no net carries the tool's additions" }

# Remove them
set count 0
foreach {net property wire} $marked {
    incr count [llength [$wire getWires]]
    odb::dbSWire_destroy $wire
    odb::dbProperty_destroy $property
}
pdnaug::say remove "removed $count shapes from [expr {[llength $marked] / 3}] nets"

# Compare the DEF with the start's. The database cannot delete a via
# definition, so the tool's generated vias stay behind, unused, and are left
# out on both sides. The DEF writer wraps a definition of eight or more boxes
# over several lines, so the VIAS section is compared statement by statement.
file mkdir $out
write_def [file join $out removed.def]
proc comparable {path} {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    if {[string first "\nSPECIALNETS " $text] < 0} { error "$path has no SPECIALNETS section" }

    # Find the VIAS section
    set begin [string first "\nVIAS " $text]
    if {$begin < 0} { return $text }
    set header [string first "\n" $text [expr {$begin + 1}]]
    set end [string first "\nEND VIAS\n" $text $begin]
    if {$header < 0 || $end < $header} { error "$path has a VIAS section without its END VIAS" }

    # Keep every definition but the tool's, each as one statement
    set kept {}
    foreach statement [split [string range $text $header $end] ";"] {
        set statement [string trim $statement]
        if {$statement eq "" || [regexp {^-\s+pdnaug_} $statement]} continue
        lappend kept $statement
    }
    set vias [expr {[llength $kept] ? "\nVIAS\n[join $kept " ;\n"] ;\nEND VIAS\n" : "\n"}]
    return [string replace $text $begin [expr {$end + 9}] $vias]
}
if {[comparable [file join $out removed.def]] ne [comparable $start]} {
    error "after the removal the DEF differs from [file tail $start] in more than the tool's via definitions"
}
write_db [file join $out removed.odb]
pdnaug::say remove "the DEF equals the start's but for unused generated vias; wrote removed.odb and removed.def"
