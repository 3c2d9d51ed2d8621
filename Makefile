# azmidi-pdn top level

BUILD ?= build
NPROC ?= $(shell nproc)
JOBS ?= $(NPROC)

.PHONY: all engine test model ci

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

# Run what CI runs
ci: test ci-blocks
