# FIR filter bank, second revision: physical flow, with the first revision's RTL, floorplan and
# grid, sign-off's capacitance in the repairs' estimates and a longer mission clock

FIRBANK_R2_CORES ?= 6
FIRBANK_R2_PLATFORM_GRID_CORES ?= 6
FIRBANK_R2_CONFIG = $(abspath blocks/firbank_r2/flow/config.mk)
FIRBANK_R2_FLOW_FILES = $(FIRBANK_FLOW_FILES) blocks/firbank_r2/flow/config.mk \
  blocks/firbank_r2/flow/firbank_r2.sdc blocks/firbank_r2/flow/layer_rc.tcl

.PHONY: firbank-r2 firbank-r2-platform-grid

# The block's own grid
firbank-r2:
	$(call firbank_r2_flow,firbank_r2,owner,blocks/firbank/flow/pdn.tcl,$(FIRBANK_R2_CORES))

# The same netlist and floorplan on the platform's grid, for comparing the drop
firbank-r2-platform-grid:
	$(call firbank_r2_flow,firbank_r2_platform_grid,platform,blocks/linkctl/flow/pdn.tcl,$(FIRBANK_R2_PLATFORM_GRID_CORES))

# Run the stock flow into $(BUILD)/NAME with GRID and its grid script on CORES, and report the
# final slack at each corner, unless the hash of its inputs (RTL, flow files, grid, kit paths and
# tool versions) matches the one kept with the results. File dates are not used, since each
# checkout gives every file a new one.
define firbank_r2_flow
	@mkdir -p $(BUILD)/$(1)
	@{ cd $(FIRBANK_RTL) && sha256sum *.sv; } > $(BUILD)/$(1)/inputs.txt
	@sha256sum $(FIRBANK_R2_FLOW_FILES) $(3) >> $(BUILD)/$(1)/inputs.txt
	@echo "FIRBANK_GRID=$(2) $(PDK_ROOT) $(FLOW_HOME) $$(openroad -version) $$(yosys -V)" >> $(BUILD)/$(1)/inputs.txt
	@hash=$$(sha256sum < $(BUILD)/$(1)/inputs.txt | cut -c1-64); \
	if [ -f $(BUILD)/$(1)/flow.sha256 ] && [ "$$(cat $(BUILD)/$(1)/flow.sha256)" = "$$hash" ]; then \
	  echo "$(1): results match their inputs, flow skipped"; \
	else \
	  echo "$(1): running the flow into $(BUILD)/$(1)"; \
	  rm -rf $(BUILD)/$(1)/results $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(BUILD)/$(1)/objects $(BUILD)/$(1)/flow.sha256; \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FIRBANK_R2_CONFIG) WORK_HOME=$(abspath $(BUILD)/$(1)) \
	    FIRBANK_RTL=$(FIRBANK_RTL) FIRBANK_GRID=$(2) NUM_CORES=$(4) \
	  && $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FIRBANK_R2_CONFIG) WORK_HOME=$(abspath $(BUILD)/$(1)) \
	    FIRBANK_RTL=$(FIRBANK_RTL) FIRBANK_GRID=$(2) NUM_CORES=$(4) \
	    run RUN_SCRIPT=$(abspath blocks/linkctl/flow/corner_slack.tcl) RUN_LOG_NAME_STEM=7_corner_slack \
	  && echo $$hash > $(BUILD)/$(1)/flow.sha256; \
	fi
endef
