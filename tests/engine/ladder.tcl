# Ladder of rails and straps against closed form

source [file join [file dirname [info script]] checks.tcl]

run_test {
    step "Load two VDD and three VSS rails, each tied to its net's Metal2 strap by one via array"
    read_kit
    read_def [case_file ladder.def]

    # Give every cell its own current (mA) so that each branch of the tree differs
    array set current {a0 0.10 a1 0.20 b0 0.15 b1 0.25 c0 0.30 c1 0.10 d0 0.20 d1 0.05}
    set loads {}
    foreach cell [lsort [array names current]] {
        lappend loads $cell sg13g2_inv_1 $current($cell)
    }
    read_power -mode func -corner slow [write_power [work_file slow.tsv] slow $loads]
    analyze_grid -mode func -corner slow

    # Each net is a tree, so the drop at a cell sums every branch current times its resistance
    step "Work out the closed form of each net"
    set half_rail [wire_ohms Metal1 100.0 0.44]
    set total 0.0
    foreach cell [array names current] {
        set total [expr {$total + $current($cell)}]
    }

    # VDD: strap at x 110 fed at y 5, rails at 13.78 (2 cuts) and 21.34 (1 cut)
    set vdd_lower [expr {$current(a0) + $current(a1) + $current(b0) + $current(b1)}]
    set vdd_upper [expr {$current(c0) + $current(c1) + $current(d0) + $current(d1)}]
    set node_lower [expr {$total * [wire_ohms Metal2 8.78 1.0] + $vdd_lower * [via_ohms Via1 2]}]
    set node_upper [expr {$total * [wire_ohms Metal2 8.78 1.0] + $vdd_upper * [wire_ohms Metal2 7.56 1.0] \
        + $vdd_upper * [via_ohms Via1 1]}]
    set vdd(a0) [expr {$node_lower + ($current(a0) + $current(b0)) * $half_rail}]
    set vdd(b0) $vdd(a0)
    set vdd(a1) [expr {$node_lower + ($current(a1) + $current(b1)) * $half_rail}]
    set vdd(b1) $vdd(a1)
    set vdd(c0) [expr {$node_upper + ($current(c0) + $current(d0)) * $half_rail}]
    set vdd(d0) $vdd(c0)
    set vdd(c1) [expr {$node_upper + ($current(c1) + $current(d1)) * $half_rail}]
    set vdd(d1) $vdd(c1)

    # VSS: strap at x 60 fed at y 5, rails at 10, 17.56 and 25.12 (2 cuts each), 50 um left and 150 um right
    set left [wire_ohms Metal1 50.0 0.44]
    set right [wire_ohms Metal1 150.0 0.44]
    set vss_rail0 [expr {$current(a0) + $current(a1)}]
    set vss_rail1 [expr {$current(b0) + $current(b1) + $current(c0) + $current(c1)}]
    set vss_rail2 [expr {$current(d0) + $current(d1)}]
    set step_ohms [wire_ohms Metal2 7.56 1.0]
    set strap0 [expr {$total * [wire_ohms Metal2 5.0 1.0]}]
    set strap1 [expr {$strap0 + ($vss_rail1 + $vss_rail2) * $step_ohms}]
    set strap2 [expr {$strap1 + $vss_rail2 * $step_ohms}]
    set cut [via_ohms Via1 2]
    set vss(a0) [expr {$strap0 + $vss_rail0 * $cut + $current(a0) * $left}]
    set vss(a1) [expr {$strap0 + $vss_rail0 * $cut + $current(a1) * $right}]
    set vss(b0) [expr {$strap1 + $vss_rail1 * $cut + ($current(b0) + $current(c0)) * $left}]
    set vss(c0) $vss(b0)
    set vss(b1) [expr {$strap1 + $vss_rail1 * $cut + ($current(b1) + $current(c1)) * $right}]
    set vss(c1) $vss(b1)
    set vss(d0) [expr {$strap2 + $vss_rail2 * $cut + $current(d0) * $left}]
    set vss(d1) [expr {$strap2 + $vss_rail2 * $cut + $current(d1) * $right}]

    # Allow 2% for where the solver puts the nodes inside a pad or a cell pin
    step "Compare every cell with the closed form"
    foreach cell [lsort [array names current]] {
        expect_near "$cell VDD drop" [drop_of $cell func slow vdd_mv] $vdd($cell) 0.02
        expect_near "$cell VSS bounce" [drop_of $cell func slow vss_mv] $vss($cell) 0.02
        expect_near "$cell sum" [drop_of $cell func slow sum_mv] [expr {$vdd($cell) + $vss($cell)}] 0.02
    }

    step "Check the current of each via array against its rail's load"
    set vias [element_currents -net VDD -layer Via1]
    foreach {y want} [list 13.78 $vdd_lower 21.34 $vdd_upper] {
        set via [element_at $vias Via1 110.0 $y]
        if {[expect_true "VDD via array at y $y is listed" {$via ne ""}]} {
            expect_near "VDD via array at y $y current" [element_field $via current_ma] $want 0.01
        }
    }
    set via [element_at $vias Via1 110.0 21.34]
    if {$via ne ""} {
        expect_near "one-cut via limit" [element_field $via limit_ma] [current_limit Via1] 0.01
    }
    set via [element_at $vias Via1 110.0 13.78]
    if {$via ne ""} {
        expect_near "two-cut via limit" [element_field $via limit_ma] [expr {2 * [current_limit Via1]}] 0.01
    }
}
