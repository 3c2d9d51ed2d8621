# azmidi-pdn top level

BUILD ?= build
NPROC ?= $(shell nproc)
JOBS ?= $(NPROC)

.PHONY: all engine test model manifest ci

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
-include flows/augment.mk
-include tests/faults/faults.mk

# Check the frozen test blocks
manifest:
	scripts/manifest.sh check linkctl

# Run what CI runs. The unit tests run beside the reduced block's stock flow,
# and the planted faults beside the tool's run, since neither pair shares a
# file and the flows leave cores idle in synthesis, placement and planning.
# The tool's run waits for the tests, which build the same engine folder.
ci: manifest
	@$(MAKE) test & tests=$$!; \
	$(MAKE) linkctl-lite LINKCTL_CORES=$(NPROC); flow=$$?; \
	wait $$tests && [ $$flow -eq 0 ]
	@$(MAKE) faults & faults=$$!; \
	$(MAKE) ci-blocks; blocks=$$?; \
	wait $$faults && [ $$blocks -eq 0 ]
