# Zero charge behind another addition

source [file join [file dirname [info script]] checks.tcl]
source [case_file zero_charge_block.tcl]

run_test {
    # An addition can be withdrawn or given back later, so the strap behind it
    # must be refused although the reach charge with both in place is zero
    step "Refuse a Metal4 strap whose only shield from sn is a VDD addition in the place of shield"
    zero_charge_session reach reach {
        set shield [list VDD Metal4 [shield_box]]
        set strap [list VDD Metal4 [shield_strap_box]]

        # Check both in one change list
        set changes [write_strap_changes [work_file both.chg] $def [list $shield $strap]]
        set found [check_changes $changes -rules_only]
        show "check_changes both.chg" $found
        expect_reach_finding "the addition in the place of shield is refused for the reach of sn" $found pdnaug_1 sn
        expect_reach_finding "the strap behind it is refused for the reach of sn" $found pdnaug_2 sn

        # Load the addition first, then check the strap against it
        read_changes [write_strap_changes [work_file first.chg] $def [list $shield]]
        expect_equal "additions loaded" [llength [list_additions]] 1
        set charge [charge_on sn $strap]
        expect_true "with the addition in place the reach charge puts nothing on sn" {$charge == 0.0} "$charge fF"
        expect_shape_refused "check_shape refuses the strap behind the loaded addition for the reach of sn" $strap sn
    }

    step "Refuse a Metal5 strap whose only cover over the lower edge of w is a VSS addition on Metal4"
    zero_charge_session charge charge {
        set cover [list VSS Metal4 [cover_box]]
        set strap [list VDD Metal5 [cover_strap_box]]

        # Check both in one change list
        set changes [write_strap_changes [work_file both.chg] $def [list $cover $strap]]
        set found [check_changes $changes -rules_only]
        show "check_changes both.chg" $found
        expect_reach_finding "the Metal4 addition over w is refused for the reach of w" $found pdnaug_1 w
        expect_reach_finding "the Metal5 strap under it is refused for the reach of w" $found pdnaug_2 w

        # Load the addition first, then check the strap against it
        read_changes [write_strap_changes [work_file first.chg] $def [list $cover]]
        expect_equal "additions loaded" [llength [list_additions]] 1
        set charge [charge_on w $strap]
        expect_true "with the addition in place the reach charge puts nothing on w" {$charge == 0.0} "$charge fF"
        expect_shape_refused "check_shape refuses the strap under the loaded addition for the reach of w" $strap w
    }
}
