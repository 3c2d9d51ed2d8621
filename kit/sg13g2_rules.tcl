# SG13G2 rules the technology LEF lacks

# Notch equals space on every metal, which the LEF's spacing tables leave out.
# SG13G2 layout rules, section 5.16, rule M1.b
set_layer_rule -layer Metal1 -notch 0.18

# SG13G2 layout rules, section 5.17, rule Mn.b
set_layer_rule -layer Metal2 -notch 0.21
set_layer_rule -layer Metal3 -notch 0.21
set_layer_rule -layer Metal4 -notch 0.21
set_layer_rule -layer Metal5 -notch 0.21

# SG13G2 layout rules, section 5.22, rule TM1.b
set_layer_rule -layer TopMetal1 -notch 1.64

# SG13G2 layout rules, section 5.25, rule TM2.b
set_layer_rule -layer TopMetal2 -notch 2.0

# Wide TopMetal2 needs 5 um beside another line over a run of more than 50 um.
# The rule is a recommended one, and it is kept because the LEF's single
# spacing would let a wide added strap sit 2 um from a stock one.
# SG13G2 layout rules, section 5.25, rule TM2.bR
set_layer_rule -layer TopMetal2 -wide_spacing {5.0 50.0 5.0}
