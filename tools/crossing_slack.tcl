# Worst slack of each clock crossing
# Usage: SLACK_ODB=final.odb SLACK_SPEF=corner.spef SLACK_LIBS="a.lib b.lib" SLACK_SDC=block.sdc \
#        [LINK_MODE=func] openroad -no_splash -no_init -exit tools/crossing_slack.tcl
# Loads the layout with signoff's extraction and prints, for every pair of clocks that the
# constraints bound with set_max_delay, the worst setup slack of the paths between them.

foreach name {SLACK_ODB SLACK_SPEF SLACK_LIBS SLACK_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "crossing_slack: FAIL: $name is not set"
        exit 1
    }
}

# Load the layout and its parasitics
suppress_message STA 1212
foreach library $::env(SLACK_LIBS) { read_liberty $library }
read_db $::env(SLACK_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SLACK_SPEF)] 1]
read_spef $::env(SLACK_SPEF)
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)

# Report each pair of distinct clocks
set pairs 0
foreach from [all_clocks] {
    foreach to [all_clocks] {
        if {$from eq $to} continue
        set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
        if {[llength $paths] == 0} continue
        set path [lindex $paths 0]
        set slack [sta::time_sta_ui [$path slack]]
        set end [get_full_name [$path pin]]
        set kind [expr {[$path is_path_delay] ? "bounded" : "timed"}]
        puts [format "crossing_slack: %s -> %s %s, worst slack %.3f ns at %s" \
            [get_name $from] [get_name $to] $kind $slack $end]
        incr pairs
    }
}
if {$pairs == 0} {
    puts "crossing_slack: FAIL: no path between two clocks was found"
    exit 1
}
