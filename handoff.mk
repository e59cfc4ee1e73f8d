# Hand-off views of both routed levels

.PHONY: handoff check-handoff check-handoff-bad

HANDOFF_DIR = build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_STAMPS = $(HANDOFF_WORK)/stamps
HANDOFF_THREADS = 4
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Routed runs that the views are taken from, as the manifest names them
HANDOFF_CHAN_RUN ?= route-14
HANDOFF_TOP_RUN ?= top-26

# Corner of the delivered constraints
# Setup is signed off at the slow corner, so the port budgets take their reference registers there.
HANDOFF_SDC_CORNER = SS

HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git --no-optional-locks status --porcelain),+changes)

# The static timer alone, for the models: $(1) script, $(2) log, then variables
STA ?= sta
define run_timer
	env PROJECT_DIR=$(CURDIR) $(3) $(STA) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1
endef

# Views of each level
HANDOFF_CHAN = $(HANDOFF_DIR)/iwf_chan
HANDOFF_TOP = $(HANDOFF_DIR)/iwf
HANDOFF_CHAN_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_CHAN)/iwf_chan_$(mode)_$(corner).lib))
HANDOFF_TOP_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_TOP)/iwf_$(mode)_$(corner).lib))
HANDOFF_CHAN_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHAN)/iwf_chan.$(mode).sdc)
HANDOFF_TOP_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/iwf.$(mode).sdc)
HANDOFF_CHAN_LAYOUT = $(foreach suffix,gds lef v pg.v spef,$(HANDOFF_CHAN)/iwf_chan.$(suffix))
HANDOFF_TOP_LAYOUT = $(foreach suffix,gds lef v pg.v spef,$(HANDOFF_TOP)/iwf.$(suffix))
HANDOFF_CHAN_FILES = $(HANDOFF_CHAN_LAYOUT) $(HANDOFF_CHAN_LIBS) $(HANDOFF_CHAN_SDCS)
HANDOFF_TOP_FILES = $(HANDOFF_TOP_LAYOUT) $(HANDOFF_TOP_LIBS) $(HANDOFF_TOP_SDCS)

# The top is timed with the partition's model of the same mode and corner and the SRAMs
# The flow's views of the partition leave scan_en free and hold scan_mode at 0, which is
# neither mode.
HANDOFF_TOP_EXTRA_LIBS = $(MACRO_LIBS) $(HANDOFF_CHAN)/iwf_chan_@MODE@_@CORNER@.lib
HANDOFF_CHAN_VARS = IWF_LEVEL=iwf_chan IWF_ODB=$(CHAN_RESULTS)/6_final.odb IWF_SPEF=$(HANDOFF_CHAN)/iwf_chan.spef \
  IWF_EXTRA_LIBS= IWF_WORK=$(HANDOFF_WORK)
HANDOFF_TOP_VARS = IWF_LEVEL=iwf IWF_ODB=$(TOP_RESULTS)/6_final.odb IWF_SPEF=$(HANDOFF_TOP)/iwf.spef \
  'IWF_EXTRA_LIBS=$(HANDOFF_TOP_EXTRA_LIBS)' IWF_WORK=$(HANDOFF_WORK)

# Routed outputs of each level
HANDOFF_CHAN_ROUTED = $(CHAN)/iwf_chan.final.def $(CHAN)/iwf_chan.final.gds $(CHAN_RESULTS)/6_final.odb
HANDOFF_TOP_ROUTED = $(TOP)/iwf.final.def $(TOP)/iwf.final.gds $(TOP_RESULTS)/6_final.odb

# Sign the routed outputs by content
# The views are made from the routed outputs as they stand, which make route builds. They
# depend on the outputs' content and not on the flow's rules, so that no hand-off reruns a stage.
$(eval $(call signature,$(HANDOFF_STAMPS)/iwf_chan.layout,$(HANDOFF_CHAN_ROUTED) scripts/handoff/layout_views.tcl,))
$(eval $(call signature,$(HANDOFF_STAMPS)/iwf_chan.timing,$(CHAN_RESULTS)/6_final.odb scripts/handoff/timing_views.tcl \
  constraints/iwf_chan.sdc,sdc=$(HANDOFF_SDC_CORNER) modes=$(HANDOFF_MODES) corners=$(HANDOFF_CORNERS)))
