# FIR filter bank

AUGMENT_DIR = $(BUILD)/augment_firbank
AUGMENT_START = $(BUILD)/firbank/results/ihp-sg13g2/firbank/base
AUGMENT_SIGNOFF = signoff/augmented_firbank.toml
AUGMENT_MODES = filter {FIRBANK_MODE filter} test=workload_filter,seed=1 test {FIRBANK_MODE test} test=workload_test
AUGMENT_SDC = blocks/firbank/flow/firbank.sdc
AUGMENT_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist
AUGMENT_DECKS = drc lvs
AUGMENT_MISSED ?= report
