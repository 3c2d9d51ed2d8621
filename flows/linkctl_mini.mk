# Smallest link controller

AUGMENT_DIR = $(BUILD)/augment_mini
AUGMENT_START = $(BUILD)/linkctl_mini/results/ihp-sg13g2/linkctl_mini/base
AUGMENT_SIGNOFF = signoff/augmented_linkctl_mini.toml
AUGMENT_MODES = func {LINK_MODE func} test=workload loopback {LINK_MODE loopback} test=workload_loopback
AUGMENT_SDC = blocks/linkctl/flow/linkctl_mini.sdc
AUGMENT_MACROS = RM_IHPSG13_1P_256x16_c2_bm_bist
AUGMENT_DECKS = drc lvs
AUGMENT_MISSED ?= report

# ECO after a netlist drop
ECO_DIR = $(BUILD)/eco_mini
ECO_CONFIG = blocks/linkctl/flow/config_mini.mk
ECO_PATCH = tests/cases/eco/linkctl_mini.patch
