# Nearest neighbour of a net kept clear

source [file join [file dirname [info script]] checks.tcl]
source [case_file zero_charge_block.tcl]

run_test {
    step "Refuse the Metal4 strap moved between sn and shield, or along past the end of shield"
    zero_charge_session shield shield {
        set between [list VDD Metal4 [between_strap_box]]
        set past [list VDD Metal4 [past_shield_strap_box]]
        foreach {name strap} [list "between sn and shield" $between "past the end of shield" $past] {
            set charge [charge_on sn $strap]
            expect_true "the reach charge puts some capacitance on sn for the strap $name" {$charge > 0.0} "$charge fF"
        }

        # Check each strap as a change list of its own and as a single wire
        foreach {label strap} [list between $between past $past] {
            set changes [write_strap_changes [work_file $label.chg] $def [list $strap]]
            set found [check_changes $changes -rules_only]
            show "check_changes $label.chg" $found
            expect_reach_finding "check_changes refuses the strap $label for the reach of sn" $found pdnaug_1 sn
            expect_shape_refused "check_shape refuses the strap $label for the reach of sn" $strap sn
        }
    }

    step "Refuse the Metal5 strap moved to the bare part of the lower edge of w, or across the end of the cover"
    zero_charge_session cover cover {
        set bare [list VDD Metal5 [bare_strap_box]]
        set straddling [list VDD Metal5 [straddling_strap_box]]
        foreach {name strap} [list "on the bare edge" $bare "across the end of the cover" $straddling] {
            set charge [charge_on w $strap]
            expect_true "the reach charge puts some capacitance on w for the strap $name" {$charge > 0.0} "$charge fF"
        }

        # Check each strap as a change list of its own and as a single wire
        foreach {label strap} [list bare $bare straddling $straddling] {
            set changes [write_strap_changes [work_file $label.chg] $def [list $strap]]
            set found [check_changes $changes -rules_only]
            show "check_changes $label.chg" $found
            expect_reach_finding "check_changes refuses the strap $label for the reach of w" $found pdnaug_1 w
            expect_shape_refused "check_shape refuses the strap $label for the reach of w" $strap w
        }
    }
}
