# Supply augmentation flow

BLOCK ?= linkctl_lite
AUGMENT_CORES ?= 4
AUGMENT_ENGINE ?= $(BUILD)/engine
AUGMENT_ROUNDS ?= 3

include flows/$(BLOCK).mk

.PHONY: augment ci-blocks

# Run the whole flow on BLOCK, skipping each step whose inputs are unchanged
augment:
	cmake -S . -B $(AUGMENT_ENGINE) -DCMAKE_BUILD_TYPE=Release > /dev/null
	cmake --build $(AUGMENT_ENGINE) -j $(AUGMENT_CORES) --target pdnaug
	tclsh flows/augment.tcl -block $(BLOCK) -dir $(AUGMENT_DIR) \
	  -start_odb $(AUGMENT_START)/6_final.odb -start_gds $(AUGMENT_START)/6_final.gds \
	  -signoff $(AUGMENT_SIGNOFF) -modes '$(AUGMENT_MODES)' -sdc '$(AUGMENT_SDC)' \
	  -macros '$(AUGMENT_MACROS)' -decks '$(AUGMENT_DECKS)' -missed $(AUGMENT_MISSED) \
	  -cores $(AUGMENT_CORES) -rounds $(AUGMENT_ROUNDS) -pdnaug $(AUGMENT_ENGINE)/pdnaug

# Build the reduced block and take it through the flow. A missed bar is
# printed as MISSED and does not fail, a step that cannot run does.
# CI has the machine to itself, so both steps take every core. CI leaves the
# DRC and LVS decks out, because on the reduced block they stretch each of the
# two signoff records from about two minutes to six (the DRC deck alone takes
# 380 s). The full-size run keeps them, and so does make augment by hand.
ci-blocks:
	@start=$$(date +%s); \
	$(MAKE) linkctl-lite LINKCTL_CORES=$(NPROC) \
	&& $(MAKE) augment BLOCK=linkctl_lite AUGMENT_MISSED=report AUGMENT_CORES=$(NPROC) AUGMENT_DECKS=; \
	status=$$?; echo "ci-blocks: $$(( $$(date +%s) - start )) s"; exit $$status
