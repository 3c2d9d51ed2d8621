# AES-GCM engine

AEAD_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
AEAD_RTL ?= $(abspath $(AEAD_FLOW)/../rtl)
LINKCTL_FLOW = $(abspath $(AEAD_FLOW)/../../linkctl/flow)
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = aead
export DESIGN_NICKNAME = aead

# Sources
export VERILOG_FILES = $(sort $(wildcard $(AEAD_RTL)/*.sv))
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
# The core is sized for about 65% once the tree and repairs have added their buffers
export DIE_AREA = 0 0 884.64 888.30
export CORE_AREA = 24.0 26.46 860.64 861.84
export MAKE_TRACKS = $(LINKCTL_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(LINKCTL_FLOW)/fastroute.tcl

# Clock tree and the repair after it
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(AEAD_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
