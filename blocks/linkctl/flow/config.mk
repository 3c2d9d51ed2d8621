# Link controller

export DESIGN_NAME = linkctl
export DESIGN_NICKNAME = linkctl
SRAM_NAMES = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export ABC_CLOCK_PERIOD_IN_PS = 6000

# Floorplan
export DIE_AREA = 0 0 1795.2 869.4
export CORE_AREA = 24.0 26.46 1771.2 842.94

# Keep pins off the top edge and off the sides of the SRAM rows
export PLACE_PINS_ARGS = -exclude top:* -exclude left:228-539 -exclude right:228-539 \
  -exclude left:724-870 -exclude right:724-870
