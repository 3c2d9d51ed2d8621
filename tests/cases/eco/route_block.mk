# ECO route block

export DESIGN_NAME = route_block
export PLATFORM = ihp-sg13g2
export SDC_FILE := $(dir $(lastword $(MAKEFILE_LIST)))route_block.sdc
