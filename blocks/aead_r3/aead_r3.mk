# AES-GCM engine, third revision: physical flow, with the second revision's RTL and hooks

AEAD_R3_CORES ?= 8
AEAD_R3_CONFIG = $(abspath blocks/aead_r3/flow/config.mk)
AEAD_R3_SOURCES = $(filter-out blocks/aead/rtl/aead.sv,$(wildcard blocks/aead/rtl/*.sv)) blocks/aead_r2/rtl/aead.sv
AEAD_R3_FLOW_FILES = blocks/aead_r3/flow/config.mk blocks/aead_r2/flow/config.mk blocks/aead_r2/flow/hot_region.tcl \
  blocks/aead_r2/flow/hot_region_release.tcl blocks/aead_r2/flow/fastroute.tcl blocks/aead_r2/flow/global_route_congestion.tcl blocks/aead/flow/aead.sdc blocks/aead/flow/post_cts.tcl \
  blocks/linkctl/flow/tracks.tcl blocks/linkctl/flow/corner_slack.tcl

.PHONY: aead-r3

# Run the stock flow into $(BUILD)/aead_r3 and report the final slack at each corner, unless the
# hash of its inputs (RTL, flow files, kit paths and tool versions) matches the one kept with
# the results. File dates are not used, since each checkout gives every file a new one.
aead-r3:
	@mkdir -p $(BUILD)/aead_r3
	@sha256sum $(sort $(AEAD_R3_SOURCES)) $(AEAD_R3_FLOW_FILES) > $(BUILD)/aead_r3/inputs.txt
	@echo "$(PDK_ROOT) $(FLOW_HOME) $$(openroad -version) $$(yosys -V)" >> $(BUILD)/aead_r3/inputs.txt
	@hash=$$(sha256sum < $(BUILD)/aead_r3/inputs.txt | cut -c1-64); \
	if [ -f $(BUILD)/aead_r3/flow.sha256 ] && [ "$$(cat $(BUILD)/aead_r3/flow.sha256)" = "$$hash" ]; then \
	  echo "aead_r3: results match their inputs, flow skipped"; \
	else \
	  echo "aead_r3: running the flow into $(BUILD)/aead_r3"; \
	  rm -rf $(BUILD)/aead_r3/results $(BUILD)/aead_r3/logs $(BUILD)/aead_r3/reports $(BUILD)/aead_r3/objects $(BUILD)/aead_r3/flow.sha256; \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(AEAD_R3_CONFIG) WORK_HOME=$(abspath $(BUILD)/aead_r3) \
	    NUM_CORES=$(AEAD_R3_CORES) \
	  && $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(AEAD_R3_CONFIG) WORK_HOME=$(abspath $(BUILD)/aead_r3) \
	    NUM_CORES=$(AEAD_R3_CORES) \
	    run RUN_SCRIPT=$(abspath blocks/linkctl/flow/corner_slack.tcl) RUN_LOG_NAME_STEM=7_corner_slack \
	  && echo $$hash > $(BUILD)/aead_r3/flow.sha256; \
	fi