$(eval $(call signature,$(HANDOFF_STAMPS)/iwf.layout,$(HANDOFF_TOP_ROUTED) scripts/handoff/layout_views.tcl,))
$(eval $(call signature,$(HANDOFF_STAMPS)/iwf.timing,$(TOP_RESULTS)/6_final.odb scripts/handoff/timing_views.tcl \
  constraints/iwf.sdc $(MACRO_LIBS),sdc=$(HANDOFF_SDC_CORNER) modes=$(HANDOFF_MODES) corners=$(HANDOFF_CORNERS)))

# Stop where a routed output is missing
# A signature passes over a missing file, and a level that make route is rebuilding has none.
handoff_present = for file in $(1); do [ -f $$file ] || { echo "handoff: $$file is missing"; exit 1; }; done

.PHONY: handoff-chan-routed handoff-top-routed
handoff-chan-routed:
	@$(call handoff_present,$(HANDOFF_CHAN_ROUTED))
handoff-top-routed:
	@$(call handoff_present,$(HANDOFF_TOP_ROUTED))
$(HANDOFF_STAMPS)/iwf_chan.layout $(HANDOFF_STAMPS)/iwf_chan.timing: handoff-chan-routed
$(HANDOFF_STAMPS)/iwf.layout $(HANDOFF_STAMPS)/iwf.timing: handoff-top-routed

handoff check-handoff check-handoff-bad $(HANDOFF_CHAN_FILES) $(HANDOFF_TOP_FILES): FLOW_THREADS = $(HANDOFF_THREADS)

# GDS, abstract, netlists and wires of a level: $(1) level, $(2) routed database, $(3) routed GDS
define handoff_layout
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)
	cp $(3) $(HANDOFF_DIR)/$(1)/$(1).gds
	$(call run_router,scripts/handoff/layout_views.tcl,$(HANDOFF_WORK)/$(1).layout.log,IWF_LEVEL=$(1) IWF_ODB=$(2) IWF_OUT=$(HANDOFF_DIR)/$(1))
	grep '^layout_views' $(HANDOFF_WORK)/$(1).layout.log
endef

$(HANDOFF_CHAN_LAYOUT) &: $(HANDOFF_STAMPS)/iwf_chan.layout
	$(call handoff_layout,iwf_chan,$(CHAN_RESULTS)/6_final.odb,$(CHAN)/iwf_chan.final.gds)

$(HANDOFF_TOP_LAYOUT) &: $(HANDOFF_STAMPS)/iwf.layout
	$(call handoff_layout,iwf,$(TOP_RESULTS)/6_final.odb,$(TOP)/iwf.final.gds)

# Delivered constraints of one mode: $(1) level, $(2) mode, $(3) variables of the level
define handoff_sdc
	$(call run_router,scripts/handoff/timing_views.tcl,$(HANDOFF_WORK)/$(1).$(2).sdc.log,$(3) \
	  IWF_VIEW=sdc IWF_MODE=$(2) IWF_CORNER=$(HANDOFF_SDC_CORNER) IWF_OUT=$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc)
endef

# A model of one level in one mode at one corner, in a session of its own: $(1) level, $(2) mode,
# $(3) corner, $(4) variables of the level
# A session that loads several corners takes the slow delays into the fast model.
define handoff_lib
	$(call run_router,scripts/handoff/timing_views.tcl,$(HANDOFF_WORK)/$(1).$(2).$(3).lib.log,$(4) \
	  IWF_VIEW=lib IWF_MODE=$(2) IWF_CORNER=$(3) IWF_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).lib)
endef

