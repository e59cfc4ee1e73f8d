# Top

export DESIGN_NAME = iwf
export DESIGN_NICKNAME = iwf
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/iwf.sdc
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Partition views and SRAMs
CHAN_VIEWS = $(PROJECT_DIR)/build/flow/iwf_chan/views
ASAP7_MACRO_DIR = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(ASAP7_MACRO_DIR)/lef/fakeram_256x128.lef \
  $(ASAP7_MACRO_DIR)/lef/fakeregfile_64x64.lef \
  $(CHAN_VIEWS)/iwf_chan.lef
SRAM_LIBS = $(ASAP7_MACRO_DIR)/lib/NLDM/fakeram_256x128.lib $(ASAP7_MACRO_DIR)/lib/NLDM/fakeregfile_64x64.lib
export WC_MACRO_LIBS = $(SRAM_LIBS) $(CHAN_VIEWS)/iwf_chan_SS.lib
export BC_MACRO_LIBS = $(SRAM_LIBS) $(CHAN_VIEWS)/iwf_chan_FF.lib
export GDS_ALLOW_EMPTY = fake.*

# Outline
export DIE_AREA = 0 0 752.814 247.86
export CORE_AREA = 1.08 1.08 751.734 246.78
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Scan swap and the partitions' reset branches after the floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/top_resets.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/scripts/top_pdn.tcl

# Routing layers and the wire estimate
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/top_rc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60

# Scan
export SCAN_CHAINS = 12
export SCAN_PORT_FIRST = 96
