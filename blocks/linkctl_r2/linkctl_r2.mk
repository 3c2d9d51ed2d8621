# Link controller, second revision: bench, netlist patch and its checks

LINKCTL_START ?= $(BUILD)/linkctl/results/ihp-sg13g2/linkctl/base/6_final.odb
LINKCTL_R2 = $(BUILD)/linkctl_r2
LINKCTL_R2_SOURCES = $(filter-out blocks/linkctl/rtl/linkctl_tx.sv,$(wildcard blocks/linkctl/rtl/*.sv)) \
  blocks/linkctl_r2/rtl/linkctl_tx.sv
LINKCTL_R2_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LINKCTL_R2_MACROS = $(foreach name,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib)
LINKCTL_R2_GOLD = $(LINKCTL_R2)/synth/results/ihp-sg13g2/linkctl/base/1_2_yosys.v
OPENROAD_SCRIPT = openroad -no_splash -no_init -exit

# Bits whose hold muxes swap their register outputs in the wrong patch
LINKCTL_R2_SWAP = 40 41

# The synchronizer nets that the revision's constraints keep dont-touch: 26 Gray pointer bits,
# 6 mailbox toggles and 4 reset stages
LINKCTL_R2_DONT_TOUCH = 36

# The core clock's buffers at the lower left of the die, where the tool's additions crowd
LINKCTL_R2_NEAR = clkbuf_4_0_0_core_clk clkbuf_4_1_0_core_clk
LINKCTL_R2_RADIUS = 100

.PHONY: linkctl-r2-bench linkctl-r2-synth linkctl-r2-patch linkctl-r2-netlist linkctl-r2-proof \
  linkctl-r2-wrong-patch linkctl-r2-judge linkctl-r2-region linkctl-r2-dont-touch

# Run the bench on the revision, then on the first revision's transmitter, where the idle lane
# words must fail it. The bench script takes a description under blocks/linkctl, so the
# revision's is given by a relative path.
linkctl-r2-bench:
	sh blocks/linkctl/tb/run_bench.sh ../linkctl_r2/linkctl_r2
	@mkdir -p $(LINKCTL_R2)/first
	@sed 's|blocks/linkctl_r2/rtl/linkctl_tx.sv|blocks/linkctl/rtl/linkctl_tx.sv|' \
	  blocks/linkctl_r2/linkctl_r2.json > $(LINKCTL_R2)/first/linkctl_r2_first.json
	@if sh blocks/linkctl/tb/run_bench.sh $$(realpath --relative-to=blocks/linkctl $(LINKCTL_R2)/first/linkctl_r2_first) \
	  > $(LINKCTL_R2)/first/bench.log 2>&1; then \
	  echo "linkctl-r2-bench: FAIL: the bench passes the first revision's transmitter"; exit 1; \
	elif grep -q "FAIL.*idle lane word" $(LINKCTL_R2)/first/bench.log; then \
	  echo "linkctl-r2-bench: the first revision's transmitter fails on idle lane words, as it must"; \
	  grep -m1 "FAIL.*idle lane word" $(LINKCTL_R2)/first/bench.log; \
	else \
	  echo "linkctl-r2-bench: FAIL: the first revision's transmitter fails for another reason, see $(LINKCTL_R2)/first/bench.log"; exit 1; \
	fi

# Synthesize the revision's RTL with the first revision's settings. Its netlist is the
# reference of the proof, and its register names are the start's, since the same steps name them.
# The run is skipped while the hash of its inputs matches the one kept with the result.
linkctl-r2-synth:
	@mkdir -p $(LINKCTL_R2)
	@sha256sum $(sort $(LINKCTL_R2_SOURCES)) blocks/linkctl/flow/config.mk blocks/linkctl/flow/common.mk \
	  > $(LINKCTL_R2)/synth_inputs.txt
	@echo "$(PDK_ROOT) $(FLOW_HOME) $$(yosys -V)" >> $(LINKCTL_R2)/synth_inputs.txt
	@hash=$$(sha256sum < $(LINKCTL_R2)/synth_inputs.txt | cut -c1-64); \
	if [ -f $(LINKCTL_R2_GOLD) ] && [ "$$(cat $(LINKCTL_R2)/synth.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "linkctl-r2-synth: $(LINKCTL_R2_GOLD) matches its inputs, synthesis skipped"; \
	else \
	  rm -rf $(LINKCTL_R2)/rtl $(LINKCTL_R2)/synth $(LINKCTL_R2)/synth.sha256 && mkdir -p $(LINKCTL_R2)/rtl && \
	  cp $(LINKCTL_R2_SOURCES) $(LINKCTL_R2)/rtl/ && \
	  echo "linkctl-r2-synth: synthesizing the revision into $(LINKCTL_R2)/synth" && \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath blocks/linkctl/flow/config.mk) \
	    WORK_HOME=$(abspath $(LINKCTL_R2)/synth) LINKCTL_RTL=$(abspath $(LINKCTL_R2)/rtl) NUM_CORES=4 synth \
	    > $(LINKCTL_R2)/synth.log 2>&1 || { tail -20 $(LINKCTL_R2)/synth.log; exit 1; }; \
	  echo $$hash > $(LINKCTL_R2)/synth.sha256; \
	  echo "linkctl-r2-synth: wrote $(LINKCTL_R2_GOLD)"; \
	fi

# Write the patch from the routed start
linkctl-r2-patch:
	@mkdir -p $(LINKCTL_R2)
	ECO_IN=$(LINKCTL_START) ECO_PATCH=$(LINKCTL_R2)/patch $(OPENROAD_SCRIPT) blocks/linkctl_r2/flow/idle_lane_patch.tcl

# Apply it to the start
linkctl-r2-netlist: linkctl-r2-patch
	ECO_IN=$(LINKCTL_START) ECO_PATCH=$(LINKCTL_R2)/patch ECO_OUT=$(LINKCTL_R2)/netlist \
	  $(OPENROAD_SCRIPT) flows/eco_netlist.tcl

# Prove the patched netlist equal to the revision's synthesized RTL
linkctl-r2-proof: linkctl-r2-netlist linkctl-r2-synth
	EQUIV_GOLD=$(LINKCTL_R2_GOLD) EQUIV_GATE=$(LINKCTL_R2)/netlist/netlist.v EQUIV_TOP=linkctl \
	  EQUIV_LIBERTY="$(LINKCTL_R2_LIBERTY)" EQUIV_MACROS="$(LINKCTL_R2_MACROS)" EQUIV_WORK=$(LINKCTL_R2)/proof \
	  yosys -q -c scripts/netlist_equiv.tcl > $(LINKCTL_R2)/proof.log 2>&1; \
	status=$$?; grep -v "^Warning: Treating" $(LINKCTL_R2)/proof.log; exit $$status

# Swap the register outputs of two hold muxes and require the proof to fail
linkctl-r2-wrong-patch: linkctl-r2-patch linkctl-r2-synth
	@mkdir -p $(LINKCTL_R2)/wrong
	awk -v one=$(word 1,$(LINKCTL_R2_SWAP)) -v other=$(word 2,$(LINKCTL_R2_SWAP)) \
	  -f blocks/linkctl_r2/flow/swap_hold.awk $(LINKCTL_R2)/patch > $(LINKCTL_R2)/wrong/patch
	ECO_IN=$(LINKCTL_START) ECO_PATCH=$(LINKCTL_R2)/wrong/patch ECO_OUT=$(LINKCTL_R2)/wrong/netlist \
	  $(OPENROAD_SCRIPT) flows/eco_netlist.tcl
	@EQUIV_GOLD=$(LINKCTL_R2_GOLD) EQUIV_GATE=$(LINKCTL_R2)/wrong/netlist/netlist.v EQUIV_TOP=linkctl \
	  EQUIV_LIBERTY="$(LINKCTL_R2_LIBERTY)" EQUIV_MACROS="$(LINKCTL_R2_MACROS)" EQUIV_WORK=$(LINKCTL_R2)/wrong/proof \
	  yosys -q -c scripts/netlist_equiv.tcl > $(LINKCTL_R2)/wrong/proof.log 2>&1; \
	status=$$?; grep "^netlist_equiv" $(LINKCTL_R2)/wrong/proof.log; \
	if [ $$status -ne 0 ] && grep -q "2 outputs differ, such as R:u_tx.lane_data\[$(word 1,$(LINKCTL_R2_SWAP))\].D, R:u_tx.lane_data\[$(word 2,$(LINKCTL_R2_SWAP))\].D;" \
	  $(LINKCTL_R2)/wrong/proof.log; then \
	  echo "linkctl-r2-wrong-patch: the proof fails on the patch with bits $(LINKCTL_R2_SWAP) swapped, as it must"; \
	else \
	  echo "linkctl-r2-wrong-patch: FAIL: the proof did not name exactly the swapped bits"; exit 1; \
	fi

# Judge the patched netlist with signoff's checks against the resynthesized revision (equiv) and
# against its RTL (rtl). The configuration reads the synthesized netlist from build/, so BUILD
# must be build here.
linkctl-r2-judge: linkctl-r2-netlist linkctl-r2-synth
	@mkdir -p $(LINKCTL_R2)/judge
	ln -sfn $(abspath $(LINKCTL_R2)/netlist/netlist.odb) $(LINKCTL_R2)/judge/final.odb
	signoff run signoff/linkctl_r2.toml -D eco=$(LINKCTL_R2)/judge --only equiv,rtl

# Count the changed cells near the core clock's buffers at the lower left
linkctl-r2-region: linkctl-r2-netlist
	REGION_ODB=$(LINKCTL_R2)/netlist/netlist.odb REGION_CELLS=$(LINKCTL_R2)/netlist/changed_cells.txt \
	  REGION_NETS=$(LINKCTL_R2)/netlist/changed_nets.txt \
	  REGION_NEAR="$(LINKCTL_R2_NEAR)" REGION_RADIUS=$(LINKCTL_R2_RADIUS) $(OPENROAD_SCRIPT) scripts/eco_region.tcl

# Count the dont-touch nets on the routed start, keep them out of the patch, and see the check
# fail with the first revision's constraints, which mark none
linkctl-r2-dont-touch: linkctl-r2-netlist
	TOUCH_ODB=$(LINKCTL_START) TOUCH_SDC=blocks/linkctl_r2/linkctl_r2.sdc \
	  TOUCH_LIBERTY="$(LINKCTL_R2_LIBERTY) $(LINKCTL_R2_MACROS)" TOUCH_EXPECTED=$(LINKCTL_R2_DONT_TOUCH) \
	  TOUCH_CHANGED=$(LINKCTL_R2)/netlist/changed_nets.txt $(OPENROAD_SCRIPT) scripts/dont_touch_check.tcl
	@if TOUCH_ODB=$(LINKCTL_START) TOUCH_SDC=blocks/linkctl/flow/linkctl.sdc \
	  TOUCH_LIBERTY="$(LINKCTL_R2_LIBERTY) $(LINKCTL_R2_MACROS)" TOUCH_EXPECTED=$(LINKCTL_R2_DONT_TOUCH) \
	  $(OPENROAD_SCRIPT) scripts/dont_touch_check.tcl > $(LINKCTL_R2)/dont_touch_first.log 2>&1; then \
	  echo "linkctl-r2-dont-touch: FAIL: the check passes the first revision's constraints"; exit 1; \
	else \
	  echo "linkctl-r2-dont-touch: the check fails on the first revision's constraints, as it must:"; \
	  grep "FAIL" $(LINKCTL_R2)/dont_touch_first.log; \
	fi

# Lay the revision out from its RTL with the first revision's flow and constraints, into
# $(BUILD)/linkctl_r2_layout, for a start of its own
.PHONY: linkctl-r2-layout
linkctl-r2-layout: LINKCTL_RTL = $(abspath $(LINKCTL_R2)/rtl)
linkctl-r2-layout: linkctl-r2-synth
	$(call linkctl_flow,linkctl_r2_layout,config.mk,$(LINKCTL_SHARED) linkctl_macros.tcl)