$(HANDOFF_CHAN_LIBS) $(HANDOFF_CHAN_SDCS) &: $(HANDOFF_CHAN)/iwf_chan.spef $(HANDOFF_STAMPS)/iwf_chan.timing
	$(call handoff_lib,iwf_chan,func,SS,$(HANDOFF_CHAN_VARS))
	$(call handoff_lib,iwf_chan,func,TT,$(HANDOFF_CHAN_VARS))
	$(call handoff_lib,iwf_chan,func,FF,$(HANDOFF_CHAN_VARS))
	$(call handoff_lib,iwf_chan,shift,SS,$(HANDOFF_CHAN_VARS))
	$(call handoff_lib,iwf_chan,shift,TT,$(HANDOFF_CHAN_VARS))
	$(call handoff_lib,iwf_chan,shift,FF,$(HANDOFF_CHAN_VARS))
	$(call handoff_sdc,iwf_chan,func,$(HANDOFF_CHAN_VARS))
	$(call handoff_sdc,iwf_chan,shift,$(HANDOFF_CHAN_VARS))

$(HANDOFF_TOP_LIBS) $(HANDOFF_TOP_SDCS) &: $(HANDOFF_TOP)/iwf.spef $(HANDOFF_CHAN_LIBS) $(HANDOFF_STAMPS)/iwf.timing
	$(call handoff_lib,iwf,func,SS,$(HANDOFF_TOP_VARS))
	$(call handoff_lib,iwf,func,TT,$(HANDOFF_TOP_VARS))
	$(call handoff_lib,iwf,func,FF,$(HANDOFF_TOP_VARS))
	$(call handoff_lib,iwf,shift,SS,$(HANDOFF_TOP_VARS))
	$(call handoff_lib,iwf,shift,TT,$(HANDOFF_TOP_VARS))
	$(call handoff_lib,iwf,shift,FF,$(HANDOFF_TOP_VARS))
	$(call handoff_sdc,iwf,func,$(HANDOFF_TOP_VARS))
	$(call handoff_sdc,iwf,shift,$(HANDOFF_TOP_VARS))

# Manifest, written again only where a line has changed
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_CHAN_FILES) $(HANDOFF_TOP_FILES) FORCE
	python3 scripts/handoff/manifest.py --out $@ --commit '$(HANDOFF_COMMIT)' --sdc-corner $(HANDOFF_SDC_CORNER) \
	  --level $(HANDOFF_CHAN_RUN) $(HANDOFF_CHAN_FILES) --level $(HANDOFF_TOP_RUN) $(HANDOFF_TOP_FILES)

handoff: $(HANDOFF_DIR)/MANIFEST.txt

# Read-back of the views as an integrator takes them
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks

# Port groups of each level, as name:direction:ports
HANDOFF_CHAN_GROUPS = osu:out:osu_* merge_in:in:osu_ready,ref_time* \
  macro_out:out:es_ce*,es_we*,es_addr*,es_wdata*,es_rsel*,ps_ren,ps_raddr*,ps_wen,ps_waddr*,ps_wdata* \
  macro_in:in:es_rdata*,ps_rdata* ring_in:in:node_in_* ring_out:out:node_out_* line_data:in:line_data* \
  scan_in:in:scan_in*,scan_en scan_out:out:scan_out* resets:in:*_rst_n
HANDOFF_TOP_GROUPS = osu:out:osu_* xc_in:in:xc_in_* xc_out:out:xc_out_* ring_in:in:ring_in_* ring_out:out:ring_out_* \
  line0_data:in:line0_data* line1_data:in:line1_data* line2_data:in:line2_data* line3_data:in:line3_data* \
  scan_in:in:scan_in*,scan_en scan_out:out:scan_out* resets:in:*_rst_n

# Largest difference between a model and its routed level, in ps
# 5 ps is half the hold margin of 10 ps that the routed repair keeps, so a check through a model
# stays on the safe side of that margin.
# The credit for the clock path that launch and capture share is left out of the comparison,
# because a model folds the tree into its arcs and cannot give it. It makes the models
# pessimistic at outputs whose budgets count from a register.
HANDOFF_TOLERANCE = 5

