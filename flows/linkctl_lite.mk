# Reduced link controller

AUGMENT_DIR = $(BUILD)/augment_lite
AUGMENT_START = $(BUILD)/linkctl_lite/results/ihp-sg13g2/linkctl_lite/base
AUGMENT_SIGNOFF = signoff/augmented_linkctl_lite.toml
AUGMENT_MODES = func {LINK_MODE func} test=workload loopback {LINK_MODE loopback} test=workload_loopback
AUGMENT_SDC = blocks/linkctl/flow/linkctl.sdc
AUGMENT_MACROS = RM_IHPSG13_1P_256x16_c2_bm_bist
AUGMENT_DECKS = drc lvs
AUGMENT_MISSED ?= report
