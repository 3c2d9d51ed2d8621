# Timing of one mode at one corner
# Usage: PDNAUG_ODB=block.odb PDNAUG_LIBS="a.lib ..." PDNAUG_SPEF=slow.spef PDNAUG_SDC="a.sdc ..." PDNAUG_OUT=folder openroad -exit -no_init tcl/timing.tcl
# Optional: PDNAUG_DERATE_PCT (5), PDNAUG_GUARD_NS (0.05), PDNAUG_DECISIVE_NS (0.010), PDNAUG_CONE_ROOM_NS (0.5),
# PDNAUG_PATH_COUNT (4), PDNAUG_PATH_COUNT_MAX (256), PDNAUG_PATH_BATCH (4000), PDNAUG_PATHS_PER_ENDPOINT (0, a fixed count in place of the window).

source [file join [file dirname [info script]] session.tcl]

set out [pdnaug::setting OUT]
file mkdir $out
foreach lib [pdnaug::setting LIBS] { read_liberty [pdnaug::readable $lib Liberty] }
read_db [pdnaug::readable [pdnaug::setting ODB] database]
set block [ord::get_db_block]
set_cmd_units -time ns -capacitance fF -resistance kOhm

# Derate cells and nets, early and late, ahead of the SDC so that its own derate wins
set derate [expr {[pdnaug::setting DERATE_PCT 5] / 100.0}]
set_timing_derate -early -cell_delay [expr {1 - $derate}]
set_timing_derate -early -net_delay [expr {1 - $derate}]
set_timing_derate -late -cell_delay [expr {1 + $derate}]
set_timing_derate -late -net_delay [expr {1 + $derate}]

# A load on a supply port crashes the timer, and 'get_ports *' holds them
foreach command {port_ext_pin_cap port_ext_wire_cap} {
    rename ::sta::set_$command ::sta::real_$command
    proc ::sta::set_$command {port args} [format {
        if {[port_direction $port] ni {power ground}} { real_%s $port {*}$args }
    } $command]
}

# Read the parasitics
set spef [pdnaug::readable [pdnaug::setting SPEF] SPEF]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Constrain as signoff does. An SDC may take its port delays from the built
# clock tree (a reference pin at the mean clock arrival) when ::clock_tree_built
# is set, as signoff sets it, and the parasitics must be in by then. Without it
# the port paths lose their clock latency and hold reads up to 0.5 ns worse.
set ::clock_tree_built 1

# Note which port delays the SDC gives a reference pin, keyed as the timer keys
# them (kind, port, clock and clock edge), to check write_sdc's copy against
set given_references {}
proc note_port_delay {kind pin clock clock_edge reference add} {
    global given_references
    set port [sta::get_full_name $pin]
    if {!$add} {
        set given_references [dict filter $given_references script {key -} {
            expr {[lrange $key 0 1] ne [list $kind $port]}
        }]
    }
    set key [list $kind $port [expr {$clock eq "NULL" ? "-" : [sta::get_name $clock]}] $clock_edge]
    if {$reference ne "NULL"} {
        dict set given_references $key 1
    } elseif {![dict exists $given_references $key]} {
        dict set given_references $key 0
    }
}
foreach {command kind} {set_input_delay_cmd input set_output_delay_cmd output} {
    rename ::sta::$command ::sta::real_$command
    proc ::sta::$command {pin transition clock clock_edge reference source network side add delay} [format {
        ::note_port_delay %s $pin $clock $clock_edge $reference $add
        ::sta::real_%s $pin $transition $clock $clock_edge $reference $source $network $side $add $delay
    } $kind $command]
}

foreach sdc [pdnaug::setting SDC] { read_sdc [pdnaug::readable $sdc SDC] }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
pdnaug::say timing "loaded [llength [sta::endpoints]] endpoints"

proc number {value} {
    if {abs($value) > 1e20} { return [expr {$value > 0 ? "inf" : "-inf"}] }
    return [format %.6f $value]
}

