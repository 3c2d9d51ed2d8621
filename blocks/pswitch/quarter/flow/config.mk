# Packet switch, quarter size: eight ports

export DESIGN_NAME = pswitch_quarter
export DESIGN_NICKNAME = pswitch_quarter
export PSWITCH_PERIOD = 10.0
export PSWITCH_EXTRA_RTL := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../pswitch_quarter.sv)

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/common.mk

# Floorplan
# Eight SRAMs with their halos take 0.88 mm2, and the rest of the core holds about 1.1 mm2 of
# cells after the tree and repairs. The SRAM pairs block every vertical routing layer, so the
# crossbar band between the columns carries every route from one channel to another. With a
# band of 500 um global routing overflowed in the band and across the SRAMs, so the band is
# 802 um wide.
export DIE_AREA = 0 0 2419.68 1145.34
export CORE_AREA = 24.0 26.46 2395.68 1118.88
