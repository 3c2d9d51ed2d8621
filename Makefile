# azmidi-pdn top level

BUILD ?= build
NPROC ?= $(shell nproc)
JOBS ?= $(NPROC)

.PHONY: all engine test model manifest reset-crossings ci

all: engine

# Build the engine
engine:
	cmake -S . -B $(BUILD)/engine -DCMAKE_BUILD_TYPE=Release > /dev/null
	cmake --build $(BUILD)/engine -j $(JOBS)

# Run unit and script tests
test: engine
	sh scripts/run_tests.sh $(BUILD)/engine

-include model/model.mk
-include blocks/linkctl/linkctl.mk
-include blocks/aead/aead.mk
-include blocks/aead_r2/aead_r2.mk
-include blocks/aead_r3/aead_r3.mk
-include blocks/linkctl_r2/linkctl_r2.mk
-include blocks/linkctl_r3/linkctl_r3.mk
-include blocks/firbank/firbank.mk
-include blocks/firbank_r2/firbank_r2.mk
-include blocks/pswitch/pswitch.mk
-include blocks/pswitch/pswitch_flow.mk
-include flows/augment.mk
-include tests/faults/faults.mk

# Check the frozen test blocks
manifest:
	scripts/manifest.sh check linkctl
	scripts/manifest.sh check aead
	scripts/manifest.sh check linkctl_r2
	scripts/manifest.sh check linkctl_r3
	scripts/manifest.sh check aead_r2
	scripts/manifest.sh check aead_r3
	scripts/manifest.sh check firbank
	scripts/manifest.sh check firbank_r2
	scripts/manifest.sh check pswitch

# Check every test block for resets that reach, through logic, state that they do not clear
reset-crossings:
	@status=0; \
	for block in linkctl/linkctl linkctl/linkctl_lite linkctl/linkctl_mini linkctl_r2/linkctl_r2 linkctl_r3/linkctl_r3 \
	  firbank/firbank firbank_r2/firbank_r2 aead/aead aead_r2/aead_r2 aead_r3/aead_r3 pswitch/pswitch pswitch/pswitch_quarter; do \
	  name=$$(basename $$block); waivers=; \
	  case $$name in \
	    linkctl*) waivers=blocks/linkctl/reset_crossings.tsv ;; \
	    pswitch*) waivers=blocks/pswitch/reset_crossings.tsv ;; \
	    aead_r2|aead_r3) waivers=blocks/$$name/reset_crossings.tsv ;; \
	  esac; \
	  echo "reset-crossings: $$name"; \
	  mkdir -p $(BUILD)/reset_crossings; \
	  scripts/reset_crossings.sh blocks/$$block.json $(BUILD)/reset_crossings/$$name $$waivers \
	    > $(BUILD)/reset_crossings/$$name.log 2>&1 || status=1; \
	  tail -n 2 $(BUILD)/reset_crossings/$$name.log; \
	done; \
	exit $$status

# Run what CI runs. The unit tests run beside the smallest block's stock flow, and the planted
# faults beside the tool's run, whose plan, withdrawal and calibration leave all but one core
# idle. The tool's run waits for the tests, since both build the same engine folder.
ci: manifest
	@start=$$(date +%s); \
	$(MAKE) test & tests=$$!; \
	$(MAKE) linkctl-mini LINKCTL_CORES=$(NPROC); flow=$$?; \
	echo "ci: stock flow of linkctl_mini ended with status $$flow at $$(( $$(date +%s) - start )) s"; \
	wait $$tests; tested=$$?; \
	echo "ci: tests ended with status $$tested at $$(( $$(date +%s) - start )) s"; \
	$(MAKE) faults & faults=$$!; \
	blocks=1; \
	if [ $$flow -eq 0 ] && [ $$tested -eq 0 ]; then $(MAKE) ci-blocks; blocks=$$?; fi; \
	echo "ci: tool run on linkctl_mini ended with status $$blocks at $$(( $$(date +%s) - start )) s"; \
	wait $$faults; faulted=$$?; \
	echo "ci: planted faults ended with status $$faulted at $$(( $$(date +%s) - start )) s"; \
	[ $$tested -eq 0 ] && [ $$faulted -eq 0 ] && [ $$flow -eq 0 ] && [ $$blocks -eq 0 ]
