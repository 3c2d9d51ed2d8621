# Phase line of a plan and its copy in the report

source [file join [file dirname [info script]] checks.tcl]
source [case_file grid_block.tcl]

set ::phase_names {generate solve select reach}
set ::phase_counts {grid_nodes grid_elements candidates legal added path_rows zero_charge_judged zero_charge_cached
    zero_charge_single_net}

# Read a phase line into a dict, or fail with the reason. Each phase's wall
# time is printed to 1 ms and the plan's total to 0.1 s, so the phases may sum
# above the total by no more than their own rounding and the total's.
proc phase_figures {line seconds} {
    if {![regexp {^phases( .*)$} $line -> pairs]} { error "the line does not begin with 'phases': '$line'" }
    if {[catch {dict size $pairs}] || [llength $pairs] % 2} { error "the line is not name and value pairs: '$line'" }
    set wanted {}
    foreach name $::phase_names { lappend wanted ${name}_s ${name}_user_s }
    lappend wanted peak_rss_mb {*}$::phase_counts
    if {[dict keys $pairs] ne $wanted} { error "the line names '[dict keys $pairs]', expected '$wanted'" }
    dict for {name value} $pairs {
        if {$name in $::phase_counts} {
            if {![string is entier -strict $value] || $value < 0} { error "$name is '$value', not a count" }
        } elseif {![string is double -strict $value] || $value < 0} {
            error "$name is '$value', not a time or size"
        }
    }
    set sum 0.0
    foreach name $::phase_names { set sum [expr {$sum + [dict get $pairs ${name}_s]}] }
    set rounding [expr {0.05 + 0.0005 * [llength $::phase_names]}]
    if {$sum > $seconds + $rounding} {
        error [format "the phases sum to %.3f s, above the plan's %.1f s by more than %.3f s of rounding" $sum $seconds $rounding]
    }
    return $pairs
}

# Read the plan's section of summary.txt into the phase line's names
proc report_figures {path} {
    set names {
        {grid nodes} grid_nodes {grid elements} grid_elements {candidates generated} candidates
        {candidates after legality} legal {additions made} added {path rows read} path_rows peak_rss_mb peak_rss_mb
        {zero-charge judgements} zero_charge_judged {  from the cache} zero_charge_cached
        {  for one net alone} zero_charge_single_net
    }
    set figures {}
    set inside 0
    foreach line [split [read_text $path] \n] {
        set fields [split $line \t]
        if {$line eq "plan phase\twall_s\tuser_s"} {
            set inside 1
            continue
        }
        if {!$inside} continue
        lassign $fields name first second
        if {$name in $::phase_names} {
            dict set figures ${name}_s $first
            dict set figures ${name}_user_s $second
        } elseif {[dict exists $names $name]} {
            dict set figures [dict get $names $name] $first
        } elseif {$name eq "plan seconds"} {
            dict set figures seconds $first
        }
    }
    return $figures
}

run_test {
    set reach [file normalize [file join $::check::here .. .. kit sg13g2_reach.tsv]]

    step "Load the small stock grid block with its paths and the kit's reach table"
    read_kit
    read_def [write_grid_block [work_file grid.def]]
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow [grid_block_loads]]
    show "read_budgets" [read_budgets -nets [case_file grid_nets.tsv] -paths [case_file grid_paths.tsv]]
    read_coupling [case_file coupling.tsv]
    show "read_reach" [read_reach $reach]
    analyze_grid

    step "Plan and find the phase line"
    set result [plan_grid -target_pct 50]
    puts $result
    set lines [split $result \n]
    set phases [lsearch -all -inline -regexp $lines {^phases }]
    expect_equal "phase lines in the plan's result" [llength $phases] 1
    expect_true "the phase line comes last, after the families" \
        {[string match "phases *" [lindex $lines end]] && [string match "families*" [lindex $lines end-1]]}
    expect_true "the additions line comes two lines before it" \
        {[regexp {^additions (\d+) added (\d+) .* seconds ([0-9.]+)$} [lindex $lines end-2] -> total added seconds]}

    step "Read the phase line and hold its phases to the plan's total"
    set figures [require "the phase line parses" { phase_figures [lindex $phases 0] $seconds }]
    foreach name $::phase_names {
        puts [format "  %-8s %8.3f s wall %8.3f s user" $name [dict get $figures ${name}_s] [dict get $figures ${name}_user_s]]
    }
    set rows [expr {[llength [split [string trim [read_text [case_file grid_paths.tsv]]] \n]] - 1}]
    expect_equal "path rows read" [dict get $figures path_rows] $rows
    expect_equal "additions made, as the additions line counts them" [dict get $figures added] $added
    expect_true "the grid has nodes and elements" {[dict get $figures grid_nodes] > 0 && [dict get $figures grid_elements] > 0}
    expect_true "candidates were generated, and no more passed legality than were generated" \
        {[dict get $figures legal] > 0 && [dict get $figures legal] <= [dict get $figures candidates]} \
        "[dict get $figures candidates] generated, [dict get $figures legal] legal"
    expect_true "no more were added than passed legality" {$added <= [dict get $figures legal]}
    expect_true "the grid was solved and the neighbours charged in measurable time" \
        {[dict get $figures solve_s] > 0 && [dict get $figures reach_s] > 0}
    expect_true "the peak resident set is given" {[dict get $figures peak_rss_mb] > 0}
    expect_true "no more zero-charge judgements came from the cache or were made for one net than were asked for" \
        {[dict get $figures zero_charge_cached] + [dict get $figures zero_charge_single_net] <= [dict get $figures zero_charge_judged]} \
        "[dict get $figures zero_charge_judged] asked for, [dict get $figures zero_charge_cached] from the cache,\
         [dict get $figures zero_charge_single_net] for one net"

    step "Refuse phase lines that the check must not pass"
    set good [lindex $phases 0]
    set over [regsub {generate_s [0-9.]+} $good "generate_s [expr {$seconds + 1.0}]"]
    expect_error "phases that sum above the plan's total" { phase_figures $over $seconds }
    expect_error "a line without its path rows" { phase_figures [regsub { path_rows \d+} $good ""] $seconds }
    expect_error "a count that is not a whole number" { phase_figures [regsub {grid_nodes \d+} $good "grid_nodes 1.5"] $seconds }

    step "Compare the report's plan section with the phase line"
    write_report [work_file report]
    set reported [report_figures [file join [work_file report] summary.txt]]
    expect_equal "the report's plan seconds" [dict get $reported seconds] [format %.1f $seconds]
    set differ {}
    dict for {name value} $figures {
        if {![dict exists $reported $name]} {
            lappend differ "$name missing"
        } elseif {[dict get $reported $name] ne $value} {
            lappend differ "$name [dict get $reported $name], not $value"
        }
    }
    expect_equal "figures of the report that differ from the phase line" $differ {}
}
