# Filter bank bench

FIRBANK_ROUNDING = $(BUILD)/bench/firbank_rounding

.PHONY: firbank-bench

# Run the bench, then again on a copy of the RTL that adds its rounding constant one bit too
# low, which must fail on the outputs of every run
firbank-bench:
	sh blocks/firbank/tb/run_bench.sh
	@rm -rf $(FIRBANK_ROUNDING) && mkdir -p $(FIRBANK_ROUNDING)/rtl
	@cp blocks/firbank/rtl/*.sv $(FIRBANK_ROUNDING)/rtl/
	@sed -i 's/HALF = 1 <<< (FRACTION_BITS - 1)/HALF = 1 <<< (FRACTION_BITS - 2)/' $(FIRBANK_ROUNDING)/rtl/firbank_mac.sv
	@grep -q "HALF = 1 <<< (FRACTION_BITS - 2)" $(FIRBANK_ROUNDING)/rtl/firbank_mac.sv || \
	  { echo "firbank-bench: FAIL: the rounding constant was not found in firbank_mac.sv"; exit 1; }
	@sed 's|blocks/firbank/rtl/|$(FIRBANK_ROUNDING)/rtl/|' blocks/firbank/firbank.json > $(FIRBANK_ROUNDING)/firbank.json
	@echo "firbank-bench: running the bench on $(FIRBANK_ROUNDING)/rtl, whose rounding is wrong"
	@if FIRBANK_DESIGN=$(FIRBANK_ROUNDING)/firbank.json FIRBANK_BENCH_OUT=$(FIRBANK_ROUNDING)/bench \
	  sh blocks/firbank/tb/run_bench.sh > $(FIRBANK_ROUNDING)/bench.log 2>&1; then \
	  echo "firbank-bench: FAIL: the bench passes the wrong rounding"; exit 1; \
	elif grep "^run_bench: test=" $(FIRBANK_ROUNDING)/bench.log | grep -qv "FAIL in .*: BENCH FAIL at .*: output channel"; then \
	  echo "firbank-bench: FAIL: some run passes the wrong rounding or fails for another reason, see $(FIRBANK_ROUNDING)/bench.log"; exit 1; \
	else \
	  echo "firbank-bench: every run fails on the wrong rounding, as it must"; \
	  grep -m1 "FAIL in" $(FIRBANK_ROUNDING)/bench.log; \
	fi

# Physical flow

FIRBANK_RTL ?= $(abspath blocks/firbank/rtl)
FIRBANK_CORES ?= 6
FIRBANK_PLATFORM_GRID_CORES ?= 6
FIRBANK_CONFIG = $(abspath blocks/firbank/flow/config.mk)
FIRBANK_FLOW_FILES = blocks/firbank/flow/config.mk blocks/firbank/flow/firbank.sdc \
  blocks/firbank/flow/macros.tcl blocks/firbank/flow/tapcell.tcl blocks/firbank/flow/post_cts.tcl \
  blocks/linkctl/flow/sram_place.tcl blocks/linkctl/flow/tracks.tcl blocks/linkctl/flow/fastroute.tcl \
  blocks/linkctl/flow/antennas.tcl blocks/linkctl/flow/corner_slack.tcl

.PHONY: firbank firbank-platform-grid

# The block's own grid
firbank:
	$(call firbank_flow,firbank,owner,blocks/firbank/flow/pdn.tcl,$(FIRBANK_CORES))

# The same netlist and floorplan on the platform's grid, for comparing the drop
firbank-platform-grid:
	$(call firbank_flow,firbank_platform_grid,platform,blocks/linkctl/flow/pdn.tcl,$(FIRBANK_PLATFORM_GRID_CORES))

# Run the stock flow into $(BUILD)/NAME with GRID and its grid script on CORES, and report the
# final slack at each corner, unless the hash of its inputs (RTL, flow files, grid, kit paths and
# tool versions) matches the one kept with the results. File dates are not used, since each
# checkout gives every file a new one.
define firbank_flow
	@mkdir -p $(BUILD)/$(1)
	@{ cd $(FIRBANK_RTL) && sha256sum *.sv; } > $(BUILD)/$(1)/inputs.txt
	@sha256sum $(FIRBANK_FLOW_FILES) $(3) >> $(BUILD)/$(1)/inputs.txt
	@echo "FIRBANK_GRID=$(2) $(PDK_ROOT) $(FLOW_HOME) $$(openroad -version) $$(yosys -V)" >> $(BUILD)/$(1)/inputs.txt
	@hash=$$(sha256sum < $(BUILD)/$(1)/inputs.txt | cut -c1-64); \
	if [ -f $(BUILD)/$(1)/flow.sha256 ] && [ "$$(cat $(BUILD)/$(1)/flow.sha256)" = "$$hash" ]; then \
	  echo "$(1): results match their inputs, flow skipped"; \
	else \
	  echo "$(1): running the flow into $(BUILD)/$(1)"; \
	  rm -rf $(BUILD)/$(1)/results $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(BUILD)/$(1)/objects $(BUILD)/$(1)/flow.sha256; \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FIRBANK_CONFIG) WORK_HOME=$(abspath $(BUILD)/$(1)) \
	    FIRBANK_RTL=$(FIRBANK_RTL) FIRBANK_GRID=$(2) NUM_CORES=$(4) \
	  && $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FIRBANK_CONFIG) WORK_HOME=$(abspath $(BUILD)/$(1)) \
	    FIRBANK_RTL=$(FIRBANK_RTL) FIRBANK_GRID=$(2) NUM_CORES=$(4) \
	    run RUN_SCRIPT=$(abspath blocks/linkctl/flow/corner_slack.tcl) RUN_LOG_NAME_STEM=7_corner_slack \
	  && echo $$hash > $(BUILD)/$(1)/flow.sha256; \
	fi
endef
