# Link controller

export DESIGN_NAME = linkctl
export DESIGN_NICKNAME = linkctl
SRAM_NAMES = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export ABC_CLOCK_PERIOD_IN_PS = 6000

# Floorplan
export DIE_AREA = 0 0 2618.4 646.38
export CORE_AREA = 24.0 26.46 2594.4 619.92

# Place the pins on the left and right edges, beside the logic, since SRAMs line the top and bottom
export IO_PLACER_H = Metal3 Metal5
export PLACE_PINS_ARGS = -exclude top:* -exclude bottom:* -exclude left:0-166 -exclude left:481-647 \
  -exclude right:0-238 -exclude right:481-647 -min_distance 1 -min_distance_in_tracks