# The resets are bounded from the pin with the clock latency ignored, and so are the scan pins in
# the functional mode. A model, whose checks hold the tree's insertion delay, cannot honour such a
# bound, so their figures are shown and not judged (MODE:GROUP names a group of one mode).
HANDOFF_UNJUDGED = resets func:scan_in func:scan_out

# A model read back with the constraints of one mode: $(1) level, $(2) corner, $(3) mode, $(4) Liberty,
# $(5) constraints, $(6) SRAM views, $(7) log
define handoff_lib_check
	@$(call run_timer,scripts/handoff/check_lib.tcl,$(7),IWF_LEVEL=$(1) IWF_CORNER=$(2) IWF_MODE=$(3) \
	  IWF_WORK=$(dir $(7)) IWF_LIB=$(4) IWF_SDC=$(5) IWF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v 'IWF_EXTRA_LIBS=$(6)') || true
endef

# Port timing of one level in one mode at one corner, routed and through the model of that mode:
# $(1) level, $(2) mode, $(3) corner, $(4) SRAM views, $(5) groups, $(6) variables of the level, $(7) folder
define handoff_port_timing
	@rm -f $(7)/$(1).$(2).$(3).routed.txt $(7)/$(1).$(2).$(3).model.txt
	@( $(call run_router,scripts/handoff/timing_views.tcl,$(7)/$(1).$(2).$(3).routed.log,$(6) IWF_VIEW=ports \
	  IWF_MODE=$(2) IWF_CORNER=$(3) IWF_WORK=$(7) IWF_OUT=$(7)/$(1).$(2).$(3).model.sdc \
	  IWF_REPORT=$(7)/$(1).$(2).$(3).routed.txt 'IWF_GROUPS=$(5)') ) > /dev/null || \
	  echo "check-handoff: routed $(1) $(2) at $(3) did not finish"
	@$(call run_timer,scripts/handoff/model_ports.tcl,$(7)/$(1).$(2).$(3).model.log,IWF_LEVEL=$(1) IWF_CORNER=$(3) \
	  IWF_WORK=$(7) IWF_LIB=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).lib IWF_SDC=$(7)/$(1).$(2).$(3).model.sdc \
	  IWF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v IWF_REPORT=$(7)/$(1).$(2).$(3).model.txt 'IWF_EXTRA_LIBS=$(4)' 'IWF_GROUPS=$(5)') || true
endef

# One level in one mode at one corner: the model read back with the delivered constraints of its
# mode, then its port timing: $(1) level, $(2) mode, $(3) corner, $(4) SRAM views, $(5) groups,
# $(6) variables of the level
define handoff_mode_checks
	@echo "check-handoff: $(1) $(2) at $(3)"
	$(call handoff_lib_check,$(1),$(3),$(2),$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).lib,$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc,$(4),$(HANDOFF_CHECKS)/$(1).$(2).$(3).log)
	$(call handoff_port_timing,$(1),$(2),$(3),$(4),$(5),$(6),$(HANDOFF_CHECKS))
endef

# GDS of one level: $(1) level, $(2) GDS, $(3) routed DEF, $(4) log, $(5) blocks and their counts
define handoff_gds_check
	@echo "check-handoff: GDS of $(1)"
	@python3 scripts/handoff/check_gds.py --level $(1) --gds $(2) --def $(3) $(5) > $(4) 2>&1 || true
endef

# Abstract of one level with the kit's technology: $(1) level, $(2) LEF, $(3) routed DEF, $(4) log
define handoff_lef_check
	@echo "check-handoff: LEF of $(1)"
	@( $(call run_openroad,scripts/handoff/check_lef.tcl,$(4),IWF_LEVEL=$(1) IWF_LEF=$(2) IWF_DEF=$(3) \
	  IWF_TECH_LEF=$(HANDOFF_TECH_LEF) IWF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).pg.v) ) > /dev/null || true
endef

HANDOFF_PORT_FILES = $(foreach level,iwf_chan iwf,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  --ports $(level) $(mode) $(corner) $(HANDOFF_CHECKS)/$(level).$(mode).$(corner).routed.txt \
  $(HANDOFF_CHECKS)/$(level).$(mode).$(corner).model.txt)))
