# Clock tree set-up

source $::env(FLOW_DIR)/scripts/dont_use.tcl

# Estimate clock wires on M5
# The platform's clock estimate assumes 51 ohm/um, while the tree is routed on M4 to M6 at about
# 19 ohm/um. With the platform's value the tree is built for wires that are too slow.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree at the top
source $::env(FLOW_DIR)/scripts/top_clocks.tcl
detach_sram_clocks
