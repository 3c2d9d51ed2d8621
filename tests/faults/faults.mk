# Planted faults

FAULTS_JOBS ?= 3
FAULTS_LITE = $(abspath $(BUILD))/faults/linkctl_lite

.PHONY: faults faults-netlist

# Plant every listed fault in a copy of the project and fail unless its check catches it
faults: faults-netlist
	tclsh tests/faults/run.tcl -build $(abspath $(BUILD))/faults -block $(FAULTS_LITE) \
	  -signoff signoff/linkctl_lite.toml -jobs $(FAULTS_JOBS)

# Synthesize linkctl_lite for the constraint faults, which name its SDC. Its netlist is
# enough for signoff's early checks, so CI does not place or route that block.
faults-netlist:
	@echo "faults: synthesizing linkctl_lite into $(FAULTS_LITE)"
	@mkdir -p $(FAULTS_LITE)
	@$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath blocks/linkctl/flow/config_lite.mk) \
	  WORK_HOME=$(FAULTS_LITE) LINKCTL_RTL=$(LINKCTL_RTL) NUM_CORES=1 synth > $(FAULTS_LITE)/synth.log 2>&1 \
	  || { tail -20 $(FAULTS_LITE)/synth.log; echo "faults: FAIL: linkctl_lite does not synthesize"; exit 1; }
