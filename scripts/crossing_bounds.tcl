# Crossing bounds of a constraints file
#
# Usage: tclsh scripts/crossing_bounds.tcl -sdc FILE -design NAME [-mode func|loopback|flow]
#          [-tree_built 0|1]
#
# Reads the constraints in a stand-in timer that records clocks and maximum delays, and fails
# unless every clock-to-clock bound is at most the shorter of its two periods and every bound
# from a port at most the shortest period. A Gray pointer can step once a period of the clock
# that writes it, so a longer bound lets its bits arrive more than one code apart. Any command
# that the stand-in does not know fails the run, so that no constraint is skipped unseen.

set options {-sdc "" -design "" -mode flow -tree_built 0}
foreach {key value} $argv {
    if {![dict exists $options $key]} {
        puts "crossing_bounds: FAIL: unknown option $key"
        exit 2
    }
    dict set options $key $value
}
foreach key {-sdc -design} {
    if {[dict get $options $key] eq ""} {
        puts "crossing_bounds: FAIL: $key is required"
        exit 2
    }
}
set sdc [file normalize [dict get $options -sdc]]
if {![file readable $sdc]} {
    puts "crossing_bounds: FAIL: cannot read $sdc"
    exit 2
}

# Stand-in timer
namespace eval stand_in {
    variable periods [dict create]
    variable bounds {}
    variable port_bounds {}
}
set stand_in::design [dict get $options -design]

proc option_value {arguments name} {
    set index [lsearch -exact $arguments $name]
    if {$index < 0} { return "" }
    return [lindex $arguments [expr {$index + 1}]]
}

proc clock_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsearch -all -inline -glob [dict keys $::stand_in::periods] $pattern]
        if {$found eq ""} { error "get_clocks: no clock matches $pattern" }
        lappend names {*}$found
    }
    return [list clocks $names]
}

proc object_names {kind patterns} {
    set names {}
    foreach pattern $patterns { lappend names $pattern }
    return [list $kind $names]
}

proc create_clock {args} {
    set name [option_value $args -name]
    set period [option_value $args -period]
    if {$name eq "" || $period eq ""} { error "create_clock without -name or -period: $args" }
    dict set ::stand_in::periods $name $period
}

proc create_generated_clock {args} {
    set name [option_value $args -name]
    set master [option_value $args -master_clock]
    if {![dict exists $::stand_in::periods $master]} { error "create_generated_clock: unknown master $master" }
    if {[lsearch -exact $args -combinational] < 0} { error "create_generated_clock: only -combinational is read: $args" }
    dict set ::stand_in::periods $name [dict get $::stand_in::periods $master]
}

proc get_clocks {args} { return [clock_names [lindex $args end]] }
proc all_clocks {} { return [list clocks [dict keys $::stand_in::periods]] }
proc get_ports {args} { return [object_names ports [lindex $args end]] }
proc get_pins {args} { return [object_names pins [lindex $args end]] }
proc get_cells {args} { return [object_names cells [lindex $args end]] }
proc all_inputs {} { return [list ports inputs] }
proc all_outputs {} { return [list ports outputs] }
proc current_design {} { return $::stand_in::design }

proc get_full_name {object} {
    lassign $object kind names
    return [lindex $names 0]
}

proc get_property {object property} {
    lassign $object kind names
    if {$kind ne "clocks" || $property ne "period" || [llength $names] != 1} {
        error "get_property: only one clock's period is read, not $property of $object"
    }
    return [dict get $::stand_in::periods [lindex $names 0]]
}

proc at_mean_arrival {clock} { return [list -clock $clock] }

proc set_max_delay {args} {
    set value [lindex $args end]
    set from [option_value $args -from]
    set to [option_value $args -to]
    lassign $from from_kind from_names
    if {$from_kind eq "clocks"} {
        lassign $to to_kind to_names
        if {$to_kind ne "clocks"} { error "set_max_delay from clocks to $to_kind is not read: $args" }
        foreach one $from_names {
            foreach other $to_names { lappend ::stand_in::bounds [list $one $other $value] }
        }
    } elseif {$from_kind eq "ports" && $to eq ""} {
        foreach port $from_names { lappend ::stand_in::port_bounds [list $port $value] }
    } else {
        error "set_max_delay form not read: $args"
    }
}

# Commands that set nothing this check reads
foreach command {set_case_analysis set_clock_groups set_clock_uncertainty set_timing_derate
        set_driving_cell set_load set_input_delay set_output_delay set_false_path} {
    proc $command {args} {}
}

# The port budgets' helpers need a timed netlist, and only at_mean_arrival is used from them
rename source tcl_source
proc source {file} {
    if {$file eq "/opt/signoff/sdc.tcl"} { return }
    uplevel #0 [list tcl_source $file]
}

proc unknown {args} { error "command not read by the stand-in timer: [lindex $args 0]" }

# Read the constraints
set mode [dict get $options -mode]
if {$mode ne "flow"} { set ::env(LINK_MODE) $mode } else { unset -nocomplain ::env(LINK_MODE) }
set ::clock_tree_built [dict get $options -tree_built]
puts "crossing_bounds: reading $sdc as $stand_in::design in mode $mode"
if {[catch {source $sdc} message]} {
    puts "crossing_bounds: FAIL: $message"
    exit 2
}

# Judge each bound
set failed 0
set shortest [tcl::mathfunc::min {*}[dict values $stand_in::periods]]
foreach bound $stand_in::bounds {
    lassign $bound from to value
    set limit [expr {min([dict get $stand_in::periods $from], [dict get $stand_in::periods $to])}]
    set verdict ok
    if {$value > $limit + 1e-9} {
        set verdict "over the shorter period $limit ns"
        incr failed
    }
    puts "crossing_bounds: $from -> $to bounded to $value ns: $verdict"
}
foreach bound $stand_in::port_bounds {
    lassign $bound port value
    set verdict ok
    if {$value > $shortest + 1e-9} {
        set verdict "over the shortest period $shortest ns"
        incr failed
    }
    puts "crossing_bounds: from port $port bounded to $value ns: $verdict"
}
if {[llength $stand_in::bounds] == 0} {
    puts "crossing_bounds: FAIL: no clock-to-clock bound was set"
    exit 1
}
if {$failed} {
    puts "crossing_bounds: FAIL: $failed bounds over their limit"
    exit 1
}
puts "crossing_bounds: PASS: [llength $stand_in::bounds] crossing and [llength $stand_in::port_bounds] port bounds within their limits"