HANDOFF_CHECK_LOGS = $(HANDOFF_CHECKS)/iwf_chan.gds.log $(HANDOFF_CHECKS)/iwf.gds.log \
  $(HANDOFF_CHECKS)/iwf_chan.lef.log $(HANDOFF_CHECKS)/iwf.lef.log \
  $(foreach level,iwf_chan iwf,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_CHECKS)/$(level).$(mode).$(corner).log)))

check-handoff: $(HANDOFF_DIR)/MANIFEST.txt
	@rm -rf $(HANDOFF_CHECKS)
	@mkdir -p $(HANDOFF_CHECKS)
	$(call handoff_gds_check,iwf_chan,$(HANDOFF_CHAN)/iwf_chan.gds,$(CHAN)/iwf_chan.final.def,$(HANDOFF_CHECKS)/iwf_chan.gds.log,)
	$(call handoff_gds_check,iwf,$(HANDOFF_TOP)/iwf.gds,$(TOP)/iwf.final.def,$(HANDOFF_CHECKS)/iwf.gds.log,--block iwf_chan 4)
	$(call handoff_lef_check,iwf_chan,$(HANDOFF_CHAN)/iwf_chan.lef,$(CHAN)/iwf_chan.final.def,$(HANDOFF_CHECKS)/iwf_chan.lef.log)
	$(call handoff_lef_check,iwf,$(HANDOFF_TOP)/iwf.lef,$(TOP)/iwf.final.def,$(HANDOFF_CHECKS)/iwf.lef.log)
	$(call handoff_mode_checks,iwf_chan,func,SS,,$(HANDOFF_CHAN_GROUPS),$(HANDOFF_CHAN_VARS))
	$(call handoff_mode_checks,iwf_chan,func,TT,,$(HANDOFF_CHAN_GROUPS),$(HANDOFF_CHAN_VARS))
	$(call handoff_mode_checks,iwf_chan,func,FF,,$(HANDOFF_CHAN_GROUPS),$(HANDOFF_CHAN_VARS))
	$(call handoff_mode_checks,iwf_chan,shift,SS,,$(HANDOFF_CHAN_GROUPS),$(HANDOFF_CHAN_VARS))
	$(call handoff_mode_checks,iwf_chan,shift,TT,,$(HANDOFF_CHAN_GROUPS),$(HANDOFF_CHAN_VARS))
	$(call handoff_mode_checks,iwf_chan,shift,FF,,$(HANDOFF_CHAN_GROUPS),$(HANDOFF_CHAN_VARS))
	$(call handoff_mode_checks,iwf,func,SS,$(MACRO_LIBS),$(HANDOFF_TOP_GROUPS),$(HANDOFF_TOP_VARS))
	$(call handoff_mode_checks,iwf,func,TT,$(MACRO_LIBS),$(HANDOFF_TOP_GROUPS),$(HANDOFF_TOP_VARS))
	$(call handoff_mode_checks,iwf,func,FF,$(MACRO_LIBS),$(HANDOFF_TOP_GROUPS),$(HANDOFF_TOP_VARS))
	$(call handoff_mode_checks,iwf,shift,SS,$(MACRO_LIBS),$(HANDOFF_TOP_GROUPS),$(HANDOFF_TOP_VARS))
	$(call handoff_mode_checks,iwf,shift,TT,$(MACRO_LIBS),$(HANDOFF_TOP_GROUPS),$(HANDOFF_TOP_VARS))
	$(call handoff_mode_checks,iwf,shift,FF,$(MACRO_LIBS),$(HANDOFF_TOP_GROUPS),$(HANDOFF_TOP_VARS))
	python3 scripts/handoff/judge_views.py --manifest $(HANDOFF_DIR)/MANIFEST.txt --logs $(HANDOFF_CHECK_LOGS) $(HANDOFF_PORT_FILES) \
	  --tolerance $(HANDOFF_TOLERANCE) --unjudged $(HANDOFF_UNJUDGED) --table $(HANDOFF_DIR)/compare.txt
	@cat $(HANDOFF_DIR)/compare.txt

