# ECO filler cells
# Usage (inside the stock flow's make run): ECO_IN=routed.odb ECO_SDC=block.sdc ECO_OUT=folder

source [file join [file dirname [info script]] eco_session.tcl]

set out [file normalize [eco::setting OUT]]
eco::load [eco::readable IN] [eco::readable SDC]

# Fill the gaps as the stock flow does after routing
if {[env_var_exists_and_non_empty FILL_CELLS]} {
    log_cmd filler_placement $::env(FILL_CELLS)
    check_placement
}

# Add metal fill where the stock flow would
if {[env_var_equals USE_FILL 1]} {
    density_fill -rules $::env(FILL_CONFIG)
}

file mkdir $out
write_db [file join $out filled.odb]
eco::say fill "wrote filled.odb"
