# Packet switch, full size
AUGMENT_DIR = $(BUILD)/augment_pswitch
AUGMENT_START = $(BUILD)/pswitch/results/ihp-sg13g2/pswitch/base
AUGMENT_SIGNOFF = signoff/augmented_pswitch.toml
AUGMENT_MODES = switch {PSWITCH_MODE switch PSWITCH_PERIOD 14.0} test=workload_switch,seed=1 \
  loopback {PSWITCH_MODE loopback PSWITCH_PERIOD 14.0} test=workload_loopback,seed=2
AUGMENT_SDC = blocks/pswitch/flow/pswitch.sdc
AUGMENT_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist
AUGMENT_DECKS = drc lvs
AUGMENT_MISSED ?= report

# Four signoff runs side by side take twice these cores
AUGMENT_CORES = 7