# The same checks on bad inputs: each must fail, and for the reason that its input was spoiled
HANDOFF_BAD_VIEWS = $(HANDOFF_DIR)/bad
HANDOFF_BAD_PIN_LINE = ^FAIL lef_pins iwf_chan: 932 of 933 netlist ports have a pin: osu_valid$$
HANDOFF_BAD_LEF_LINE = ^FAIL lef_read iwf_chan: cannot run: cannot read .*missing.lef$$
HANDOFF_BAD_LOG_LINE = ^FAIL .*missing.log: cannot run: cannot read
HANDOFF_BAD_SHIFT_LINE = ^FAIL compare iwf_chan func SS: beyond 5.0 ps: osu setup \+1[0-9]\.[0-9] ps, osu hold \+1[0-9]\.[0-9] ps(; short through the model: .*)?$$
HANDOFF_BAD_SCAN_LINE = ^FAIL compare iwf_chan shift SS: beyond 5.0 ps: scan_out setup \+1[0-9]\.[0-9] ps, scan_out hold \+1[0-9]\.[0-9] ps(; short through the model: .*)?$$
HANDOFF_BAD_ARC_LINES = ^FAIL (lib_arcs iwf_chan SS func: 1 used ports without an arc|sdc_ports iwf_chan SS func: 1 unconstrained ports, .*): osu_valid$$
HANDOFF_BAD_MODE_LINE = ^FAIL lib_mode iwf_chan SS func: 1 of 2 ports held constant by the mode carry arcs: scan_en$$
HANDOFF_BAD_LIBRARY_LINE = ^FAIL lib_read iwf_chan SS shift: cannot run: no cell iwf_chan in library iwf_chan_shift_SS$$
HANDOFF_BAD_BUDGET_LINES = ^FAIL (sdc_ports iwf_chan SS func: 1 unconstrained ports, .*: osu_ready|sdc_read iwf_chan SS func: 1 errors or warnings)$$
HANDOFF_BAD_GDS_LINE = ^FAIL gds_blocks iwf: iwf_chan placed 4 times of 4, with shapes on 0 layers$$
HANDOFF_BAD_MANIFEST_LINE = ^FAIL manifest: 25 of 26 files match their size and sha256: .*iwf_chan.lef changed$$

# Run the judge where it must fail, on the expected lines alone: $(1) name, $(2) its arguments,
# $(3) pattern of the expected lines, $(4) their count
define handoff_bad_case
	@python3 scripts/handoff/judge_views.py $(2) > $(HANDOFF_BAD_VIEWS)/$(1).judge.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(HANDOFF_BAD_VIEWS)/$(1).judge.log; \
	if [ $$status -eq 0 ]; then echo "check-handoff-bad: $(1) passed on a bad input"; exit 1; fi; \
	if [ "$$(grep -cE '$(3)' $(HANDOFF_BAD_VIEWS)/$(1).judge.log)" != $(4) ] || \
	  grep '^FAIL' $(HANDOFF_BAD_VIEWS)/$(1).judge.log | grep -qvE '$(3)'; then \
	  echo "check-handoff-bad: $(1) failed for another reason than '$(3)'"; exit 1; fi
endef

