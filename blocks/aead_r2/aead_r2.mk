# AES-GCM engine, second revision: physical flow

AEAD_R2_CORES ?= 8
AEAD_R2_CONFIG = $(abspath blocks/aead_r2/flow/config.mk)
AEAD_R2_SOURCES = $(filter-out blocks/aead/rtl/aead.sv,$(wildcard blocks/aead/rtl/*.sv)) blocks/aead_r2/rtl/aead.sv
AEAD_R2_FLOW_FILES = blocks/aead_r2/flow/config.mk blocks/aead_r2/flow/hot_region.tcl \
  blocks/aead_r2/flow/hot_region_release.tcl blocks/aead_r2/flow/fastroute.tcl blocks/aead_r2/flow/global_route_congestion.tcl blocks/aead/flow/aead.sdc blocks/aead/flow/post_cts.tcl \
  blocks/linkctl/flow/tracks.tcl blocks/linkctl/flow/corner_slack.tcl

.PHONY: aead-r2

# Run the stock flow into $(BUILD)/aead_r2 and report the final slack at each corner, unless the
# hash of its inputs (RTL, flow files, kit paths and tool versions) matches the one kept with
# the results. File dates are not used, since each checkout gives every file a new one.
aead-r2:
	@mkdir -p $(BUILD)/aead_r2
	@sha256sum $(sort $(AEAD_R2_SOURCES)) $(AEAD_R2_FLOW_FILES) > $(BUILD)/aead_r2/inputs.txt
	@echo "$(PDK_ROOT) $(FLOW_HOME) $$(openroad -version) $$(yosys -V)" >> $(BUILD)/aead_r2/inputs.txt
	@hash=$$(sha256sum < $(BUILD)/aead_r2/inputs.txt | cut -c1-64); \
	if [ -f $(BUILD)/aead_r2/flow.sha256 ] && [ "$$(cat $(BUILD)/aead_r2/flow.sha256)" = "$$hash" ]; then \
	  echo "aead_r2: results match their inputs, flow skipped"; \
	else \
	  echo "aead_r2: running the flow into $(BUILD)/aead_r2"; \
	  rm -rf $(BUILD)/aead_r2/results $(BUILD)/aead_r2/logs $(BUILD)/aead_r2/reports $(BUILD)/aead_r2/objects $(BUILD)/aead_r2/flow.sha256; \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(AEAD_R2_CONFIG) WORK_HOME=$(abspath $(BUILD)/aead_r2) \
	    NUM_CORES=$(AEAD_R2_CORES) \
	  && $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(AEAD_R2_CONFIG) WORK_HOME=$(abspath $(BUILD)/aead_r2) \
	    NUM_CORES=$(AEAD_R2_CORES) \
	    run RUN_SCRIPT=$(abspath blocks/linkctl/flow/corner_slack.tcl) RUN_LOG_NAME_STEM=7_corner_slack \
	  && echo $$hash > $(BUILD)/aead_r2/flow.sha256; \
	fi
