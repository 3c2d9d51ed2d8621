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

# Run what CI runs
ci: manifest test ci-blocks
	$(MAKE) faults
