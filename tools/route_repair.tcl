# Repair after detailed routing

set extract [list -ext_model_file $::env(RCX_RULES)]

# Even out the routed clock trees
# The trees are balanced on estimated wires, and their spread at the slow corner grew from about
# 30 ps to 73 ps once routed and extracted.
repair_clock_tree -max_skew 40 -extract_args $extract

# Read the constraints again on extracted wires
# The port budgets count from a register at the mean clock arrival, which was picked on the
# estimated tree and lies 30 ps off the mean once routed.
extract_parasitics {*}$extract -for_timing
set ::clock_tree_built 1
read_sdc $::env(IWF_SDC)
set_propagated_clock [all_clocks]

# Repair hold, then setup, on extracted wires
repair_routed_timing -hold_margin $::env(IWF_HOLD_MARGIN) -setup_margin $::env(IWF_SETUP_MARGIN) \
  -extract_args $extract
report_worst_slack -max
report_worst_slack -min
