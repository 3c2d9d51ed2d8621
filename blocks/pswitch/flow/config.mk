# Packet switch, full size: sixteen ports

export DESIGN_NAME = pswitch
export DESIGN_NICKNAME = pswitch
export PSWITCH_PERIOD = 14.0

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# Floorplan
# Sixteen SRAMs with their halos take 1.76 mm2. The rest of the core holds about 2.8 mm2 of
# cells after the tree and repairs at about 65%, with the SRAM columns 784 um wide on either
# side of a crossbar band of 911 um.
export DIE_AREA = 0 0 2528.16 2532.6
export CORE_AREA = 24.0 26.46 2504.16 2506.14
