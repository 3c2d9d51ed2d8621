# Rules on added shapes

source [file join [file dirname [info script]] checks.tcl]

run_test {
    step "Load the rule case: dense Metal5, wires and cut clusters, an SRAM, a blockage and a signal net"
    read_kit RM_IHPSG13_1P_1024x8_c2_bm_bist.lef
    read_def [case_file rules.def]

    step "Check width and area against the LEF minimum (Metal5 width 0.20 um, area 0.144 um2)"
    expect_legal "Metal5 0.20 um wide" {check_shape -net VDD -layer Metal5 -box {230 300 240 300.2}}
    expect_illegal "Metal5 0.19 um wide" {check_shape -net VDD -layer Metal5 -box {230 310 240 310.19}}
    expect_legal "Metal5 0.16 um2" {check_shape -net VDD -layer Metal5 -box {250 300 250.8 300.2}}
    expect_illegal "Metal5 0.14 um2" {check_shape -net VDD -layer Metal5 -box {260 300 260.7 300.2}}

    step "Check via enclosure at the end of a Metal1 wire"
    expect_legal "Via1_XX with its own pads" {check_via -net VDD -via Via1_XX -at {430.105 230}}
    expect_illegal "a via with no Metal1 enclosure past the wire end" {check_via -net VDD -via encl_bad -at {430.105 230}}

    step "Check two cuts on a 2.0 um Metal2 wire (MINIMUMCUT 2 WIDTH 1.4)"
    expect_illegal "one cut" {check_via -net VDD -via Via1_XX -at {460 230}}
    expect_legal "two cuts" {check_via -net VDD -via Via1_DC1L -at {459.8 230}}

    step "Check spacing to another net's Metal5 wire (0.21 um, and 0.24 um for 0.4 um width over 1 um run)"
    expect_illegal "0.20 um from VSS" {check_shape -net VDD -layer Metal5 -box {240 250.3 250 250.5}}
    expect_legal "0.21 um from VSS" {check_shape -net VDD -layer Metal5 -box {240 250.31 250 250.51}}
    expect_illegal "0.4 um wide, 0.22 um from VSS over a 5 um run" \
        {check_shape -net VDD -layer Metal5 -box {240 270.32 245 270.72}}
    expect_legal "0.4 um wide, 0.22 um from VSS over a 0.5 um run" \
        {check_shape -net VDD -layer Metal5 -box {329.5 270.32 334.5 270.72}}

    step "Check cut spacing (0.22 um) and ADJACENTCUTS 3 WITHIN 0.311 (0.29 um)"
    expect_illegal "cut 0.20 um from a cut" {check_via -net VDD -via Via1_XX -at {500 230}}
    expect_legal "cut 0.25 um from a cut" {check_via -net VDD -via Via1_XX -at {499.95 230}}
    expect_illegal "cut 0.25 um from three adjacent cuts" {check_via -net VDD -via Via1_XX -at {540 230}}
    expect_legal "cut 0.25 um from two adjacent cuts" {check_via -net VDD -via Via1_XX -at {570 230}}

    step "Check space and notch on the merged Metal5 polygons"
    expect_illegal "a leg that leaves a 0.1 um notch" {check_shape -net VDD -layer Metal5 -box {430.3 300 430.5 302}}
    expect_legal "a leg that leaves a 0.3 um notch" {check_shape -net VDD -layer Metal5 -box {430.5 300 430.7 302}}
    expect_illegal "a widening that brings VDD to 0.4 um, 0.22 um from VSS" \
        {check_shape -net VDD -layer Metal5 -box {455 259.7 465 259.9}}
    expect_legal "the same widening with no neighbour" {check_shape -net VDD -layer Metal5 -box {455 279.7 465 279.9}}

    step "Check the density window (Metal5 at most 60% of 200 um by 200 um)"
    expect_illegal "a 2 um wire that brings a 59.5% window to 60.5%" \
        {check_shape -net VDD -layer Metal5 -box {0 14 200 16}}
    expect_legal "the same wire in an empty window" {check_shape -net VDD -layer Metal5 -box {210 14 390 16}}

    step "Check macro keep-outs"
    expect_illegal "Metal3 over the SRAM's obstruction" {check_shape -net VDD -layer Metal3 -box {650 100 660 100.2}}
    expect_legal "Metal5 over the SRAM away from its pins" {check_shape -net VDD -layer Metal5 -box {650 100 660 100.2}}
    expect_illegal "Metal2 in front of a Metal2 signal pin" {check_shape -net VDD -layer Metal2 -box {729.2 18.5 730.3 18.7}}
    expect_illegal "Metal3 in front of a Metal2 signal pin" {check_shape -net VDD -layer Metal3 -box {729.2 18.5 730.3 18.7}}
    expect_legal "Metal4 in front of a Metal2 signal pin" {check_shape -net VDD -layer Metal4 -box {729.2 18.5 730.3 18.7}}
    expect_legal "Metal3 beside the SRAM's edge without pins" {check_shape -net VDD -layer Metal3 -box {617.8 200 618 210}}

    step "Check the routing blockage on Metal4"
    expect_illegal "Metal4 in the blockage" {check_shape -net VDD -layer Metal4 -box {235 105 245 105.2}}
    expect_legal "Metal5 over the blockage" {check_shape -net VDD -layer Metal5 -box {235 105 245 105.2}}

    step "Check the tracks next to a dont-touch net"
    set beside {check_shape -net VDD -layer Metal4 -box {300.38 105 300.58 135}}
    expect_legal "next track before dt is dont-touch" $beside
    set_dont_touch_nets {dt}
    expect_illegal "next track once dt is dont-touch" $beside
    expect_legal "five tracks away" {check_shape -net VDD -layer Metal4 -box {302.78 105 302.98 135}}

    step "Check keep-out boxes given by set_keepout"
    set box {check_shape -net VDD -layer Metal4 -box {335 105 345 105.2}}
    expect_legal "Metal4 before the keep-out" $box
    set_keepout -box {330 100 350 120} -layers {Metal4}
    expect_illegal "Metal4 in a Metal4 keep-out" $box
    expect_legal "Metal5 in a Metal4 keep-out" {check_shape -net VDD -layer Metal5 -box {335 105 345 105.2}}
    set box {check_shape -net VDD -layer Metal5 -box {365 105 375 105.2}}
    expect_legal "Metal5 before an all-layer keep-out" $box
    set_keepout -box {360 100 380 120}
    expect_illegal "Metal5 in an all-layer keep-out" $box
}
