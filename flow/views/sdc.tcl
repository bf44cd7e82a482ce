source flow/views/corner.tcl

# The mode constraints place their port budgets at the measured clock
# arrival with procedures from the signoff installation, which integration
# does not have, so they are read on the routed block and written back as
# plain SDC.
set mode $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
write_sdc -no_timestamp $::env(VIEWS_DIR)/taberg_ce_$mode.sdc
