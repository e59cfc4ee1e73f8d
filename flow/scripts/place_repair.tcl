# Setup repair at placement

source $::env(FLOW_DIR)/scripts/dont_use.tcl

# Time with the level's own wire estimate, which detailed placement set back to the platform's
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
}
estimate_parasitics -placement

# Repair the slow corner before the tree, then legalize what moved
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
