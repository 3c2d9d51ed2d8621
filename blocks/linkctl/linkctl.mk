# Link controller physical flow

LINKCTL_RTL ?= $(abspath blocks/linkctl/rtl)
LINKCTL_CORES ?= 10

.PHONY: linkctl linkctl-lite linkctl-mini

LINKCTL_SHARED = common.mk linkctl.sdc tracks.tcl fastroute.tcl sram_place.tcl tapcell.tcl pdn.tcl \
  post_cts.tcl antennas.tcl

linkctl:
	$(call linkctl_flow,linkctl,config.mk,$(LINKCTL_SHARED) linkctl_macros.tcl)

linkctl-lite:
	$(call linkctl_flow,linkctl_lite,config_lite.mk,$(LINKCTL_SHARED) linkctl_lite_macros.tcl)

linkctl-mini:
	$(call linkctl_flow,linkctl_mini,config_mini.mk,$(filter-out linkctl.sdc,$(LINKCTL_SHARED)) \
	  linkctl_mini.sdc linkctl_mini_macros.tcl ../mini/linkctl_mini.sv)

# Run the stock flow into $(BUILD)/NAME with CONFIG, and report the final slack at each corner,
# unless the hash of its inputs (RTL, flow files, kit paths and tool versions) matches the one
# kept with the results. File dates are not used, since each checkout gives every file a new one.
define linkctl_flow
	@mkdir -p $(BUILD)/$(1)
	@{ cd $(LINKCTL_RTL) && sha256sum *.sv; } > $(BUILD)/$(1)/inputs.txt
	@{ cd blocks/linkctl/flow && sha256sum $(2) $(3); } >> $(BUILD)/$(1)/inputs.txt
	@echo "$(PDK_ROOT) $(FLOW_HOME) $$(openroad -version) $$(yosys -V)" >> $(BUILD)/$(1)/inputs.txt
	@hash=$$(sha256sum < $(BUILD)/$(1)/inputs.txt | cut -c1-64); \
	if [ -f $(BUILD)/$(1)/flow.sha256 ] && [ "$$(cat $(BUILD)/$(1)/flow.sha256)" = "$$hash" ]; then \
	  echo "$(1): results match their inputs, flow skipped"; \
	else \
	  echo "$(1): running the flow into $(BUILD)/$(1)"; \
	  rm -rf $(BUILD)/$(1)/results $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(BUILD)/$(1)/objects $(BUILD)/$(1)/flow.sha256; \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath blocks/linkctl/flow/$(2)) \
	    WORK_HOME=$(abspath $(BUILD)/$(1)) LINKCTL_RTL=$(LINKCTL_RTL) NUM_CORES=$(LINKCTL_CORES) \
	  && $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath blocks/linkctl/flow/$(2)) \
	    WORK_HOME=$(abspath $(BUILD)/$(1)) LINKCTL_RTL=$(LINKCTL_RTL) NUM_CORES=$(LINKCTL_CORES) \
	    run RUN_SCRIPT=$(abspath blocks/linkctl/flow/corner_slack.tcl) RUN_LOG_NAME_STEM=7_corner_slack \
	  && echo $$hash > $(BUILD)/$(1)/flow.sha256; \
	fi
endef
