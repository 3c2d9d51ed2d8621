# ECO flow after a netlist drop

ECO_NETLIST ?= flows/eco_netlist.tcl
ECO_CROSSCHECK ?= 0
ECO_ROUTE_PASSES ?= 64
ECO_PREREQUISITES ?=
ECO_AUGMENT_SIGNOFF ?= $(AUGMENT_SIGNOFF)
ECO_AUGMENT_SDC ?= $(AUGMENT_SDC)

.PHONY: eco

# A block's own makefile may name targets that the ECO needs first (ECO_PREREQUISITES), and
# the design description and constraints of the changed block (ECO_AUGMENT_SIGNOFF and
# ECO_AUGMENT_SDC), which default to the old list's. Every ECO stage reads those constraints
# after the start's, so that the changed block's dont-touch nets hold there too.
#
# Make the old list from the frozen block's start with the current engine,
# apply the netlist change to the bare block and route it, plan again from
# that start with the old list offered first, and fail unless some old
# addition was given back for a conflict with a new wire. That check runs
# also when the augment run misses a bar, whose failure the target then keeps.
eco: $(ECO_PREREQUISITES)
	@test -n "$(ECO_PATCH)" -a -n "$(ECO_CONFIG)" -a -n "$(ECO_DIR)" \
	  || { echo "eco: flows/$(BLOCK).mk gives no ECO_PATCH, ECO_CONFIG or ECO_DIR"; exit 1; }
	$(MAKE) augment BLOCK=$(BLOCK)
	tclsh flows/eco.tcl -block $(BLOCK) -dir $(ECO_DIR) -old_list $(AUGMENT_DIR)/final/changes.def \
	  -old_odb $(AUGMENT_DIR)/final/augmented.odb -start_def $(AUGMENT_DIR)/export/block.def \
	  -sdc $(AUGMENT_START)/6_final.sdc -eco_sdc $(ECO_AUGMENT_SDC) -patch $(ECO_PATCH) -config $(abspath $(ECO_CONFIG)) \
	  -netlist $(ECO_NETLIST) -cores $(AUGMENT_CORES) -crosscheck $(ECO_CROSSCHECK) \
	  -route_passes $(ECO_ROUTE_PASSES) \
	  -old_report $(AUGMENT_DIR)/final/report/additions.tsv
	tclsh scripts/eco_outputs.tcl $(ECO_DIR)
	@status=0; \
	$(MAKE) augment BLOCK=$(BLOCK) AUGMENT_START=$(ECO_DIR)/dump AUGMENT_DIR=$(ECO_DIR)/augment \
	  AUGMENT_RELEASE=$(ECO_DIR)/old/changes.def AUGMENT_SIGNOFF=$(ECO_AUGMENT_SIGNOFF) \
	  AUGMENT_SDC=$(ECO_AUGMENT_SDC) || status=$$?; \
	if [ -f $(ECO_DIR)/augment/final/report/given_back.tsv ]; then \
	  tclsh flows/eco.tcl -given_back $(ECO_DIR)/augment || exit 1; \
	else \
	  echo "eco: the plan from the ECO's start wrote no report, so what was given back cannot be checked"; exit 1; \
	fi; \
	exit $$status
