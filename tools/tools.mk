# Tool commands of the flow

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_CELL_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib

# Synthesis of one level: $(1) top, $(2) output folder, $(3) RTL, $(4) SDC, $(5) parameters, $(6) black boxes
define run_synthesis
	mkdir -p $(2)
	IWF_TOP='$(1)' IWF_SYNTH_DIR='$(abspath $(2))' IWF_THREADS='$(FLOW_THREADS)' \
	IWF_CELL_LIBS='$(SLOW_CELL_LIBS)' IWF_MACRO_LIBS='$(MACRO_LIBS)' \
	IWF_RTL='$(abspath $(3))' IWF_SDC='$(abspath $(4))' IWF_PARAMS='$(5)' IWF_BLACKBOXES='$(6)' \
	$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(2)/synth.log
endef

# The layout flow: OpenROAD-flow-scripts on the router, so that make reads no synthesis step
# $(1) level; the rest are make targets of the flow
# A level may name its own list of cells that repair may not use in LAYOUT_DONT_USE_<level>.
ORFS_CELL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
define run_layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	  WORK_HOME=$(abspath $(FLOW_BUILD)/$(1)) FLOW_VARIANT=base \
	  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS='$(or $(LAYOUT_DONT_USE_$(1)),$(ORFS_CELL_DONT_USE))' \
	  -o $(abspath $(FLOW_BUILD)/$(1))/results/asap7/$(1)/base/1_2_yosys.v \
	  -o $(abspath $(FLOW_BUILD)/$(1))/results/asap7/$(1)/base/1_2_yosys.sdc \
	  $(2)
endef

# The layout flow on a level kept in another work folder (an ECO's): $(1) level, $(2) work folder,
# then make targets of the flow
define run_layout_in
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	  WORK_HOME=$(abspath $(2)) FLOW_VARIANT=base \
	  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS='$(or $(LAYOUT_DONT_USE_$(1)),$(ORFS_CELL_DONT_USE))' \
	  -o $(abspath $(2))/results/asap7/$(1)/base/1_2_yosys.v \
	  -o $(abspath $(2))/results/asap7/$(1)/base/1_2_yosys.sdc \
	  $(3)
endef

# A script in the router, with the flow's platform: $(1) script, $(2) log, then variables
# A target may bound each session with ROUTER_TIME_LIMIT, in seconds.
ROUTER_TIME_LIMIT =
define run_router
	env PROJECT_DIR=$(CURDIR) $(3) $(if $(ROUTER_TIME_LIMIT),timeout $(ROUTER_TIME_LIMIT)) $(LAYPNR) -no_init -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# A script in OpenROAD itself, which can draw: $(1) script, $(2) log, then variables
define run_openroad
	env PROJECT_DIR=$(CURDIR) QT_QPA_PLATFORM=offscreen $(3) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Four-state simulation for the project's own checks
SIMULATOR_FOUR_STATE = poppy sim
SIMULATOR_UNTIMED = -nospecify

# The simulator's command line: $(1) file list, $(2) top, $(3) threads, $(4) more options
simulate = $(SIMULATOR_FOUR_STATE) -f $(1) --top $(2) --threads $(3) --build-threads $(3) $(4)

# Clock tree options of the router
# Its tree builder spends skew on setup unless a bound is given, in ps.
CTS_TREE_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40
