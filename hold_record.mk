# Hold-buffer record of the routed levels

.PHONY: hold-record

HOLD_RECORD_BUILD = build/hold_record
HOLD_RECORD_THREADS = 4
HOLD_RECORD_TIMEOUT = 1800
HOLD_RECORD_DOCUMENT = runs/hold_record.rst
HOLD_RECORD_TARGET = hold-record
HOLD_RECORD_TITLE = Hold-buffer record
HOLD_RECORD_LEVELS = iwf_chan iwf
HOLD_RECORD_REPAIR_LEVELS = $(HOLD_RECORD_LEVELS)
FLOW_BUILD ?= build/flow
SIGNOFF_BUILD ?= build/signoff

# Inputs of each level: routed database, tree-stage databases before and after hold repair,
# final DEF, constraints, libraries and wire estimate
hold_record_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
HOLD_RECORD_ROUTED_iwf_chan = $(call hold_record_results,iwf_chan)/6_final.odb
HOLD_RECORD_ROUTED_iwf = $(call hold_record_results,iwf)/6_final.odb
HOLD_RECORD_TREE_iwf_chan = $(call hold_record_results,iwf_chan)/4_cts_before_hold.odb
HOLD_RECORD_TREE_iwf = $(call hold_record_results,iwf)/4_cts_before_hold.odb
HOLD_RECORD_TREE_DONE_iwf_chan = $(call hold_record_results,iwf_chan)/4_1_cts.odb
HOLD_RECORD_TREE_DONE_iwf = $(call hold_record_results,iwf)/4_1_cts.odb
HOLD_RECORD_DEF_iwf_chan = $(FLOW_BUILD)/iwf_chan/iwf_chan.final.def
HOLD_RECORD_DEF_iwf = $(FLOW_BUILD)/iwf/iwf.final.def
HOLD_RECORD_SDC_iwf_chan = constraints/iwf_chan.sdc
HOLD_RECORD_SDC_iwf = constraints/iwf.sdc
HOLD_RECORD_LIBS_iwf_chan =
HOLD_RECORD_LIBS_iwf = $(MACRO_LIBS) $(FLOW_BUILD)/iwf_chan/views_routed/iwf_chan_@CORNER@.lib
HOLD_RECORD_RC_iwf_chan =
HOLD_RECORD_RC_iwf = flow/scripts/top_rc.tcl
HOLD_RECORD_SIGNOFF_iwf_chan = $(SIGNOFF_BUILD)/iwf_chan/report.json
HOLD_RECORD_SIGNOFF_iwf = $(SIGNOFF_BUILD)/iwf/report.json

# Take the margins of the tree stage from the flow's own settings
hold_record_setting = $(patsubst $(1)=%,%,$(filter $(1)=%,$(2)))
HOLD_RECORD_SETUP_MARGIN_iwf_chan = $(call hold_record_setting,SETUP_SLACK_MARGIN,$(CHAN_ROUTE_SETTINGS))
HOLD_RECORD_SETUP_MARGIN_iwf = $(call hold_record_setting,SETUP_SLACK_MARGIN,$(TOP_ROUTE_SETTINGS))
HOLD_RECORD_HOLD_MARGIN_iwf_chan = $(call hold_record_setting,HOLD_SLACK_MARGIN,$(CHAN_ROUTE_SETTINGS))
HOLD_RECORD_HOLD_MARGIN_iwf = $(call hold_record_setting,HOLD_SLACK_MARGIN,$(TOP_ROUTE_SETTINGS))

# Names of the runs that the figures are recorded under, and the commit that built them
HOLD_RECORD_RUN_iwf_chan ?= $(HANDOFF_CHAN_RUN),signoff-19
HOLD_RECORD_RUN_iwf ?= $(HANDOFF_TOP_RUN),signoff-20
HOLD_RECORD_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git --no-optional-locks status --porcelain --untracked-files=no),+changes)

hold-record hold-record-%: FLOW_THREADS = $(HOLD_RECORD_THREADS)
hold-record hold-record-%: ROUTER_TIME_LIMIT = $(HOLD_RECORD_TIMEOUT)

