# Link controller after the third revision's netlist drop
#
# The old list is made on the frozen link controller's start with its own constraints, as the
# block owner had it before the drop. The ECO then applies the revision's patch to the bare
# block, and the plan and the judge run on the ECO's start with the revision's design and
# constraints, whose synchronizer nets are dont-touch.

include flows/linkctl.mk

AUGMENT_DIR = $(BUILD)/augment_linkctl_r3_old

# ECO after the netlist drop
ECO_DIR = $(BUILD)/eco_linkctl_r3
ECO_CONFIG = blocks/linkctl/flow/config.mk
ECO_PATCH = $(BUILD)/linkctl_r3/patch
ECO_PREREQUISITES = linkctl-r3-patch linkctl-r3-synth
ECO_AUGMENT_SIGNOFF = signoff/augmented_linkctl_r3.toml
ECO_AUGMENT_SDC = blocks/linkctl_r3/linkctl_r3.sdc
