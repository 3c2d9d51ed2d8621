# Macro current shared over its supply pins

source [file join [file dirname [info script]] checks.tcl]

run_test {
    # Each strap lands at the middle of a pin shape, so the reading does not depend on where in the shape the pin's node lies
    step "Load an SRAM whose VDD! and VDDARRAY! pins have unequal areas, each fed by its own Metal5 strap"
    read_kit RM_IHPSG13_1P_1024x8_c2_bm_bist.lef
    read_def [case_file macro.def]
    set milliamps 4.0
    read_power -mode func -corner slow \
        [write_power [work_file slow.tsv] slow [list u_sram RM_IHPSG13_1P_1024x8_c2_bm_bist $milliamps]]
    analyze_grid -mode func -corner slow

    # Share by pin and not by pin area: half of the VDD current on each pin
    step "Check that each VDD pin takes half of the SRAM's current"
    set half [expr {$milliamps / 2.0}]
    set vias [element_currents -net VDD -layer Via4]
    foreach {pin x y} {VDD! 100.565 188.23 VDDARRAY! 147.495 210.96} {
        set via [element_at $vias Via4 $x $y]
        if {[expect_true "via array onto $pin is listed" {$via ne ""}]} {
            expect_near "current into $pin" [element_field $via current_ma] $half 0.02
        }
    }
    set straps [element_currents -net VDD -layer Metal5]
    foreach {pin x y} {VDD! 150.0 188.23 VDDARRAY! 200.0 210.96} {
        set strap [element_at $straps Metal5 $x $y]
        if {[expect_true "strap to $pin is listed" {$strap ne ""}]} {
            expect_near "current in the strap to $pin" [element_field $strap current_ma] $half 0.02
        }
    }

    # Both VDD paths have the same resistance, so both pin nodes read the same drop
    step "Check the drop read at the pin node"
    set path_ohms [expr {[wire_ohms Metal5 109.435 2.0] + [via_ohms Via4 8]}]
    expect_near "VDD drop" [drop_of u_sram func slow vdd_mv] [expr {$half * $path_ohms}] 0.02
    set vss_ohms [expr {[wire_ohms Metal5 85.415 3.0] + [via_ohms Via4 16]}]
    expect_near "VSS bounce" [drop_of u_sram func slow vss_mv] [expr {$milliamps * $vss_ohms}] 0.02
}
