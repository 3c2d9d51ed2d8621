# AES-GCM engine, third revision: the second revision's RTL, hooks and settings, with the region
# of the rounds sized for a lower fill and the stock flow's repairs at global routing back on.
#
# At a fill of 60% the second revision's region overflowed global routing by 570 tracks at the
# 13 ns clock, and its routed start missed the clock by 21 ns (runs/aead_r2_flow.md). Sized for
# 50% (45.5% of the core), the same placement's repair after the tree ended at -0.02 ns and global
# routing ended with no overflow (runs/aead_r3_flow.md). With no overflow left to carry, the
# repair at global routing and the antenna repair before detailed routing, which the second
# revision skipped for the long incremental routes that the overflow caused, run as in the first
# revision.

AEAD_R3_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(AEAD_R3_FLOW)/../../aead_r2/flow/config.mk

export DESIGN_NICKNAME = aead_r3
export HOT_REGION_UTILIZATION = 0.50

unexport SKIP_INCREMENTAL_REPAIR
undefine SKIP_INCREMENTAL_REPAIR
unexport SKIP_ANTENNA_REPAIR
undefine SKIP_ANTENNA_REPAIR
