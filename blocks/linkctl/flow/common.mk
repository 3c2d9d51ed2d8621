# Link controller flow settings

LINKCTL_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LINKCTL_RTL ?= $(abspath $(LINKCTL_FLOW)/../rtl)
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM = ihp-sg13g2

# Sources
export VERILOG_FILES = $(sort $(wildcard $(LINKCTL_RTL)/*.sv $(LINKCTL_RTL)/*.v))
export SDC_FILE = $(LINKCTL_FLOW)/linkctl.sdc

# The flow drops SDC_FILE after synthesis, so the tree hook reads it under this name.
export LINKCTL_SDC = $(SDC_FILE)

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

# Floorplan
export MAKE_TRACKS = $(LINKCTL_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(LINKCTL_FLOW)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(LINKCTL_FLOW)/$(DESIGN_NICKNAME)_macros.tcl

# The macro placer runs after our own placement and must find the fixed SRAMs and their
# halos inside the core
export MACRO_PLACE_HALO = 5 10
export TAPCELL_TCL = $(LINKCTL_FLOW)/tapcell.tcl
export PDN_TCL = $(LINKCTL_FLOW)/pdn.tcl

# Clock tree and the repair after it
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LINKCTL_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(LINKCTL_FLOW)/antennas.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
