# Link controller

export DESIGN_NAME = linkctl
export DESIGN_NICKNAME = linkctl
SRAM_NAMES = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export ABC_CLOCK_PERIOD_IN_PS = 6000

# Floorplan
export DIE_AREA = 0 0 2717.76 646.38
export CORE_AREA = 24.0 26.46 2693.76 619.92

# Place the pins on the left and right edges, since SRAMs line the top and bottom. The SRAM rows
# stand 60 um in from both ends, so that nets from pins beside them reach the logic.
export IO_PLACER_H = Metal3 Metal5
export PLACE_PINS_ARGS = -exclude top:* -exclude bottom:*
