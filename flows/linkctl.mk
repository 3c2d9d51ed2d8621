# Link controller

AUGMENT_DIR = $(BUILD)/augment
AUGMENT_START = $(BUILD)/linkctl/results/ihp-sg13g2/linkctl/base
AUGMENT_SIGNOFF = signoff/augmented_linkctl.toml
AUGMENT_MODES = func {LINK_MODE func} test=workload loopback {LINK_MODE loopback} test=workload_loopback
AUGMENT_SDC = blocks/linkctl/flow/linkctl.sdc
AUGMENT_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
AUGMENT_DECKS = drc lvs
AUGMENT_MISSED ?= fail

# Run on 8 cores, the count that the start's kept signoff runs are keyed with
AUGMENT_CORES = 8
