# Withdraw near boxes

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] withdraw_boxes_block.tcl]

# Write the change set, so that a refused command can be held to leave it byte for byte
proc change_set_text {name} {
    write_changes [work_file $name]
    return [read_text [work_file $name]]
}

proc expect_withdrawal {label boxes reach remaining} {
    show "withdraw -near_boxes {$boxes} -reach $reach" [withdraw -near_boxes $boxes -reach $reach]
    expect_equal "$label: additions left" [addition_names] $remaining
}

proc expect_refused {label arguments} {
    set names [addition_names]
    set text [change_set_text before.chg]
    expect_error $label [list withdraw {*}$arguments]
    expect_equal "$label leaves the additions" [addition_names] $names
    expect_true "$label leaves the written change set as it was" {[change_set_text after.chg] eq $text}
}

run_test {
    step "Load the ladder with two straps, four via stacks and a stack with a stretched pad"
    load_withdraw_boxes
    set all {pdnaug_1 pdnaug_2 pdnaug_3 pdnaug_4 pdnaug_5 pdnaug_6 pdnaug_7}
    require "the list loads with its seven additions" {
        if {[addition_names] ne $all} {
            error "additions are [list_additions]"
        }
    }
    expect_equal "check_changes on the loaded list" [check_changes] {}

    # Every refused box would touch the stretched pad of pdnaug_7 if it were taken
    step "Refuse bad arguments"
    set touching {129.0 25.485 131.0 26.0}
    expect_refused "an odd count of numbers" [list -near_boxes [concat $touching 40.0] -reach 0]
    expect_refused "three numbers" [list -near_boxes {129.0 25.485 131.0} -reach 0]
    expect_refused "a coordinate that is no number" [list -near_boxes {129.0 25.485 131.0 26.0um} -reach 0]
    expect_refused "a word for a number" [list -near_boxes {x 25.485 131.0 26.0} -reach 0]
    expect_refused "no box" [list -near_boxes {} -reach 0]
    expect_refused "a negative reach" [list -near_boxes $touching -reach -1]
    expect_refused "a reach that is no number" [list -near_boxes $touching -reach five]
    expect_refused "-near_nets together with -near_boxes" [list -near_nets VSS -near_boxes $touching -reach 0]
    expect_refused "-near_boxes without -reach" [list -near_boxes $touching]
    expect_refused "-reach without -near_boxes" [list -reach 5]
    expect_refused "a stray word" [list -near_boxes $touching -reach 0 extra]

    step "Withdraw nothing at reach 0 with a box 10 nm above the stretched pad of pdnaug_7"
    expect_withdrawal "a box 10 nm away" {129.0 25.495 131.0 26.0} 0 $all

    # The extractor reads no via metal, so only the wires of an addition count
    step "Withdraw nothing at reach 0 with a box that touches the Metal1 and Metal2 pad of the stack pdnaug_2"
    expect_withdrawal "a box touching via metal alone" {29.0 12.5 31.0 13.43} 0 $all

    # The box touches the Metal1 pad of the Via1 cut, 0.045 um right of the stretched Metal2 pad
    step "Keep pdnaug_7 at reach 0.04 and withdraw it at reach 0.05, as its stretched pad counts as a wire"
    set side {130.145 25.0 130.5 25.2}
    expect_withdrawal "reach 0.04" $side 0.04 $all
    expect_withdrawal "reach 0.05" $side 0.05 {pdnaug_1 pdnaug_2 pdnaug_3 pdnaug_4 pdnaug_5 pdnaug_6}

    step "Keep the Metal2 strap 0.9 um from a box at reach 0.8, and withdraw it alone at reach 1"
    set beside {31.0 16.0 31.5 17.0}
    expect_withdrawal "reach 0.8" $beside 0.8 {pdnaug_1 pdnaug_2 pdnaug_3 pdnaug_4 pdnaug_5 pdnaug_6}
    expect_withdrawal "reach 1" $beside 1.0 {pdnaug_2 pdnaug_3 pdnaug_4 pdnaug_5 pdnaug_6}

    # The first box lies in open space, the second over the stock VDD strap,
    # the third 1 um above the middle of the Metal3 strap and 19 um from its stacks
    step "Withdraw the Metal3 strap alone with three boxes at reach 1"
    expect_withdrawal "three boxes" {100.0 40.0 101.0 41.0  109.0 15.0 111.0 16.0  170.0 18.76 171.0 19.76} 1.0 \
        {pdnaug_2 pdnaug_3 pdnaug_5 pdnaug_6}

    step "Keep both VSS stacks, which hold no wire, with a box beside each"
    expect_withdrawal "a box at each stack" {149.0 17.0 149.5 18.0  190.5 17.0 191.0 18.0} 0.2 \
        {pdnaug_2 pdnaug_3 pdnaug_5 pdnaug_6}

    step "Check the change set that is left"
    expect_equal "check_changes after the withdrawals" [check_changes] {}
    analyze_grid
    expect_equal "elements over their limit" [element_currents -over_limit] {}
    expect_equal "additions left" [list_additions] \
        {{pdnaug_2 via_stack VDD} {pdnaug_3 via_stack VDD} {pdnaug_5 via_stack VSS} {pdnaug_6 via_stack VSS}}
}
