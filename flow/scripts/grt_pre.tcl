# Global route set-up

source $::env(FLOW_DIR)/scripts/dont_use.tcl
