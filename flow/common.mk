# Settings shared by both levels

export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Libraries
# Setup is judged at the slow corner and hold at both ends, so every step loads both.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(WC_MACRO_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BC_MACRO_LIBS)

# Synthesis
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_2_yosys.v

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0
export SKIP_REPAIR_TIE_FANOUT = 0

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Repair
export HOLD_SLACK_MARGIN = 0.010
export SETUP_SLACK_MARGIN = 0.000
export TNS_END_PERCENT = 100

# Reports
export SKIP_REPORT_METRICS = 1
