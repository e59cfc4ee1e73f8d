# Timing repair after the clock tree

source $::env(FLOW_DIR)/scripts/dont_use.tcl

# Build the SRAM branches and the partition clock buffers at the top
set top_level [expr {[info exists ::sram_clock_pins] && [llength $::sram_clock_pins]}]
if {$top_level} {
  build_sram_branches
  buffer_partition_clocks
}

# Read the constraints again with the tree built
# The port budgets then count from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(IWF_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
if {$top_level} {
  delay_crossing_clocks
}

# Report the tree before repair
if {$top_level} {
  report_top_clocks
}
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both loaded corners, and legalize
# The database between the two repairs is kept for the hold-buffer record, which asks it how
# much each corner alone would need.
repair_timing_helper -setup
write_db $::env(RESULTS_DIR)/4_cts_before_hold.odb
repair_timing_helper -hold
detailed_placement
check_placement
estimate_parasitics -placement

# Report the repaired tree
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
