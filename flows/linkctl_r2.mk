# Link controller after the second revision's netlist drop
#
# The old list is made on the frozen link controller's start with its own constraints, as the
# block owner had it before the drop. The ECO then applies the revision's patch to the bare
# block, and the plan and the judge run on the ECO's start with the revision's design and
# constraints, whose synchronizer nets are dont-touch.

include flows/linkctl.mk

AUGMENT_DIR = $(BUILD)/augment_linkctl_r2_old

# ECO after the netlist drop
ECO_DIR = $(BUILD)/eco_linkctl_r2
ECO_CONFIG = blocks/linkctl/flow/config.mk
ECO_PATCH = $(BUILD)/linkctl_r2/patch
ECO_PREREQUISITES = linkctl-r2-patch linkctl-r2-synth
ECO_AUGMENT_SIGNOFF = signoff/augmented_linkctl_r2.toml
ECO_AUGMENT_SDC = blocks/linkctl_r2/linkctl_r2.sdc