# One router session: $(1) step, $(2) level, $(3) database, $(4) corners, $(5) report name
# A session that overruns is stopped and fails like any other.
define hold_record_session
	@rm -f $(HOLD_RECORD_BUILD)/$(5).txt
	@echo "hold-record: $(1) $(2) $(4)"
	@test -f $(3) || { echo "hold-record: $(2) has no database $(3)"; exit 1; }
	@$(call run_router,scripts/hold_record/hold_record.tcl,$(HOLD_RECORD_BUILD)/$(5).log,\
	  IWF_STEP=$(1) IWF_LEVEL=$(2) IWF_ODB=$(3) 'IWF_CORNERS=$(4)' IWF_REPORT=$(HOLD_RECORD_BUILD)/$(5).txt \
	  'IWF_EXTRA_LIBS=$(HOLD_RECORD_LIBS_$(2))' IWF_RC=$(HOLD_RECORD_RC_$(2)) IWF_SDC=$(HOLD_RECORD_SDC_$(2)) \
	  IWF_HOLD_MARGIN=$(HOLD_RECORD_HOLD_MARGIN_$(2)) IWF_SETUP_MARGIN=$(HOLD_RECORD_SETUP_MARGIN_$(2)) \
	  'DONT_USE_CELLS=$(or $(LAYOUT_DONT_USE_$(2)),$(ORFS_CELL_DONT_USE))')
	@grep '^hold_record:' $(HOLD_RECORD_BUILD)/$(5).log
endef

# Sessions of one level: $(1) level
# The routed level is walked at FF. The tree stage is counted after the flow's hold repair, and
# repaired again at each corner alone and at SS and FF together.
define hold_record_rules
.PHONY: hold-record-walk-$(1) hold-record-repair-$(1)
hold-record-walk-$(1):
	@mkdir -p $$(HOLD_RECORD_BUILD)
	$$(call hold_record_session,walk,$(1),$$(HOLD_RECORD_ROUTED_$(1)),FF,walk_$(1))

hold-record-repair-$(1):
	@mkdir -p $$(HOLD_RECORD_BUILD)
	$$(call hold_record_session,count,$(1),$$(HOLD_RECORD_TREE_DONE_$(1)),,count_$(1))
	$$(call hold_record_session,repair,$(1),$$(HOLD_RECORD_TREE_$(1)),SS,repair_$(1)_SS)
	$$(call hold_record_session,repair,$(1),$$(HOLD_RECORD_TREE_$(1)),TT,repair_$(1)_TT)
	$$(call hold_record_session,repair,$(1),$$(HOLD_RECORD_TREE_$(1)),FF,repair_$(1)_FF)
	$$(call hold_record_session,repair,$(1),$$(HOLD_RECORD_TREE_$(1)),SS FF,repair_$(1)_SS_FF)
endef
$(foreach level,iwf_chan iwf,$(eval $(call hold_record_rules,$(level))))

hold-record: $(foreach level,$(HOLD_RECORD_LEVELS),hold-record-walk-$(level)) \
  $(foreach level,$(HOLD_RECORD_REPAIR_LEVELS),hold-record-repair-$(level))
	python3 scripts/hold_record/hold_record.py --build $(HOLD_RECORD_BUILD) --levels $(HOLD_RECORD_LEVELS) \
	  --repair-levels $(HOLD_RECORD_REPAIR_LEVELS) --document $(HOLD_RECORD_DOCUMENT) \
	  --signoff $(foreach level,$(HOLD_RECORD_LEVELS),$(level)=$(HOLD_RECORD_SIGNOFF_$(level))) \
	  --def $(foreach level,$(HOLD_RECORD_LEVELS),$(level)=$(HOLD_RECORD_DEF_$(level))) \
	  --tree-stage $(foreach level,$(HOLD_RECORD_LEVELS),$(level)=$(HOLD_RECORD_TREE_$(level))) \
	  --runs $(foreach level,$(HOLD_RECORD_LEVELS),$(level)=$(HOLD_RECORD_RUN_$(level))) --commit $(HOLD_RECORD_COMMIT) \
	  --target $(HOLD_RECORD_TARGET) '--title=$(HOLD_RECORD_TITLE)'
