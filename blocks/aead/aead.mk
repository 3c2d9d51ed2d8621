# AES-GCM engine physical flow

AEAD_RTL ?= $(abspath blocks/aead/rtl)
AEAD_CORES ?= 8
AEAD_CONFIG = $(abspath blocks/aead/flow/config.mk)
AEAD_FLOW_FILES = blocks/aead/flow/config.mk blocks/aead/flow/aead.sdc blocks/aead/flow/post_cts.tcl \
  blocks/linkctl/flow/tracks.tcl blocks/linkctl/flow/fastroute.tcl blocks/linkctl/flow/corner_slack.tcl

.PHONY: aead

# Run the stock flow into $(BUILD)/aead and report the final slack at each corner, unless the
# hash of its inputs (RTL, flow files, kit paths and tool versions) matches the one kept with
# the results. File dates are not used, since each checkout gives every file a new one.
aead:
	@mkdir -p $(BUILD)/aead
	@{ cd $(AEAD_RTL) && sha256sum *.sv; } > $(BUILD)/aead/inputs.txt
	@sha256sum $(AEAD_FLOW_FILES) >> $(BUILD)/aead/inputs.txt
	@echo "$(PDK_ROOT) $(FLOW_HOME) $$(openroad -version) $$(yosys -V)" >> $(BUILD)/aead/inputs.txt
	@hash=$$(sha256sum < $(BUILD)/aead/inputs.txt | cut -c1-64); \
	if [ -f $(BUILD)/aead/flow.sha256 ] && [ "$$(cat $(BUILD)/aead/flow.sha256)" = "$$hash" ]; then \
	  echo "aead: results match their inputs, flow skipped"; \
	else \
	  echo "aead: running the flow into $(BUILD)/aead"; \
	  rm -rf $(BUILD)/aead/results $(BUILD)/aead/logs $(BUILD)/aead/reports $(BUILD)/aead/objects $(BUILD)/aead/flow.sha256; \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(AEAD_CONFIG) WORK_HOME=$(abspath $(BUILD)/aead) \
	    AEAD_RTL=$(AEAD_RTL) NUM_CORES=$(AEAD_CORES) \
	  && $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(AEAD_CONFIG) WORK_HOME=$(abspath $(BUILD)/aead) \
	    AEAD_RTL=$(AEAD_RTL) NUM_CORES=$(AEAD_CORES) \
	    run RUN_SCRIPT=$(abspath blocks/linkctl/flow/corner_slack.tcl) RUN_LOG_NAME_STEM=7_corner_slack \
	  && echo $$hash > $(BUILD)/aead/flow.sha256; \
	fi
