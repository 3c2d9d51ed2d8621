# Zero charge behind a shape of the start

source [file join [file dirname [info script]] checks.tcl]
source [case_file zero_charge_block.tcl]

run_test {
    # shield lies between the strap and sn on Metal4, so the extractor pairs
    # sn with shield and the strap with shield alone
    step "Admit a Metal4 strap behind shield, inside the own-layer reach of sn"
    zero_charge_session shield shield {
        set strap [list VDD Metal4 [shield_strap_box]]
        expect_in_keepout "the strap lies in the keep-out of sn" $strap $wire $reach
        set charge [charge_on sn $strap]
        expect_true "the reach charge puts nothing on sn" {$charge == 0.0} "$charge fF"

        # Check the strap as a change list and as a single wire
        set changes [write_strap_changes [work_file shield.chg] $def [list $strap]]
        set found [check_changes $changes -rules_only]
        show "check_changes shield.chg" $found
        expect_equal "findings on the strap behind shield" $found {}
        expect_legal "check_shape on the strap behind shield" [list check_shape -net VDD -layer Metal4 -box [shield_strap_box]]
    }

    # The VSS stripe of the start is the nearest layer above w over the
    # covered part of its lower edge, so a Metal5 strap there reads nothing new
    step "Admit a Metal5 strap under the lower edge of w where a VSS stripe of the start covers it"
    zero_charge_session cover cover {
        set strap [list VDD Metal5 [cover_strap_box]]
        expect_in_keepout "the strap lies in the keep-out of w" $strap $wire $reach
        set charge [charge_on w $strap]
        expect_true "the reach charge puts nothing on w" {$charge == 0.0} "$charge fF"

        # Check the strap as a change list and as a single wire
        set changes [write_strap_changes [work_file cover.chg] $def [list $strap]]
        set found [check_changes $changes -rules_only]
        show "check_changes cover.chg" $found
        expect_equal "findings on the strap over the covered edge" $found {}
        expect_legal "check_shape on the strap over the covered edge" [list check_shape -net VDD -layer Metal5 -box [cover_strap_box]]
    }
}
