# Packet switch flow settings shared by both configurations

PSWITCH_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PSWITCH_RTL ?= $(abspath $(PSWITCH_FLOW)/../rtl)
LINKCTL_FLOW = $(abspath $(PSWITCH_FLOW)/../../linkctl/flow)
FIRBANK_FLOW = $(abspath $(PSWITCH_FLOW)/../../firbank/flow)
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_256x64_c2_bm_bist

# PSWITCH_GRID selects the block's own grid (owner) or the platform's (platform)
PSWITCH_GRID ?= owner

export PLATFORM = ihp-sg13g2

# Sources
export VERILOG_FILES = $(sort $(wildcard $(PSWITCH_RTL)/*.sv)) $(PSWITCH_EXTRA_RTL)
export SDC_FILE = $(PSWITCH_FLOW)/pswitch.sdc

# The flow drops SDC_FILE after synthesis, so the tree hook reads it under this name.
export PSWITCH_SDC = $(SDC_FILE)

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
export ABC_CLOCK_PERIOD_IN_PS = $(shell echo "$(PSWITCH_PERIOD) * 1000 / 1" | bc)

# Floorplan
export MAKE_TRACKS = $(LINKCTL_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(LINKCTL_FLOW)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(PSWITCH_FLOW)/macros.tcl

# Each port's pins stand on the side edge beside its SRAM's channel, and the shared pins on the
# bottom edge under the crossbar band (pins.tcl). Two ports share a middle channel, whose
# edge holds their 270 pins only at one track apart.
export PRE_IO_PLACEMENT_TCL = $(PSWITCH_FLOW)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# The macro placer runs after our own placement and must find the fixed SRAMs and their
# halos inside the core
export MACRO_PLACE_HALO = 5 10
export TAPCELL_TCL = $(FIRBANK_FLOW)/tapcell.tcl
ifeq ($(PSWITCH_GRID),platform)
export PDN_TCL = $(LINKCTL_FLOW)/pdn.tcl
else
export PDN_TCL = $(PSWITCH_FLOW)/pdn.tcl
endif

# Sign-off's capacitance scales for the kit's nominal extraction rules, in the repairs'
# estimates ('signoff help timing', corners and parasitics)
export LAYER_PARASITICS_FILE = $(abspath $(PSWITCH_FLOW)/../../firbank_r2/flow/layer_rc.tcl)
export FIRBANK_RC_SCALE_SLOW = 1.12
export FIRBANK_RC_SCALE_FAST = 0.88

# Clock tree and the repair after it
# Hang the SRAMs on the registers' tree. On a tree of their own they were clocked 16 delay
# buffers behind the registers that write them, which cost an hour of hold repair on their
# inputs. CTS_ARGS replaces the flow's own tree options, so they are repeated here.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -sink_clustering_size 8 -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PSWITCH_FLOW)/post_cts.tcl
export SETUP_SLACK_MARGIN = 2.0
# Registers take the 0.1 ns hold margin of the other blocks. The SRAM inputs keep 0.2 ns, the
# filter bank's second revision's margin for their loss from global to detailed routing, by a
# hold uncertainty on the SRAMs' clock pins that post_cts.tcl adds. With 0.2 ns on every
# endpoint the quarter size had 8,731 endpoints to repair after the tree, with 0.1 ns 799.
export HOLD_SLACK_MARGIN = 0.1
export PSWITCH_SRAM_HOLD_EXTRA = 0.1

# Repair only the worst 5% of the endpoints under the margin. With all of them, the first run's
# repair after the tree tried each of about 2,000 endpoints on the quarter size for 40 minutes
# with no gain in the worst slack.
export TNS_END_PERCENT = 5

# test_mode selects the clock ahead of every reference pin, on which report_checks -from
# never ends, so the stage reports are left out and corner_slack.tcl gives the final slack
export SKIP_REPORT_METRICS = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PSWITCH_FLOW)/global_route.tcl

# Leave the last few overflows to detailed routing. On the quarter size, global routing came
# down to 9 overflowed gcell edges in 20 passes, at the SRAMs' corners by the band and beside
# the densest pin stretch, and then would start its 30 passes again for each clock net whose
# routing rule it dropped.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
