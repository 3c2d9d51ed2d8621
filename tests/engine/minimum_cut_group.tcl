# Cut count under a wide wire added after its vias

source [file join [file dirname [info script]] checks.tcl]
source [case_file grid_block.tcl]

# The list holds two single-cut Via4 arrays 0.41 um apart, joined by short
# VDD wires on Metal4 and Metal5 (pdnaug_1), and a 1.46 um Metal5 wire over both
# (pdnaug_2), wider than the 1.4 um of MINIMUMCUT 2. The wire check groups
# the two cuts and passes the wire. The cut check must group them too, or
# check_changes refuses pdnaug_1 once the wire is in place.
set wide {38 29.47 42 30.93}
set second_via "  # pdnaug_1 relief\n  NEW Metal4 0 + SHAPE STRIPE ( 40000 30410 ) pdnaug_Via4_1x1\n"
set wide_lines "  # pdnaug_2 signal_strap\n  NEW Metal5 1460 + SHAPE STRIPE ( 38000 30200 ) ( 42000 30200 )\n"

# Write the list without the given lines
proc without {full path lines} {
    set text [read_text $full]
    set left [string map [list $lines ""] $text]
    if {$left eq $text} {
        error "lines to drop not found in $full"
    }
    return [write_text $path $left]
}

run_test {
    step "Load the grid block and the list of the cut pair and the wide wire"
    read_kit
    set def [write_grid_block [work_file grid.def]]
    read_def $def
    set full [fill_changes [case_file minimum_cut_group.chg.in] $def [work_file minimum_cut_group.chg]]
    set pair [without $full [work_file pair.chg] $wide_lines]
    set lone [without $full [work_file lone.chg] $second_via]
    set lone_pair [without $lone [work_file lone_pair.chg] $wide_lines]

    step "Check the cut pair alone"
    expect_equal "check_changes of the cut pair" [check_changes -rules_only $pair] {}

    step "Check both as check_changes checks a plan"
    set violations [check_changes -rules_only $full]
    show "check_changes" $violations
    expect_equal "violations of the cut pair under the wide wire" $violations {}

    step "Check one cut alone under the same wire"
    set violations [check_changes -rules_only $lone]
    show "check_changes" $violations
    set flagged 0
    foreach violation $violations {
        lassign $violation addition rule layer
        if {$rule eq "minimum cut" && $layer eq "Metal5"} {
            set flagged 1
        }
    }
    expect_true "check_changes flags the single cut under the wide wire" $flagged [shorten $violations]

    step "Check the wide wire as a candidate with the cuts in place"
    require "read the cut pair" {read_changes $pair}
    expect_legal "wide wire over two grouped cuts" [list check_shape -net VDD -layer Metal5 -box $wide]

    step "Check the wide wire as a candidate over one cut, in a second session"
    set script [session_script [work_file lone.tcl] [string map [list @DEF@ $def @LIST@ $lone_pair \
        @WIDE@ [list $wide]] {
        read_kit
        read_def @DEF@
        read_changes @LIST@
        set answer [check_shape -net VDD -layer Metal5 -box @WIDE@]
        expect_equal "wide wire over one cut" $answer "minimum cut"
    }]]
    expect_session "session with one cut" $script
}
