# FIR filter bank

FIRBANK_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FIRBANK_RTL ?= $(abspath $(FIRBANK_FLOW)/../rtl)
LINKCTL_FLOW = $(abspath $(FIRBANK_FLOW)/../../linkctl/flow)
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist

# FIRBANK_GRID selects the block's own grid (owner) or the platform's (platform)
FIRBANK_GRID ?= owner

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = firbank
export DESIGN_NICKNAME = firbank

# Sources
export VERILOG_FILES = $(sort $(wildcard $(FIRBANK_RTL)/*.sv))
export SDC_FILE = $(FIRBANK_FLOW)/firbank.sdc

# The flow drops SDC_FILE after synthesis, so the tree hook reads it under this name.
export FIRBANK_SDC = $(SDC_FILE)

# Views at both corners, SRAMs included
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 10500

# Floorplan
# The SRAMs take 0.600 mm2 and their pin-edge halos 0.064 mm2. The rest of the core holds the
# cells after the tree and repairs at about 65%.
export DIE_AREA = 0 0 1138.56 1130.22
export CORE_AREA = 24.0 26.46 1114.56 1103.76
export MAKE_TRACKS = $(LINKCTL_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(LINKCTL_FLOW)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FIRBANK_FLOW)/macros.tcl

# The macro placer runs after our own placement and must find the fixed SRAMs and their
# halos inside the core
export MACRO_PLACE_HALO = 5 10
export TAPCELL_TCL = $(FIRBANK_FLOW)/tapcell.tcl
ifeq ($(FIRBANK_GRID),platform)
export PDN_TCL = $(LINKCTL_FLOW)/pdn.tcl
else
export PDN_TCL = $(FIRBANK_FLOW)/pdn.tcl
endif

# Clock tree and the repair after it
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FIRBANK_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# test_mode selects the clock ahead of every reference pin, on which report_checks -from
# never ends, so the stage reports are left out and corner_slack.tcl gives the final slack
export SKIP_REPORT_METRICS = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(LINKCTL_FLOW)/antennas.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
