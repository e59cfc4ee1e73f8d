# Top wire estimate

source $::env(PLATFORM_DIR)/setRC.tcl

# The top's nets run between blocks and across the SRAM groups, whose obstructions end at M4, so
# they are estimated on M4 to M7 and not on the platform's mean of all layers.
set_wire_rc -signal -layers {M4 M5 M6 M7}
