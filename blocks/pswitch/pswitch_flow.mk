# Packet switch: physical flow of both configurations, on the block's own grid and on the
# platform's

PSWITCH_RTL ?= $(abspath blocks/pswitch/rtl)
PSWITCH_CORES ?= 10
PSWITCH_QUARTER_CORES ?= 5
PSWITCH_FLOW_FILES = blocks/pswitch/flow/common.mk blocks/pswitch/flow/pswitch.sdc \
  blocks/pswitch/flow/macros.tcl blocks/pswitch/flow/pins.tcl blocks/pswitch/flow/post_cts.tcl blocks/pswitch/flow/global_route.tcl \
  blocks/firbank/flow/tapcell.tcl blocks/firbank_r2/flow/layer_rc.tcl \
  blocks/linkctl/flow/sram_place.tcl blocks/linkctl/flow/tracks.tcl blocks/linkctl/flow/fastroute.tcl \
  blocks/linkctl/flow/antennas.tcl blocks/linkctl/flow/corner_slack.tcl

.PHONY: pswitch pswitch-platform-grid pswitch-quarter pswitch-quarter-platform-grid pswitch-start pswitch-quarter-start

PSWITCH_START_CORES ?= 8

# The block's own grid
pswitch:
	$(call pswitch_flow,pswitch,blocks/pswitch/flow/config.mk,owner,blocks/pswitch/flow/pdn.tcl,$(PSWITCH_CORES))

pswitch-quarter:
	$(call pswitch_flow,pswitch_quarter,blocks/pswitch/quarter/flow/config.mk blocks/pswitch/quarter/pswitch_quarter.sv,owner,blocks/pswitch/flow/pdn.tcl,$(PSWITCH_QUARTER_CORES))

# The same netlist and floorplan on the platform's grid, for comparing the drop region by region
pswitch-platform-grid:
	$(call pswitch_flow,pswitch_platform_grid,blocks/pswitch/flow/config.mk,platform,blocks/linkctl/flow/pdn.tcl,$(PSWITCH_CORES))

pswitch-quarter-platform-grid:
	$(call pswitch_flow,pswitch_quarter_platform_grid,blocks/pswitch/quarter/flow/config.mk blocks/pswitch/quarter/pswitch_quarter.sv,platform,blocks/linkctl/flow/pdn.tcl,$(PSWITCH_QUARTER_CORES))

# Run the stock flow into $(BUILD)/NAME with the configuration files CONFIG (the first is the
# flow's), GRID and its grid script on CORES, and report the final slack at each corner. The
# hash of the inputs (RTL, flow files, grid, kit paths and tool versions) is kept when a run
# starts and when it ends, and file dates are not used, since each checkout gives every file a
# new one. With the ending hash matching, the run is skipped. With only the starting hash
# matching, the kept stages are given one new date, so that the flow resumes after the last
# stage it finished.
define pswitch_flow
	@mkdir -p $(BUILD)/$(1)
	@{ cd $(PSWITCH_RTL) && sha256sum *.sv; } > $(BUILD)/$(1)/inputs.txt
	@sha256sum $(PSWITCH_FLOW_FILES) $(2) $(4) >> $(BUILD)/$(1)/inputs.txt
	@echo "PSWITCH_GRID=$(3) $(PDK_ROOT) $(FLOW_HOME) $$(openroad -version) $$(yosys -V)" >> $(BUILD)/$(1)/inputs.txt
	@hash=$$(sha256sum < $(BUILD)/$(1)/inputs.txt | cut -c1-64); \
	if [ -f $(BUILD)/$(1)/flow.sha256 ] && [ "$$(cat $(BUILD)/$(1)/flow.sha256)" = "$$hash" ]; then \
	  echo "$(1): results match their inputs, flow skipped"; \
	  exit 0; \
	elif [ -f $(BUILD)/$(1)/started.sha256 ] && [ "$$(cat $(BUILD)/$(1)/started.sha256)" = "$$hash" ] && [ -d $(BUILD)/$(1)/results ]; then \
	  echo "$(1): resuming from the kept stages of a run with the same inputs"; \
	  find $(BUILD)/$(1)/results $(BUILD)/$(1)/logs $(BUILD)/$(1)/objects -type f -exec touch -d @$$(date +%s) {} +; \
	else \
	  echo "$(1): running the flow into $(BUILD)/$(1)"; \
	  rm -rf $(BUILD)/$(1)/results $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(BUILD)/$(1)/objects $(BUILD)/$(1)/flow.sha256; \
	  echo $$hash > $(BUILD)/$(1)/started.sha256; \
	fi; \
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(firstword $(2))) WORK_HOME=$(abspath $(BUILD)/$(1)) \
	  PSWITCH_GRID=$(3) NUM_CORES=$(5) \
	&& $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(firstword $(2))) WORK_HOME=$(abspath $(BUILD)/$(1)) \
	  PSWITCH_GRID=$(3) NUM_CORES=$(5) \
	  run RUN_SCRIPT=$(abspath blocks/linkctl/flow/corner_slack.tcl) RUN_LOG_NAME_STEM=7_corner_slack \
	&& echo $$hash > $(BUILD)/$(1)/flow.sha256
endef

# Record a routed start: signoff's whole run in the switching mode, the drop, current density,
# timing and decks in both modes as the tool's run judges them (augment-start, whose runs that
# run takes again by their keys), the platform grid's drop in both modes, and both grids' drop
# region by region
pswitch-start:
	$(call pswitch_start,pswitch)

pswitch-quarter-start:
	$(call pswitch_start,pswitch_quarter)

define pswitch_start
	signoff run signoff/$(1).toml -j $(PSWITCH_START_CORES) --out $(BUILD)/signoff_$(1)_start; \
	  echo "$(1): whole signoff run ended with status $$?"
	$(MAKE) augment-start BLOCK=$(1)
	signoff run signoff/$(1)_platform_grid.toml -j $(PSWITCH_START_CORES) --only power,ir \
	  --out $(BUILD)/signoff_$(1)_platform_grid_switch -D mode=switch -D workload=test=workload_switch,seed=1
	signoff run signoff/$(1)_platform_grid.toml -j $(PSWITCH_START_CORES) --only power,ir \
	  --out $(BUILD)/signoff_$(1)_platform_grid_loopback -D mode=loopback -D workload=test=workload_loopback,seed=2
	blocks/pswitch/region_drops.sh $(1) $(BUILD)
endef
