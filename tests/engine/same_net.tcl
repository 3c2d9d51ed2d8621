# Spacing to shapes of the same net

source [file join [file dirname [info script]] checks.tcl]

run_test {
    step "Load the stock stack at (250, 160) and the VDD Metal5 wire at y 180"
    read_kit RM_IHPSG13_1P_1024x8_c2_bm_bist.lef
    read_def [case_file rules.def]

    # The stack's Metal5 pad spans x 249.035 to 250.965 at y 159.9 to 160.1
    step "Check a Metal5 strap that ends short of the stack's pad"
    expect_illegal "strap ending 0.1 um short of the pad" {check_shape -net VDD -layer Metal5 -box {240 159.9 248.935 160.1}}
    expect_legal "strap ending 0.25 um short of the pad" {check_shape -net VDD -layer Metal5 -box {240 159.9 248.785 160.1}}
    expect_legal "strap ending inside the pad" {check_shape -net VDD -layer Metal5 -box {240 159.9 249.5 160.1}}

    # The stack's Metal2 and Metal3 pads end at x 250.92 and 250.965
    step "Check a new stack beside the stock one on the same rail"
    expect_illegal "Via1 array with its Metal2 pad 0.15 um from the stock pad" \
        {check_via -net VDD -via via1_2_2200_440_1_5_410_410 -at {251.99 160}}
    expect_illegal "Via2 array at the same place" {check_via -net VDD -via via2_3_2200_440_1_5_410_410 -at {251.99 160}}
    expect_legal "Via1 array 0.36 um from the stock pad" {check_via -net VDD -via via1_2_2200_440_1_5_410_410 -at {252.2 160}}
    expect_legal "Via2 array 0.27 um from the stock pad" {check_via -net VDD -via via2_3_2200_440_1_5_410_410 -at {252.2 160}}

    step "Check a parallel relief piece beside the VDD Metal5 wire"
    expect_illegal "parallel piece 0.1 um away" {check_shape -net VDD -layer Metal5 -box {260 180.2 290 180.4}}
    expect_legal "parallel piece abutting" {check_shape -net VDD -layer Metal5 -box {260 180.1 290 180.3}}
    expect_legal "parallel piece 0.25 um away" {check_shape -net VDD -layer Metal5 -box {260 180.35 290 180.55}}
}
