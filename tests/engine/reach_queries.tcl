# Reach calibration queries

source [file join [file dirname [info script]] checks.tcl]

run_test {
    step "Load the signal wires of the coupling case"
    read_kit
    read_def [case_file coupling.def]
    expect_error "predict_coupling without a coupling table" {predict_coupling -net VDD -layer Metal4 -box {60.38 10 60.58 110}}
    read_coupling [case_file coupling.tsv]

    step "Predict a Metal4 strap 0.28 um beside q and a TopMetal1 box over o"
    set answer [predict_coupling -net VDD -layer Metal4 -box {60.38 10 60.58 110}]
    show "predict_coupling" $answer
    expect_equal "nets charged" [dict keys $answer] q
    expect_near "q over 100 um at 0.114 fF/um" [dict get $answer q] 11.4 0.01
    set answer [predict_coupling -net VDD -layer TopMetal1 -box {60 449.18 80 450.82}]
    expect_near "o under 20 um by 0.2 um at 0.035 fF/um2" [dict get $answer o] 0.14 0.01
    expect_equal "a strap far from every wire" [predict_coupling -net VDD -layer Metal4 -box {120 100 120.2 110}] {}

    step "List the nets near the strap beside q"
    set answer [nets_near -box {60.38 10 60.58 110} -distance 1]
    show "nets_near" $answer
    expect_equal "nets within 1 um" [dict keys $answer] q
    expect_near "gap to q on Metal4" [dict get [dict get $answer q] Metal4] 0.28 0.001
    set answer [nets_near -box {60.38 10 60.58 110} -distance 41]
    expect_true "p0, p1 and c within 41 um" {[dict exists $answer p0] && [dict exists $answer p1] && [dict exists $answer c]} \
        [dict keys $answer]
    expect_near "gap to p0 on Metal4" [dict get [dict get $answer p0] Metal4] [expr {60.38 - 20.26}] 0.001
    expect_true "no supply net listed" {![dict exists $answer VDD] && ![dict exists $answer VSS]}

    step "List long wires and the boxes of a via"
    expect_equal "Metal5 wires of 50 um or more" [list_wires -layer Metal5 -min_length 50] {{o 49.9 449.9 150.1 450.1}}
    expect_equal "Metal5 wires of 150 um or more" [list_wires -layer Metal5 -min_length 150] {}
    expect_equal "Metal4 wires of 100 um or more" [lsort [lmap item [list_wires -layer Metal4 -min_length 100] {lindex $item 0}]] {i m q s}
    set boxes [via_boxes -via TopVia1EWNS -at {10 20}]
    show "via_boxes" $boxes
    expect_equal "layers of TopVia1EWNS" [lmap {layer a b c d} $boxes {set layer}] {Metal5 TopVia1 TopMetal1}
    lassign [lrange $boxes 6 9] xlo ylo xhi yhi
    expect_near "cut centred on x" [expr {($xlo + $xhi) / 2}] 10 0.0001
    expect_near "cut centred on y" [expr {($ylo + $yhi) / 2}] 20 0.0001
    set boxes [via_boxes -via pdnaug_TopVia2_2x2 -at {0 0}]
    expect_equal "cuts of a generated 2 by 2 array" [llength [lsearch -all -exact $boxes TopVia2]] 4

    step "Refuse bad requests"
    expect_error "unknown net" {predict_coupling -net nope -layer Metal4 -box {1 1 2 2}}
    expect_error "cut layer" {predict_coupling -net VDD -layer Via4 -box {1 1 2 2}}
    expect_error "empty box" {predict_coupling -net VDD -layer Metal4 -box {2 1 1 2}}
    expect_error "missing option" {predict_coupling -net VDD -layer Metal4}
    expect_error "option without a value" {nets_near -box {1 1 2 2} -distance}
    expect_error "negative distance" {nets_near -box {1 1 2 2} -distance -1}
    expect_error "unknown via" {via_boxes -via nope -at {0 0}}
    expect_error "bad point" {via_boxes -via TopVia1EWNS -at {0}}
    expect_error "bad layer" {list_wires -layer Metal9 -min_length 1}
    expect_error "repeated option" {list_wires -layer Metal4 -layer Metal5}
}
