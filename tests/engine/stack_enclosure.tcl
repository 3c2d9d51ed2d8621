# Cut enclosure of a stack beside a later strap

source [file join [file dirname [info script]] checks.tcl]
source [case_file grid_block.tcl]

# The list holds a Via1 to Via4 stack of 1 by 5 arrays on VDD's rail at
# y 23.9 um, joined on Metal5 to the column at x 13.6 um (pdnaug_1), and a
# 0.77 um Metal4 strap (pdnaug_2) that overlaps the stack's Metal4 pads and
# stops 0.03 um right of their first cut, inside the 0.05 um enclosure
# that the cut would need along x. The same pair, on linkctl_mini, made a
# plan fail its closing check_changes.
set strap {39.165 22 39.935 26}
set stack_at {40 23.9}
set first_cut {38.945 23.805 39.135 23.995}

set strap_lines "  # pdnaug_2 signal_strap\n  NEW Metal4 770 + SHAPE STRIPE ( 39550 22000 ) ( 39550 26000 )\n"

# Write the list without the strap, as the plan held it when the stack was added
proc stack_only {full path} {
    set text [read_text $full]
    set stack [string map [list $::strap_lines ""] $text]
    if {$stack eq $text} {
        error "no strap lines in $full"
    }
    return [write_text $path $stack]
}

# Write the list with the strap alone
proc strap_only {full path} {
    set lines {}
    set skip 0
    foreach line [split [read_text $full] \n] {
        if {[string match "*# pdnaug_1 *" $line]} {
            set skip 1
            continue
        }
        if {$skip} {
            set skip 0
            continue
        }
        lappend lines $line
    }
    set text [join $lines \n]
    if {![regsub {NEW (Metal4 770 )} $text {+ ROUTED \1} text]} {
        error "no strap in $full"
    }
    return [write_text $path $text]
}

# Write the list with the Metal4 pads of both arrays 0.02 um short of the first cut
proc short_pads {full path} {
    set text [read_text $full]
    set pad "+ RECT Metal4 ( -1060 -145 ) ( 1060 145 )"
    set short [string map [list $pad "+ RECT Metal4 ( -1040 -145 ) ( 1060 145 )"] $text]
    if {[regexp -all -- [string map {( \\( ) \\) + \\+} $pad] $text] != 2} {
        error "expected two Metal4 pads in $full"
    }
    return [write_text $path $short]
}

run_test {
    step "Load the grid block and the list of the stack and the strap"
    read_kit
    set def [write_grid_block [work_file grid.def]]
    read_def $def
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow [grid_block_loads]]
    set full [fill_changes [case_file stack_enclosure.chg.in] $def [work_file stack_enclosure.chg]]
    set stack [stack_only $full [work_file stack.chg]]
    set lone_strap [strap_only $full [work_file strap.chg]]
    set short [short_pads $full [work_file short_pads.chg]]

    step "Check the stack alone"
    expect_equal "check_changes of the stack alone" [check_changes $stack] {}

    step "Check the strap as a candidate with the stack in place"
    require "read the stack" {read_changes $stack}
    expect_legal "strap beside the stack's first cut" [list check_shape -net VDD -layer Metal4 -box $strap]

    step "Check both as check_changes checks a plan"
    set violations [check_changes $full]
    show "check_changes" $violations
    expect_equal "violations of the stack and the strap" $violations {}

    step "Check the stack's Via4 array as a candidate with the strap in place, in a second session"
    set script [session_script [work_file reverse.tcl] [string map [list @DEF@ $def @STRAP@ $lone_strap \
        @AT@ [list $stack_at]] {
        read_kit
        read_def @DEF@
        read_changes @STRAP@
        expect_legal "Via4 array of the stack beside the strap" {check_via -net VDD -via pdnaug_Via4_1x5 -at @AT@}
    }]]
    expect_session "session with the strap first" $script

    step "Check the same pair with the Metal4 pads short of the first cut"
    set violations [check_changes $short]
    show "check_changes" $violations
    set flagged 0
    foreach violation $violations {
        lassign $violation addition rule layer detail
        if {$addition eq "pdnaug_1" && $rule eq "enclosure" && $layer eq "Metal4" &&
            [string first "cut at ([join $first_cut { }])" $detail] >= 0} {
            set flagged 1
        }
    }
    expect_true "check_changes flags the stack's Metal4 enclosure" $flagged [shorten $violations]
}