# Map pins to their nets in the database
proc net_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        set port [sta::sta_to_db_port [$pin port]]
        if {$port eq "NULL"} { return "" }
        set net [$port getNet]
    } else {
        set net [$iterm getNet]
    }
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Write the summary
set stream [open [file join $out summary.tsv] w]
puts $stream "item\tvalue"
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts $stream "setup_wns_ns\t[number [expr {min(0.0, $setup * 1e9)}]]"
puts $stream "setup_tns_ns\t[number [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
puts $stream "hold_wns_ns\t[number [expr {min(0.0, $hold * 1e9)}]]"
puts $stream "hold_tns_ns\t[number [expr {[sta::total_negative_slack_cmd min] * 1e9}]]"
puts $stream "setup_worst_ns\t[number [expr {$setup * 1e9}]]"
puts $stream "hold_worst_ns\t[number [expr {$hold * 1e9}]]"
puts $stream "slew_violations\t[sta::max_slew_violation_count]"
puts $stream "cap_violations\t[sta::max_capacitance_violation_count]"
close $stream
pdnaug::say timing [format "setup WNS %.4f ns, hold WNS %.4f ns" [expr {min(0.0, $setup * 1e9)}] [expr {min(0.0, $hold * 1e9)}]]

# Find the clock nets of each port delay's reference register. A port path is
# timed from that register's clock arrival, which its own pins do not show.
proc clock_path_nets {iterm} {
    set nets {}
    set todo [list $iterm]
    while {[llength $todo] && [llength $nets] < 200} {
        set todo [lassign $todo iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] in $nets} continue
        lappend nets [$net getName]
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal]} { lappend todo $input }
            }
        }
    }
    return $nets
}
write_sdc [file join $out effective.sdc]

# Read every port delay back from write_sdc with its reference pin. A port
# delay line that does not parse stops the session, since it may hold one.
set port_delay_line {^set_(input|output)_delay -?[\d.]+(?: -clock \[get_clocks \{([^{}]+)\}\]( -clock_fall)?)?(?: -(rise|fall))?(?: -(min|max))? -add_delay (?:-reference_pin \[get_(pins|ports) \{([^{}]+)\}\] )?\[get_(?:pins|ports) \{([^{}]+)\}\]$}
set references {}
set shown_references {}
set reference_nets {}
set stream [open [file join $out effective.sdc] r]
while {[gets $stream line] >= 0} {
    if {![regexp {^set_(input|output)_delay\M} $line]} continue
    if {![regexp $port_delay_line $line -> kind clock clock_fall transition side reference_kind reference port]} {
        close $stream
        error "[file join $out effective.sdc]: a port delay that cannot be read: $line"
    }
    if {$clock eq ""} { set clock - }
    set clock_edge [expr {$clock_fall eq "" ? "rise" : "fall"}]
    if {$transition eq ""} { set transition both }
    if {$side eq ""} { set side both }
    set nets {}
    if {$reference eq ""} {
        set reference -
    } else {
        dict set shown_references [list $kind $port $clock $clock_edge] 1
        if {$reference_kind eq "ports"} {
            set nets [net_of [sta::get_port_pin_error pin [get_ports $reference]]]
        } elseif {[dict exists $reference_nets $clock $reference]} {
            set nets [dict get $reference_nets $clock $reference]
        } else {
            set nets [clock_path_nets [sta::sta_to_db_pin [get_pins $reference]]]
        }
        dict set reference_nets $clock $reference $nets
    }
    dict set references [list $kind $port $clock $clock_edge $transition $side] [list $reference $nets]
}
close $stream

# Stop when write_sdc lost a reference pin that the SDC gave
set lost [dict keys [dict filter $given_references script {key given} {
    expr {$given && ![dict exists $shown_references $key]}
}]]
if {[llength $lost]} {
    error "write_sdc shows no reference pin for [llength $lost] port delays that the SDC gave one, first [lindex $lost 0]"
}

# Write the port delays and their reference pins
set stream [open [file join $out references.tsv] w]
puts $stream "port_delay\tport\tclock\tside\treference_pin\treference_nets"
set referenced 0
dict for {key value} $references {
    lassign $key kind port clock clock_edge transition side
    puts $stream [join [list $key $port $clock $side {*}$value] \t]
    if {[lindex $value 0] ne "-"} { incr referenced }
}
close $stream
pdnaug::say timing "wrote [dict size $references] port delays, $referenced of them with a reference pin"

