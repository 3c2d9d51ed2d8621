# Link controller, third revision: bench, netlist patch and its checks

LINKCTL_R3 = $(BUILD)/linkctl_r3
LINKCTL_START ?= $(BUILD)/linkctl/results/ihp-sg13g2/linkctl/base/6_final.odb
LINKCTL_R3_SOURCES = $(filter-out blocks/linkctl/rtl/linkctl_rx.sv,$(wildcard blocks/linkctl/rtl/*.sv)) \
  blocks/linkctl_r3/rtl/linkctl_rx.sv
LINKCTL_R3_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LINKCTL_R3_MACROS = $(foreach name,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib)
LINKCTL_R3_GOLD = $(LINKCTL_R3)/synth/results/ihp-sg13g2/linkctl/base/1_2_yosys.v
OPENROAD_SCRIPT = openroad -no_splash -no_init -exit

# Counter and bits whose saturation gates swap their D nets in the wrong patch
LINKCTL_R3_SWAP = bad_frames 3 4

# The synchronizer nets that the revision's constraints keep dont-touch: 26 Gray pointer bits,
# 6 mailbox toggles and 4 reset stages
LINKCTL_R3_DONT_TOUCH = 36

# The core clock's buffers at the lower left of the die, where the tool's additions crowd
LINKCTL_R3_NEAR = clkbuf_4_0_0_core_clk clkbuf_4_1_0_core_clk
LINKCTL_R3_RADIUS = 100

.PHONY: linkctl-r3-bench linkctl-r3-synth linkctl-r3-patch linkctl-r3-netlist linkctl-r3-proof \
  linkctl-r3-wrong-patch linkctl-r3-judge linkctl-r3-region linkctl-r3-dont-touch

# Run the bench on the revision, then on the first revision's receiver, whose counters wrap and
# must fail the saturation test and no other. The bench script takes a description under
# blocks/linkctl, so the revision's is given by a relative path. That path is taken without
# resolving symbolic links, since a linked build folder would otherwise put the bench's output
# outside it.
linkctl-r3-bench:
	sh blocks/linkctl/tb/run_bench.sh ../linkctl_r3/linkctl_r3
	@mkdir -p $(LINKCTL_R3)/first
	@sed 's|blocks/linkctl_r3/rtl/linkctl_rx.sv|blocks/linkctl/rtl/linkctl_rx.sv|' \
	  blocks/linkctl_r3/linkctl_r3.json > $(LINKCTL_R3)/first/linkctl_r3_first.json
	@if sh blocks/linkctl/tb/run_bench.sh $$(realpath -s --relative-to=blocks/linkctl $(LINKCTL_R3)/first/linkctl_r3_first) \
	  > $(LINKCTL_R3)/first/bench.log 2>&1; then \
	  echo "linkctl-r3-bench: FAIL: the bench passes the first revision's receiver"; exit 1; \
	elif grep -q "FAIL.*saturate: accepted frames reads [0-9a-f]*, expected ffffffff" $(LINKCTL_R3)/first/bench.log && \
	  ! grep "FAIL in" $(LINKCTL_R3)/first/bench.log | grep -qv "^run_bench: test=saturate,"; then \
	  echo "linkctl-r3-bench: the first revision's receiver fails the saturation test, as it must"; \
	  grep -m1 "FAIL.*saturate: accepted frames reads" $(LINKCTL_R3)/first/bench.log; \
	else \
	  echo "linkctl-r3-bench: FAIL: the first revision's receiver fails for another reason, see $(LINKCTL_R3)/first/bench.log"; exit 1; \
	fi

# Synthesize the revision's RTL with the first revision's settings. Its netlist is the
# reference of the proof, and its register names are the start's, since the same steps name them.
# The run is skipped while the hash of its inputs matches the one kept with the result.
linkctl-r3-synth:
	@mkdir -p $(LINKCTL_R3)
	@sha256sum $(sort $(LINKCTL_R3_SOURCES)) blocks/linkctl/flow/config.mk blocks/linkctl/flow/common.mk \
	  > $(LINKCTL_R3)/synth_inputs.txt
	@echo "$(PDK_ROOT) $(FLOW_HOME) $$(yosys -V)" >> $(LINKCTL_R3)/synth_inputs.txt
	@hash=$$(sha256sum < $(LINKCTL_R3)/synth_inputs.txt | cut -c1-64); \
	if [ -f $(LINKCTL_R3_GOLD) ] && [ "$$(cat $(LINKCTL_R3)/synth.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "linkctl-r3-synth: $(LINKCTL_R3_GOLD) matches its inputs, synthesis skipped"; \
	else \
	  rm -rf $(LINKCTL_R3)/rtl $(LINKCTL_R3)/synth $(LINKCTL_R3)/synth.sha256 && mkdir -p $(LINKCTL_R3)/rtl && \
	  cp $(LINKCTL_R3_SOURCES) $(LINKCTL_R3)/rtl/ && \
	  echo "linkctl-r3-synth: synthesizing the revision into $(LINKCTL_R3)/synth" && \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath blocks/linkctl/flow/config.mk) \
	    WORK_HOME=$(abspath $(LINKCTL_R3)/synth) LINKCTL_RTL=$(abspath $(LINKCTL_R3)/rtl) NUM_CORES=4 synth \
	    > $(LINKCTL_R3)/synth.log 2>&1 || { tail -20 $(LINKCTL_R3)/synth.log; exit 1; }; \
	  echo $$hash > $(LINKCTL_R3)/synth.sha256; \
	  echo "linkctl-r3-synth: wrote $(LINKCTL_R3_GOLD)"; \
	fi

# Write the patch from the routed start
linkctl-r3-patch:
	@mkdir -p $(LINKCTL_R3)
	ECO_IN=$(LINKCTL_START) ECO_PATCH=$(LINKCTL_R3)/patch $(OPENROAD_SCRIPT) blocks/linkctl_r3/flow/saturate_patch.tcl

# Apply it to the start
linkctl-r3-netlist: linkctl-r3-patch
	ECO_IN=$(LINKCTL_START) ECO_PATCH=$(LINKCTL_R3)/patch ECO_OUT=$(LINKCTL_R3)/netlist \
	  $(OPENROAD_SCRIPT) flows/eco_netlist.tcl

# Prove the patched netlist equal to the revision's synthesized RTL
linkctl-r3-proof: linkctl-r3-netlist linkctl-r3-synth
	EQUIV_GOLD=$(LINKCTL_R3_GOLD) EQUIV_GATE=$(LINKCTL_R3)/netlist/netlist.v EQUIV_TOP=linkctl \
	  EQUIV_LIBERTY="$(LINKCTL_R3_LIBERTY)" EQUIV_MACROS="$(LINKCTL_R3_MACROS)" EQUIV_WORK=$(LINKCTL_R3)/proof \
	  yosys -q -c scripts/netlist_equiv.tcl > $(LINKCTL_R3)/proof.log 2>&1; \
	status=$$?; grep -v "^Warning: Treating" $(LINKCTL_R3)/proof.log; exit $$status

# Swap the D nets of two saturation gates and require the proof to fail
linkctl-r3-wrong-patch: linkctl-r3-patch linkctl-r3-synth
	@mkdir -p $(LINKCTL_R3)/wrong
	awk -v counter=$(word 1,$(LINKCTL_R3_SWAP)) -v one=$(word 2,$(LINKCTL_R3_SWAP)) -v other=$(word 3,$(LINKCTL_R3_SWAP)) \
	  -f blocks/linkctl_r3/flow/swap_or.awk $(LINKCTL_R3)/patch > $(LINKCTL_R3)/wrong/patch
	ECO_IN=$(LINKCTL_START) ECO_PATCH=$(LINKCTL_R3)/wrong/patch ECO_OUT=$(LINKCTL_R3)/wrong/netlist \
	  $(OPENROAD_SCRIPT) flows/eco_netlist.tcl
	@EQUIV_GOLD=$(LINKCTL_R3_GOLD) EQUIV_GATE=$(LINKCTL_R3)/wrong/netlist/netlist.v EQUIV_TOP=linkctl \
	  EQUIV_LIBERTY="$(LINKCTL_R3_LIBERTY)" EQUIV_MACROS="$(LINKCTL_R3_MACROS)" EQUIV_WORK=$(LINKCTL_R3)/wrong/proof \
	  yosys -q -c scripts/netlist_equiv.tcl > $(LINKCTL_R3)/wrong/proof.log 2>&1; \
	status=$$?; grep "^netlist_equiv" $(LINKCTL_R3)/wrong/proof.log; \
	if [ $$status -ne 0 ] && grep -q "2 outputs differ, such as R:u_rx.$(word 1,$(LINKCTL_R3_SWAP))\[$(word 2,$(LINKCTL_R3_SWAP))\].D, R:u_rx.$(word 1,$(LINKCTL_R3_SWAP))\[$(word 3,$(LINKCTL_R3_SWAP))\].D;" \
	  $(LINKCTL_R3)/wrong/proof.log; then \
	  echo "linkctl-r3-wrong-patch: the proof fails on the patch with bits $(wordlist 2,3,$(LINKCTL_R3_SWAP)) of $(word 1,$(LINKCTL_R3_SWAP)) swapped, as it must"; \
	else \
	  echo "linkctl-r3-wrong-patch: FAIL: the proof did not name exactly the swapped bits"; exit 1; \
	fi

# Judge the patched netlist with signoff's checks against the resynthesized revision (equiv) and
# against its RTL (rtl). The configuration reads the synthesized netlist from build/, so BUILD
# must be build here.
linkctl-r3-judge: linkctl-r3-netlist linkctl-r3-synth
	@mkdir -p $(LINKCTL_R3)/judge
	ln -sfn $(abspath $(LINKCTL_R3)/netlist/netlist.odb) $(LINKCTL_R3)/judge/final.odb
	signoff run signoff/linkctl_r3.toml -D eco=$(LINKCTL_R3)/judge --only equiv,rtl

# Count the changed cells near the core clock's buffers at the lower left
linkctl-r3-region: linkctl-r3-netlist
	REGION_ODB=$(LINKCTL_R3)/netlist/netlist.odb REGION_CELLS=$(LINKCTL_R3)/netlist/changed_cells.txt \
	  REGION_NETS=$(LINKCTL_R3)/netlist/changed_nets.txt \
	  REGION_NEAR="$(LINKCTL_R3_NEAR)" REGION_RADIUS=$(LINKCTL_R3_RADIUS) $(OPENROAD_SCRIPT) scripts/eco_region.tcl

# Count the dont-touch nets on the routed start, keep them out of the patch, and see the check
# fail with the first revision's constraints, which mark none
linkctl-r3-dont-touch: linkctl-r3-netlist
	TOUCH_ODB=$(LINKCTL_START) TOUCH_SDC=blocks/linkctl_r3/linkctl_r3.sdc \
	  TOUCH_LIBERTY="$(LINKCTL_R3_LIBERTY) $(LINKCTL_R3_MACROS)" TOUCH_EXPECTED=$(LINKCTL_R3_DONT_TOUCH) \
	  TOUCH_CHANGED=$(LINKCTL_R3)/netlist/changed_nets.txt $(OPENROAD_SCRIPT) scripts/dont_touch_check.tcl
	@if TOUCH_ODB=$(LINKCTL_START) TOUCH_SDC=blocks/linkctl/flow/linkctl.sdc \
	  TOUCH_LIBERTY="$(LINKCTL_R3_LIBERTY) $(LINKCTL_R3_MACROS)" TOUCH_EXPECTED=$(LINKCTL_R3_DONT_TOUCH) \
	  $(OPENROAD_SCRIPT) scripts/dont_touch_check.tcl > $(LINKCTL_R3)/dont_touch_first.log 2>&1; then \
	  echo "linkctl-r3-dont-touch: FAIL: the check passes the first revision's constraints"; exit 1; \
	else \
	  echo "linkctl-r3-dont-touch: the check fails on the first revision's constraints, as it must:"; \
	  grep "FAIL" $(LINKCTL_R3)/dont_touch_first.log; \
	fi
