# FIR filter bank, second revision

AUGMENT_DIR = $(BUILD)/augment_firbank_r2
AUGMENT_START = $(BUILD)/firbank_r2/results/ihp-sg13g2/firbank_r2/base
AUGMENT_SIGNOFF = signoff/augmented_firbank_r2.toml
AUGMENT_MODES = filter {FIRBANK_MODE filter} test=workload_filter,seed=1 test {FIRBANK_MODE test} test=workload_test
AUGMENT_SDC = blocks/firbank_r2/flow/firbank_r2.sdc
AUGMENT_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist
AUGMENT_DECKS = drc lvs
AUGMENT_MISSED ?= report