proc reference_nets_of {clock} {
    global reference_nets
    if {$clock in {NULL ""} || ![dict exists $reference_nets [get_name $clock]]} { return {} }
    return [concat {*}[dict values [dict get $reference_nets [get_name $clock]]]]
}

# Find a path's nets from start to end
proc path_nets {end check} {
    set nets {}
    foreach pin [lreverse [[$end path] pins]] {
        set net [net_of $pin]
        if {$net ne "" && $net ne [lindex $nets end]} { lappend nets $net }
    }

    # Add the capture clock nets of a hold check, where a later clock loses slack
    set capture [expr {$check eq "hold" ? [$end target_clk_path] : "NULL"}]
    if {$capture ni {NULL ""}} {
        foreach pin [lreverse [$capture pins]] {
            set net [net_of $pin]
            if {$net ne "" && $net ni $nets} { lappend nets $net }
        }
    }

    # Add the reference register's clock nets of a port path
    set extra {}
    set first [lindex [[$end path] pins] end]
    if {[sta::Pin_is_top_level_port $first]} { lappend extra {*}[reference_nets_of [sta::get_property $end startpoint_clock]] }
    if {[sta::Pin_is_top_level_port [$end pin]]} { lappend extra {*}[reference_nets_of [$end target_clk]] }
    foreach net $extra {
        if {$net ni $nets} { lappend nets $net }
    }
    return $nets
}

# Find the nets of an endpoint's fan-in cone, which hold every path to it
proc cone_nets {pin} {
    global net_of_pin
    set nets {}
    foreach fanin [get_fanin -to $pin -flat] {
        if {![info exists net_of_pin($fanin)]} { set net_of_pin($fanin) [net_of $fanin] }
        if {$net_of_pin($fanin) ne ""} { dict set nets $net_of_pin($fanin) 1 }
    }
    return [dict keys $nets]
}

# Take the window settings, which must match the plan's guard and decisive margin
set guard [pdnaug::setting GUARD_NS 0.05]
set decisive [pdnaug::setting DECISIVE_NS 0.010]
set cone_room [pdnaug::setting CONE_ROOM_NS 0.5]
set first_count [pdnaug::setting PATH_COUNT 4]
set most [pdnaug::setting PATH_COUNT_MAX 256]
set batch_paths [pdnaug::setting PATH_BATCH 4000]
foreach {name value} [list GUARD_NS $guard DECISIVE_NS $decisive CONE_ROOM_NS $cone_room] {
    if {![string is double -strict $value] || $value < 0} { error "PDNAUG_$name must be a number of ns, at least 0: '$value'" }
}
foreach {name value} [list PATH_COUNT $first_count PATH_COUNT_MAX $most PATH_BATCH $batch_paths] {
    if {![string is integer -strict $value] || $value < 1} { error "PDNAUG_$name must be a whole number, at least 1: '$value'" }
}
if {$most < $first_count} { error "PDNAUG_PATH_COUNT_MAX ($most) is below PDNAUG_PATH_COUNT ($first_count)" }

# Verify needs only the path that sets each endpoint's slack, and asks for a fixed count
set fixed [pdnaug::setting PATHS_PER_ENDPOINT 0]
if {![string is integer -strict $fixed] || $fixed < 0} { error "PDNAUG_PATHS_PER_ENDPOINT must be a whole number: '$fixed'" }
if {$fixed} {
    set first_count $fixed
    set most $fixed
}

