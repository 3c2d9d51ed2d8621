# AES-GCM engine, second revision: gated clocks on the wide registers that load at most once a
# block, and the two rounds with their key expansion grouped in one region at global placement.
# The tree and routing settings are those that the region needs (runs/aead_r2_flow.md). Every
# other setting is the first revision's.

AEAD_R2_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
AEAD_FLOW = $(abspath $(AEAD_R2_FLOW)/../../aead/flow)
AEAD_RTL ?= $(abspath $(AEAD_FLOW)/../rtl)
AEAD_R2_RTL ?= $(abspath $(AEAD_R2_FLOW)/../rtl)
LINKCTL_FLOW = $(abspath $(AEAD_R2_FLOW)/../../linkctl/flow)
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = aead
export DESIGN_NICKNAME = aead_r2

# Sources: the first revision's, with this revision's top
export VERILOG_FILES = $(sort $(filter-out %/aead.sv,$(wildcard $(AEAD_RTL)/*.sv)) $(AEAD_R2_RTL)/aead.sv)
export SDC_FILE = $(AEAD_FLOW)/aead.sdc

# The flow drops SDC_FILE after synthesis, so the tree hook reads it under this name.
export AEAD_SDC = $(SDC_FILE)

# Views at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 13000

# Floorplan
# The core is the first revision's, sized for about 65% once the tree and repairs have added
# their buffers
export DIE_AREA = 0 0 884.64 888.30
export CORE_AREA = 24.0 26.46 860.64 861.84
export MAKE_TRACKS = $(LINKCTL_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(AEAD_R2_FLOW)/fastroute.tcl

# Global placement keeps the rounds' and key expansion's registers and their logic cones in one
# region at the core's centre, filled to HOT_REGION_UTILIZATION, and every other cell outside it
export PRE_GLOBAL_PLACE_TCL = $(AEAD_R2_FLOW)/hot_region.tcl
export POST_GLOBAL_PLACE_TCL = $(AEAD_R2_FLOW)/hot_region_release.tcl
# The round counter goes with them: it selects the last round's function across all 128 bits,
# and left outside it made the cipher's worst path (step to result) 2.9 ns longer in run 4
export HOT_REGION_REGISTERS = u_aes.result* u_aes.round_key* u_aes.rcon* u_aes.step*
export HOT_REGION_UTILIZATION = 0.60

# Clock tree and the repair after it
# The tree's arguments are the first revision's, without the non-default rule that the tree
# builder now gives the half of its levels nearest the root. Global routing disabled that rule one clock net
# at a time in runs 2 and 3 and restarted its overflow loop after each.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -sink_clustering_size 8 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(AEAD_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Routing
# Global routing may end with a little overflow for detailed routing to resolve, where it
# crowds at the region's edge
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Skip the repair at global routing. Its incremental reroute of the repaired nets ran for 40
# minutes in run 4 without finishing, where the first revision's whole repair took 43.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(AEAD_R2_FLOW)/global_route_congestion.tcl
# Repair antennas after detailed routing only, where the stock flow repairs them again in any
# case. At global routing the diodes and jumpers start an incremental global route that carries
# the region's overflow, and in run 6 it had not finished 45 minutes later.
export SKIP_ANTENNA_REPAIR = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
