# ECO dump for signoff
# Usage (inside the stock flow's make run): ECO_IN=filled.odb ECO_SDC=block.sdc ECO_OUT=folder ?ECO_GDS_FILES=macros.gds?
#
# The folder is laid out as the stock flow's results, 6_final.odb, .def, .gds,
# .v and .sdc, so the augmentation flow can take it as its start.

source [file join [file dirname [info script]] eco_session.tcl]

set out [file normalize [eco::setting OUT]]
eco::load [eco::readable IN] [eco::readable SDC]
set block [ord::get_db_block]
file mkdir $out

# Write the database and netlist as the stock flow's final report does
global_connect
write_db [file join $out 6_final.odb]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def [file join $out 6_final.def]
write_verilog [file join $out 6_final.v] -remove_cells [find_physical_only_masters]
file copy -force [eco::readable SDC] [file join $out 6_final.sdc]

# Stream the layout with the stock flow's merge script and its own technology
set lefs [concat [list $::env(TECH_LEF) $::env(SC_LEF)] [expr {[env_var_exists_and_non_empty ADDITIONAL_LEFS] ? $::env(ADDITIONAL_LEFS) : {}}]]
set stream [open $::env(KLAYOUT_TECH_FILE) r]
set text [read $stream]
close $stream
set relative {}
foreach lef $lefs {
    set path [file split [file normalize $lef]]
    set base [file split $out]
    set same 0
    while {$same < [llength $base] && [lindex $path $same] eq [lindex $base $same]} { incr same }
    set steps [lrepeat [expr {[llength $base] - $same}] ..]
    append relative "<lef-files>[file join {*}$steps {*}[lrange $path $same end]]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $text $relative text
regsub {<map-file>.*?</map-file>} $text "<map-file>[file normalize $::env(PLATFORM_DIR)/sg13g2.map]</map-file>" text
set stream [open [file join $out klayout.lyt] w]
puts -nonewline $stream $text
close $stream
set files $::env(GDS_FILES)
if {[catch {
    exec klayout -zz -rd design_name=[$block getName] -rd in_def=[file join $out 6_final.def] \
        -rd in_files=[join $files " "] -rd seal_file= -rd out_file=[file join $out 6_final.gds] \
        -rd tech_file=[file join $out klayout.lyt] -rd layer_map= \
        -r $::env(UTILS_DIR)/def2stream.py >& [file join $out stream.log]
} message]} {
    file delete [file join $out 6_final.odb] [file join $out 6_final.gds]
    error "streaming failed, see [file join $out stream.log]"
}
eco::say dump "wrote 6_final.odb, .def, .v, .sdc and .gds"