# Write every path of an endpoint whose slack lies within the endpoint's budget (its
# worst slack less its floor) of its worst, and every decisive path within the decisive
# margin of its endpoint's worst. The timer gives paths per endpoint by count alone, so
# an endpoint whose last path is still inside its window is asked again with four
# times the count. An endpoint cut short by the cone room or by the count gets one more
# row at the slack where its listing stops, holding the nets of its whole fan-in cone,
# so that no path beyond goes uncharged.
set stream [open [file join $out paths.tsv] w]
puts $stream "endpoint\tcheck\tslack_ns\tnets\twindow_ns"
set cut_stream [open [file join $out cuts.tsv] w]
puts $cut_stream "endpoint\tcheck\tworst_ns\tlisted_to_ns\twanted_to_ns\tcut\tcone_nets"
foreach check {setup hold} delay {max min} {
    set group_worst [expr {[sta::worst_slack_cmd $delay] * 1e9}]
    set floor [expr {max($guard, $group_worst + $decisive)}]
    set decisive_limit [expr {max(0.0, $group_worst + $decisive)}]
    set count $first_count
    set pending [list {}]
    set asks 0
    set written 0
    set endpoints 0
    set cut_counts [dict create width 0 count 0]
    while {[llength $pending]} {
        set again {}
        foreach batch $pending {
            set options [list -path_delay $delay -group_path_count 100000000 -endpoint_path_count $count -unique_paths_to_endpoint]
            if {[llength $batch]} { lappend options -to $batch }
            set ends [find_timing_paths {*}$options]
            incr asks

            # Sort the paths by endpoint, keeping the path group that the count applies to
            set by_endpoint {}
            foreach end $ends {
                set clock [$end target_clk]
                dict lappend by_endpoint [get_full_name [$end pin]] [list [expr {[$end slack] * 1e9}] \
                    [expr {$clock eq "NULL" ? "" : [get_name $clock]}] $end]
            }
            dict for {name entries} $by_endpoint {
                set entries [lsort -real -index 0 $entries]
                set worst [lindex $entries 0 0]

                # Write the worst paths alone when a fixed count is asked for
                if {$fixed} {
                    set seen {}
                    foreach entry [lrange $entries 0 [expr {$fixed - 1}]] {
                        lassign $entry slack - end
                        set nets [path_nets $end $check]
                        if {[dict exists $seen $nets]} continue
                        dict set seen $nets 1
                        puts $stream [join [list $name $check [number $slack] [join $nets " "] 0] \t]
                        incr written
                    }
                    incr endpoints
                    continue
                }
                set decisive_end [expr {min($decisive_limit, $worst + $decisive)}]
                set budget [expr {max(0.0, $worst - $floor)}]
                set wanted [expr {max($decisive_end, $worst + $budget)}]
                set limit [expr {max($decisive_end, $worst + min($budget, max(0.0, $cone_room - $budget)))}]

                # Find the slack below which every path of the endpoint is in hand
                set groups {}
                foreach entry $entries { dict lappend groups [lindex $entry 1] [lindex $entry 0] }
                set complete $limit
                set more 0
                dict for {group slacks} $groups {
                    set last [lindex $slacks end]
                    if {[llength $slacks] < $count || $last >= $limit} continue
                    if {$count < $most} { set more 1; break }
                    set complete [expr {min($complete, $last)}]
                }
                if {$more} {
                    lappend again [[lindex $entries 0 2] pin]
                    continue
                }

                # Charge an endpoint cut short through its fan-in cone
                set cut [expr {$complete < $limit ? "count" : ($limit < $wanted ? "width" : "")}]
                set window [number [expr {$complete - $worst}]]
                if {$cut ne ""} {
                    set window inf
                    set cone [cone_nets [[lindex $entries 0 2] pin]]
                    puts $stream [join [list $name $check [number $complete] [join $cone " "] $window] \t]
                    puts $cut_stream [join [list $name $check [number $worst] [number $complete] [number $wanted] $cut [llength $cone]] \t]
                    dict incr cut_counts $cut
                    incr written
                }

                # Write the paths inside the window once for each list of nets
                set seen {}
                foreach entry $entries {
                    lassign $entry slack - end
                    if {$slack >= $limit && $slack > $worst} break
                    set nets [path_nets $end $check]
                    if {[dict exists $seen $nets]} continue
                    dict set seen $nets 1
                    puts $stream [join [list $name $check [number $slack] [join $nets " "] $window] \t]
                    incr written
                }
                incr endpoints
            }
        }

        # Ask again in batches of about PDNAUG_PATH_BATCH paths, because the timer keeps the
        # memory of every path that it enumerates
        set count [expr {min($count * 4, $most)}]
        set size [expr {max(1, $batch_paths / $count)}]
        set pending {}
        for {set first 0} {$first < [llength $again]} {incr first $size} {
            lappend pending [lrange $again $first [expr {$first + $size - 1}]]
        }
    }
    if {$fixed} {
        pdnaug::say timing "wrote $written $check rows for $endpoints endpoints, the worst $fixed of each"
        continue
    }
    pdnaug::say timing [format "wrote %d %s rows for %d endpoints in %d asks (floor %.4f ns, decisive limit %.4f ns)" \
                            $written $check $endpoints $asks $floor $decisive_limit]
    pdnaug::say timing "cut $check endpoints: [dict get $cut_counts width] at the window's width, [dict get $cut_counts count] at $most paths"
}
close $stream
close $cut_stream

