# FIR filter bank, second revision: the first revision's RTL, floorplan and grid, with a clock
# chosen so that sign-off reads the routed start near its limit.
#
# The first revision's start misses its 10.5 ns clock by about 2.1 ns in sign-off, while the
# flow's repairs end with no setup violation at global routing. Two causes add up: the repairs
# estimate wires with nominal capacitance, which sign-off scales up at the slow corner, and
# detailed routing detours around the SRAM pairs after the last repair. This revision gives the
# repairs sign-off's capacitance at each corner (layer_rc.tcl) and a setup margin for the
# detours, and takes a longer period (firbank_r2.sdc). A hold margin covers the SRAM data
# inputs, whose hold slack fell by about 0.14 ns from global to detailed routing in a probe.

FIRBANK_R2_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FIRBANK_R2_FLOW)/../../firbank/flow/config.mk

export DESIGN_NICKNAME = firbank_r2
export SDC_FILE = $(FIRBANK_R2_FLOW)/firbank_r2.sdc
export FIRBANK_SDC = $(SDC_FILE)

# Sign-off's capacitance scales for the kit's nominal extraction rules ('signoff help timing',
# corners and parasitics)
export LAYER_PARASITICS_FILE = $(FIRBANK_R2_FLOW)/layer_rc.tcl
export FIRBANK_RC_SCALE_SLOW = 1.12
export FIRBANK_RC_SCALE_FAST = 0.88

export SETUP_SLACK_MARGIN = 2.0
export HOLD_SLACK_MARGIN = 0.2
