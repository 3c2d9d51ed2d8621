# Extraction of one corner
# Usage: PDNAUG_ODB=block.odb PDNAUG_SPEF=out.spef PDNAUG_RULES=rules PDNAUG_SCALE=1.12 PDNAUG_LEF=tech.lef openroad -exit -no_init tcl/extract.tcl
# Optional: PDNAUG_COORDINATES (0) writes each node's coordinates too, and PDNAUG_REACH
# (kit/sg13g2_reach.tsv) names the reach table whose extractor settings are used.

source [file join [file dirname [info script]] session.tcl]

set spef [pdnaug::setting SPEF]
read_db [pdnaug::readable [pdnaug::setting ODB] database]

# Use the LEF's cut resistances, because the platform's setRC.tcl changed them
set tech [ord::get_db_tech]
dict for {layer ohms} [pdnaug::cut_ohms [pdnaug::readable [pdnaug::setting LEF] "technology LEF"]] {
    set found [$tech findLayer $layer]
    if {$found ne "NULL"} { $found setResistance $ohms }
}

# Extract with the settings that the reach table was made for
set reach [pdnaug::readable [pdnaug::setting REACH [file join $pdnaug::here .. kit sg13g2_reach.tsv]] "reach table"]
set extractor [pdnaug::extractor_settings $reach]
pdnaug::say extract "extractor settings $extractor from $reach"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [pdnaug::readable [pdnaug::setting RULES] "extraction rules"] {*}$extractor
if {[pdnaug::setting COORDINATES 0]} {
    write_spef -coordinates $spef.raw
} else {
    write_spef $spef.raw
}

# Scale the capacitance to the corner
set stream [open $spef.raw r]
set text [read $stream]
close $stream
file delete $spef.raw
set scale [pdnaug::setting SCALE]
if {[string first "*D_NET" $text] < 0 || ![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "extraction found no routed net"
}

# Give the SPEF another divider when the flat names hold slashes, or the
# reader would look for modules there
set names [string range $text 0 [string first "*D_NET" $text]]
if {[regexp -line {^\*\d+ \S*[^\\\s]/} $names]} {
    regsub {\*DIVIDER /} $text {*DIVIDER |} text
}
set stream [open $spef w]
puts -nonewline $stream $text
close $stream
pdnaug::say extract "wrote $spef (capacitance times $scale)"
puts "session finished"
