# Single rail against closed form

source [file join [file dirname [info script]] checks.tcl]

run_test {
    step "Load one Metal1 rail per net, fed at its left end, with one cell at its right end"
    read_kit
    read_def [case_file rail.def]

    # Draw 0.2 mA at slow, and give the fast corner the same power so that it draws P / 1.32 V
    set milliamps 0.2
    set loads [list u_load sg13g2_inv_1 $milliamps]
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow $loads]
    read_power -mode func -corner fast [write_power [work_file fast.tsv] slow $loads]
    analyze_grid

    step "Compare the drop with I R over the 200 um rail"
    set ohms [wire_ohms Metal1 200.0 0.44]
    set want [expr {$milliamps * $ohms}]
    puts "rail resistance [format %.4f $ohms] ohm, expected drop [format %.4f $want] mV per net"
    expect_near "VDD drop at slow" [drop_of u_load func slow vdd_mv] $want 0.02
    expect_near "VSS bounce at slow" [drop_of u_load func slow vss_mv] $want 0.02
    expect_near "sum at slow" [drop_of u_load func slow sum_mv] [expr {2 * $want}] 0.02

    step "Scale the drop by the supply ratio at the fast corner"
    set fast_want [expr {$want * $::supply(slow) / $::supply(fast)}]
    expect_near "VDD drop at fast" [drop_of u_load func fast vdd_mv] $fast_want 0.02

    step "Check the rail current and its limit"
    set elements [element_currents -net VDD -layer Metal1]
    expect_true "VDD has Metal1 elements" {[llength $elements] > 0} "[llength $elements] elements"
    set worst {}
    foreach element $elements {
        if {$worst eq "" || [element_field $element current_ma] > [element_field $worst current_ma]} {
            set worst $element
        }
    }
    set limit [expr {[current_limit Metal1] * 0.44}]
    expect_near "largest rail current" [element_field $worst current_ma] $milliamps 0.02
    expect_near "rail limit (mA per um times width)" [element_field $worst limit_ma] $limit 0.01
    expect_near "rail ratio" [element_field $worst ratio] [expr {$milliamps / $limit}] 0.02
    set middle [element_at $elements Metal1 110.0 13.78]
    expect_true "an element covers the middle of the rail" {$middle ne ""}
    if {$middle ne ""} {
        expect_near "current in the middle of the rail" [element_field $middle current_ma] $milliamps 0.02
    }
    expect_equal "over-limit elements" [llength [element_currents -over_limit]] 0
}
