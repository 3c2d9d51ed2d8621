# Planted faults

FAULTS_JOBS ?= 3

.PHONY: faults

# Plant every listed fault in a copy of the project and fail unless its check catches it.
# The constraints are judged on the reduced block's placed database or netlist, so run
# linkctl-lite first.
faults:
	tclsh tests/faults/run.tcl -build $(abspath $(BUILD))/faults -block $(abspath $(BUILD))/linkctl_lite \
	  -signoff signoff/linkctl_lite.toml -jobs $(FAULTS_JOBS)