# Write the slack of every endpoint
set stream [open [file join $out endpoints.tsv] w]
puts $stream "endpoint\tsetup_slack_ns\thold_slack_ns"
foreach pin [sta::endpoints] {
    puts $stream "[get_full_name $pin]\t[number [get_property $pin slack_max]]\t[number [get_property $pin slack_min]]"
}
close $stream

# Read the limit checks of every pin. The report is the only complete
# source, and in ps it keeps enough digits.
set_cmd_units -time ps -capacitance fF
set report [file join $out checks.rpt]
report_check_types -max_slew -max_capacitance -max_count 100000000 -no_line_splits > $report
set_cmd_units -time ns
set stream [open $report r]
set slew_margin {}
set cap_margin {}
set table ""
while {[gets $stream line] >= 0} {
    if {$line eq "max slew"} { set table slew; continue }
    if {$line eq "max capacitance"} { set table cap; continue }
    if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
        if {$table eq ""} { error "$report: a check row outside its table: $line" }
        dict set ${table}_margin $pin $slack
    }
}
close $stream

# Write every driven signal net
set drivers {}
foreach pin [concat [get_pins *] [lmap port [get_ports *] { sta::get_port_pin_error pin $port }]] {
    set net [net_of $pin]
    if {$net eq "" || [[$block findNet $net] getSigType] in {POWER GROUND}} continue
    set name [get_full_name $pin]
    set is_port [sta::Pin_is_top_level_port $pin]
    set direction [sta::pin_direction $pin]
    foreach {kind margin} {slew slew_margin cap cap_margin} {
        if {[dict exists [set $margin] $name]} {
            set value [dict get [set $margin] $name]
            if {![dict exists $drivers $net $kind] || $value < [dict get $drivers $net $kind]} {
                dict set drivers $net $kind $value
            }
        }
    }
    if {$is_port ? $direction ne "input" : $direction ne "output"} continue
    dict set drivers $net pin $pin
}
# Give a net driven by a block port the weakest drive of any cell in the
# block, because the SDC's driving cell is not known here
set weakest 0.0
dict for {net values} $drivers {
    if {![dict exists $values pin]} continue
    set port [[dict get $values pin] liberty_port]
    if {$port ne "NULL"} {
        dict set drivers $net drive [get_property $port drive_resistance]
        set weakest [expr {max($weakest, [dict get $drivers $net drive])}]
    }
}

set stream [open [file join $out nets.tsv] w]
puts $stream "net\tclock\tdont_touch\tcap_margin_ff\tslew_margin_ns\tdrive_kohm\tsetup_slack_ns\thold_slack_ns"
set written 0
dict for {net values} $drivers {
    if {![dict exists $values pin]} continue
    set pin [dict get $values pin]
    set drive [number [expr {[dict exists $values drive] ? [dict get $values drive] : $weakest}]]
    set cap [expr {[dict exists $values cap] ? [number [dict get $values cap]] : "inf"}]
    set slew [expr {[dict exists $values slew] ? [number [expr {[dict get $values slew] / 1000.0}]] : "inf"}]
    puts $stream [join [list $net [sta::is_clock $pin] [[$block findNet $net] isDoNotTouch] $cap $slew $drive \
                            [number [get_property $pin slack_max]] [number [get_property $pin slack_min]]] \t]
    incr written
}
close $stream
pdnaug::say timing "wrote $written nets"
puts "session finished"