check-handoff-bad: $(HANDOFF_DIR)/MANIFEST.txt
	@rm -rf $(HANDOFF_BAD_VIEWS)
	@mkdir -p $(HANDOFF_BAD_VIEWS)

	@echo "check-handoff-bad: a routed output that is missing"
	@( $(call handoff_present,$(CHAN)/iwf_chan.final.def $(HANDOFF_BAD_VIEWS)/6_final.odb) ) > $(HANDOFF_BAD_VIEWS)/missing_output.log 2>&1; \
	status=$$?; cat $(HANDOFF_BAD_VIEWS)/missing_output.log; \
	if [ $$status -eq 0 ]; then echo "check-handoff-bad: missing_output passed on a bad input"; exit 1; fi; \
	grep -qx 'handoff: $(HANDOFF_BAD_VIEWS)/6_final.odb is missing' $(HANDOFF_BAD_VIEWS)/missing_output.log || \
	  { echo "check-handoff-bad: missing_output failed for another reason"; exit 1; }

	@echo "check-handoff-bad: partition LEF without the pin osu_valid"
	python3 tests/cases/lef_missing_pin.py $(HANDOFF_CHAN)/iwf_chan.lef $(HANDOFF_BAD_VIEWS)/iwf_chan.lef osu_valid
	$(call handoff_lef_check,iwf_chan,$(HANDOFF_BAD_VIEWS)/iwf_chan.lef,$(CHAN)/iwf_chan.final.def,$(HANDOFF_BAD_VIEWS)/missing_pin.log)
	$(call handoff_bad_case,missing_pin,--logs $(HANDOFF_BAD_VIEWS)/missing_pin.log,$(HANDOFF_BAD_PIN_LINE),1)

	@echo "check-handoff-bad: a LEF that is missing"
	$(call handoff_lef_check,iwf_chan,$(HANDOFF_BAD_VIEWS)/missing.lef,$(CHAN)/iwf_chan.final.def,$(HANDOFF_BAD_VIEWS)/missing_lef.log)
	$(call handoff_bad_case,missing_lef,--logs $(HANDOFF_BAD_VIEWS)/missing_lef.log,$(HANDOFF_BAD_LEF_LINE),1)

	@echo "check-handoff-bad: a session that left no log"
	$(call handoff_bad_case,missing_log,--logs $(HANDOFF_BAD_VIEWS)/missing.log,$(HANDOFF_BAD_LOG_LINE),1)

	@echo "check-handoff-bad: top GDS with the partition's layout left out"
	python3 tests/cases/gds_empty_block.py $(HANDOFF_TOP)/iwf.gds $(HANDOFF_BAD_VIEWS)/iwf.gds iwf_chan
	$(call handoff_gds_check,iwf,$(HANDOFF_BAD_VIEWS)/iwf.gds,$(TOP)/iwf.final.def,$(HANDOFF_BAD_VIEWS)/empty_block.log,--block iwf_chan 4)
	rm -f $(HANDOFF_BAD_VIEWS)/iwf.gds
	$(call handoff_bad_case,empty_block,--logs $(HANDOFF_BAD_VIEWS)/empty_block.log,$(HANDOFF_BAD_GDS_LINE),1)

	@echo "check-handoff-bad: partition model without the arcs of osu_valid"
	python3 tests/cases/lib_without_arcs.py $(HANDOFF_CHAN)/iwf_chan_func_SS.lib $(HANDOFF_BAD_VIEWS)/iwf_chan_func_SS.lib osu_valid
	$(call handoff_lib_check,iwf_chan,SS,func,$(HANDOFF_BAD_VIEWS)/iwf_chan_func_SS.lib,$(HANDOFF_CHAN)/iwf_chan.func.sdc,,$(HANDOFF_BAD_VIEWS)/no_arcs.log)
	$(call handoff_bad_case,no_arcs,--logs $(HANDOFF_BAD_VIEWS)/no_arcs.log,$(HANDOFF_BAD_ARC_LINES),2)

	@echo "check-handoff-bad: partition model written in the flow's mode, with scan_en free, as the func model"
	python3 tests/cases/lib_renamed.py $(CHAN_ROUTED_VIEWS)/iwf_chan_SS.lib $(HANDOFF_BAD_VIEWS)/iwf_chan_flow_SS.lib iwf_chan_func_SS
	$(call handoff_lib_check,iwf_chan,SS,func,$(HANDOFF_BAD_VIEWS)/iwf_chan_flow_SS.lib,$(HANDOFF_CHAN)/iwf_chan.func.sdc,,$(HANDOFF_BAD_VIEWS)/flow_model.log)
	$(call handoff_bad_case,flow_model,--logs $(HANDOFF_BAD_VIEWS)/flow_model.log,$(HANDOFF_BAD_MODE_LINE),1)

	@echo "check-handoff-bad: partition func model read as the shift model"
	$(call handoff_lib_check,iwf_chan,SS,shift,$(HANDOFF_CHAN)/iwf_chan_func_SS.lib,$(HANDOFF_CHAN)/iwf_chan.shift.sdc,,$(HANDOFF_BAD_VIEWS)/other_mode.log)
	$(call handoff_bad_case,other_mode,--logs $(HANDOFF_BAD_VIEWS)/other_mode.log,$(HANDOFF_BAD_LIBRARY_LINE),1)

	@echo "check-handoff-bad: partition constraints without the budgets of osu_ready, with a stray clock"
	python3 tests/cases/sdc_without_port.py $(HANDOFF_CHAN)/iwf_chan.func.sdc $(HANDOFF_BAD_VIEWS)/iwf_chan.func.sdc osu_ready
	$(call handoff_lib_check,iwf_chan,SS,func,$(HANDOFF_CHAN)/iwf_chan_func_SS.lib,$(HANDOFF_BAD_VIEWS)/iwf_chan.func.sdc,,$(HANDOFF_BAD_VIEWS)/no_budget.log)
	$(call handoff_bad_case,no_budget,--logs $(HANDOFF_BAD_VIEWS)/no_budget.log,$(HANDOFF_BAD_BUDGET_LINES),2)

	@echo "check-handoff-bad: manifest with the digest of the partition LEF changed"
	python3 tests/cases/manifest_altered.py $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_BAD_VIEWS)/MANIFEST.txt iwf_chan/iwf_chan.lef
	$(call handoff_bad_case,manifest,--manifest $(HANDOFF_BAD_VIEWS)/MANIFEST.txt,$(HANDOFF_BAD_MANIFEST_LINE),1)

	@echo "check-handoff-bad: partition func model 12 ps too fast at the OSU outputs"
	$(call handoff_port_timing,iwf_chan,func,SS,,$(HANDOFF_CHAN_GROUPS),$(HANDOFF_CHAN_VARS),$(HANDOFF_BAD_VIEWS))
	python3 tests/cases/port_slacks_shifted.py $(HANDOFF_BAD_VIEWS)/iwf_chan.func.SS.model.txt $(HANDOFF_BAD_VIEWS)/shifted.model.txt osu 12
	$(call handoff_bad_case,shifted,--ports iwf_chan func SS $(HANDOFF_BAD_VIEWS)/iwf_chan.func.SS.routed.txt $(HANDOFF_BAD_VIEWS)/shifted.model.txt \
	  --tolerance $(HANDOFF_TOLERANCE) --unjudged $(HANDOFF_UNJUDGED) --table $(HANDOFF_BAD_VIEWS)/compare.txt,$(HANDOFF_BAD_SHIFT_LINE),1)

	@echo "check-handoff-bad: partition shift model 12 ps too fast at the scan outputs"
	$(call handoff_port_timing,iwf_chan,shift,SS,,$(HANDOFF_CHAN_GROUPS),$(HANDOFF_CHAN_VARS),$(HANDOFF_BAD_VIEWS))
	python3 tests/cases/port_slacks_shifted.py $(HANDOFF_BAD_VIEWS)/iwf_chan.shift.SS.model.txt $(HANDOFF_BAD_VIEWS)/shifted_scan.model.txt scan_out 12
	$(call handoff_bad_case,shifted_scan,--ports iwf_chan shift SS $(HANDOFF_BAD_VIEWS)/iwf_chan.shift.SS.routed.txt $(HANDOFF_BAD_VIEWS)/shifted_scan.model.txt \
	  --tolerance $(HANDOFF_TOLERANCE) --unjudged $(HANDOFF_UNJUDGED) --table $(HANDOFF_BAD_VIEWS)/compare_scan.txt,$(HANDOFF_BAD_SCAN_LINE),1)

	@echo "check-handoff-bad: every check failed for its own reason"
