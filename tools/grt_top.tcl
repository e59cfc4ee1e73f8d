# Global route set-up of the top

source $::env(FLOW_DIR)/scripts/grt_pre.tcl

# Give long late nets wider wires
# The reset branch into the far partition crosses about 470 um of the die in nine repeaters and
# missed its bound by 14.6 ps at SS (top-25). The setup repair on the global routes may then give
# such a net up to twice the least width from M4 up, with the next tracks kept free.
set_opt_config -wide_late_nets 2
