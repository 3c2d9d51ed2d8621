# AES-GCM engine, third revision

AUGMENT_DIR = $(BUILD)/augment_aead_r3
AUGMENT_START = $(BUILD)/aead_r3/results/ihp-sg13g2/aead_r3/base
AUGMENT_SIGNOFF = signoff/augmented_aead_r3.toml
AUGMENT_MODES = encrypt {} test=workload_encrypt decrypt {} test=workload_decrypt
AUGMENT_SDC = blocks/aead/flow/aead.sdc
AUGMENT_MACROS =
AUGMENT_DECKS = drc lvs
AUGMENT_MISSED ?= fail

# Run on 8 cores, the count that the start's kept signoff runs are keyed with
AUGMENT_CORES = 8
