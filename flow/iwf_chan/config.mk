# Channel partition

export DESIGN_NAME = iwf_chan
export DESIGN_NICKNAME = iwf_chan
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/iwf_chan.sdc
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Outline
# 64% utilization of the partition's cells, from the measured synthesis area.
export DIE_AREA = 0 0 178.2 135.0
export CORE_AREA = 1.08 1.08 177.12 133.92
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/chan_pins.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/scripts/chan_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.72

# Scan
export SCAN_CHAINS = 24
export SCAN_PORT_FIRST = 0
