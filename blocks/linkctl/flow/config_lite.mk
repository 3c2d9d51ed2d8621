# Reduced link controller

export DESIGN_NAME = linkctl_lite
export DESIGN_NICKNAME = linkctl_lite
SRAM_NAMES = RM_IHPSG13_1P_256x16_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export ABC_CLOCK_PERIOD_IN_PS = 6000

# Floorplan
export DIE_AREA = 0 0 648.0 657.72
export CORE_AREA = 24.0 26.46 624.0 631.26

# Keep pins off the SRAMs' edges
export PLACE_PINS_ARGS = -exclude top:200-448 -exclude bottom:200-448
