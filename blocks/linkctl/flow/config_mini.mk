# Smallest link controller

export DESIGN_NAME = linkctl_mini
export DESIGN_NICKNAME = linkctl_mini
SRAM_NAMES = RM_IHPSG13_1P_256x16_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# Add its own top and constraints
export VERILOG_FILES += $(LINKCTL_FLOW)/../mini/linkctl_mini.sv
export SDC_FILE = $(LINKCTL_FLOW)/linkctl_mini.sdc

export ABC_CLOCK_PERIOD_IN_PS = 6000

# Floorplan
export DIE_AREA = 0 0 628.8 635.04
export CORE_AREA = 24.0 26.46 604.8 608.58

# Keep pins off the SRAMs' edges
export PLACE_PINS_ARGS = -exclude top:190-438 -exclude bottom:190-438
