# Final report set-up

# Give M8 and M9 their resistance
# The platform leaves both layers without one, and the drop analysis of the report then stops.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Closing ECO of the routed top, before the final database and DEF are written
source $::env(FLOW_DIR)/scripts/top_eco.tcl
