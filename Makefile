# azmidi-pdn top level

BUILD ?= build
NPROC ?= $(shell nproc)

.PHONY: all engine test model ci

all: engine

-include blocks/linkctl/linkctl.mk
