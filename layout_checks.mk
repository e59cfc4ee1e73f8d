# Layout checks of the routed levels

.PHONY: check-layout check-layout-bad

LAYOUT_CHECKS_BUILD = build/layout_checks
LAYOUT_CHECKS_THREADS = 4
LAYOUT_CHECKS_TIMEOUT = 1800
FLOW_BUILD ?= build/flow
LAYOUT_PLATFORM_LEFS = $(FLOW_HOME)/platforms/asap7/lef

# Inputs: each level's final netlist, parasitics and DEF, and sign-off's reports
LAYOUT_CHAN_RESULTS = $(FLOW_BUILD)/iwf_chan/results/asap7/iwf_chan/base
LAYOUT_TOP_RESULTS = $(FLOW_BUILD)/iwf/results/asap7/iwf/base
LAYOUT_CHAN_NETLIST ?= $(LAYOUT_CHAN_RESULTS)/6_final.v
LAYOUT_CHAN_SPEF ?= $(LAYOUT_CHAN_RESULTS)/6_final.spef
LAYOUT_TOP_NETLIST ?= $(LAYOUT_TOP_RESULTS)/6_final.v
LAYOUT_TOP_SPEF ?= $(LAYOUT_TOP_RESULTS)/6_final.spef
LAYOUT_CHAN_DEF ?= $(FLOW_BUILD)/iwf_chan/iwf_chan.final.def
LAYOUT_TOP_DEF ?= $(FLOW_BUILD)/iwf/iwf.final.def
LAYOUT_TOP_LEFS ?= $(LAYOUT_PLATFORM_LEFS)/fakeram_256x128.lef $(LAYOUT_PLATFORM_LEFS)/fakeregfile_64x64.lef \
  $(FLOW_BUILD)/iwf_chan/views/iwf_chan.lef
LAYOUT_IR_CHAN ?= build/signoff/iwf_chan/report.json
LAYOUT_IR_TOP ?= build/signoff/iwf/report.json

LAYOUT_MODES = func shift
LAYOUT_CORNERS = SS TT FF
LAYOUT_SESSIONS = $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(LAYOUT_CORNERS),$(mode)_$(corner)))

# A session that stops or overruns leaves no complete report, which the judge fails.
check-layout check-layout-bad: FLOW_THREADS = $(LAYOUT_CHECKS_THREADS)
check-layout check-layout-bad: ROUTER_TIME_LIMIT = $(LAYOUT_CHECKS_TIMEOUT)

# Flat timing of one mode and corner: $(1) folder, $(2) mode_corner, $(3) more variables
define flat_session
	@rm -f $(1)/$(2).txt
	@echo "check-layout: flat timing $(2)"
	@( $(call run_router,scripts/layout_checks/flat_timing.tcl,$(1)/$(2).log,\
	  IWF_MODE=$(word 1,$(subst _, ,$(2))) IWF_CORNER=$(word 2,$(subst _, ,$(2))) IWF_REPORT=$(1)/$(2).txt \
	  IWF_TOP_NETLIST=$(LAYOUT_TOP_NETLIST) IWF_CHAN_NETLIST=$(LAYOUT_CHAN_NETLIST) \
	  IWF_CHAN_SPEF=$(LAYOUT_CHAN_SPEF) $(3)) ) || echo "check-layout: flat timing $(2) did not finish"
endef

# Cell census of one DEF: $(1) DEF, $(2) report, $(3) LEFs
define census
	@rm -f $(2)
	@echo "check-layout: census of $(1)"
	@( $(call run_router,scripts/layout_checks/census.tcl,$(basename $(2)).log,\
	  IWF_DEF=$(1) IWF_REPORT=$(2) IWF_EXTRA_LEFS='$(3)') ) || echo "check-layout: census of $(1) did not finish"
endef

check-layout:
	@mkdir -p $(LAYOUT_CHECKS_BUILD)/flat
	$(call flat_session,$(LAYOUT_CHECKS_BUILD)/flat,func_SS,IWF_TOP_SPEF=$(LAYOUT_TOP_SPEF) IWF_EXTRA_SDC=constraints/iwf_flat.sdc)
	$(call flat_session,$(LAYOUT_CHECKS_BUILD)/flat,func_TT,IWF_TOP_SPEF=$(LAYOUT_TOP_SPEF) IWF_EXTRA_SDC=constraints/iwf_flat.sdc)
	$(call flat_session,$(LAYOUT_CHECKS_BUILD)/flat,func_FF,IWF_TOP_SPEF=$(LAYOUT_TOP_SPEF) IWF_EXTRA_SDC=constraints/iwf_flat.sdc)
	$(call flat_session,$(LAYOUT_CHECKS_BUILD)/flat,shift_SS,IWF_TOP_SPEF=$(LAYOUT_TOP_SPEF) IWF_EXTRA_SDC=constraints/iwf_flat.sdc)
	$(call flat_session,$(LAYOUT_CHECKS_BUILD)/flat,shift_TT,IWF_TOP_SPEF=$(LAYOUT_TOP_SPEF) IWF_EXTRA_SDC=constraints/iwf_flat.sdc)
	$(call flat_session,$(LAYOUT_CHECKS_BUILD)/flat,shift_FF,IWF_TOP_SPEF=$(LAYOUT_TOP_SPEF) IWF_EXTRA_SDC=constraints/iwf_flat.sdc)
	$(call census,$(LAYOUT_CHAN_DEF),$(LAYOUT_CHECKS_BUILD)/census_iwf_chan.txt,)
	$(call census,$(LAYOUT_TOP_DEF),$(LAYOUT_CHECKS_BUILD)/census_iwf.txt,$(LAYOUT_TOP_LEFS))
	python3 scripts/layout_checks/layout_checks.py --report $(LAYOUT_CHECKS_BUILD)/report.txt \
	  --every-corner --timing $(foreach session,$(LAYOUT_SESSIONS),$(LAYOUT_CHECKS_BUILD)/flat/$(session).txt) \
	  --chan-census $(LAYOUT_CHECKS_BUILD)/census_iwf_chan.txt --top-census $(LAYOUT_CHECKS_BUILD)/census_iwf.txt \
	  --ir-chan $(LAYOUT_IR_CHAN) --ir-top $(LAYOUT_IR_TOP)

# The same checks on bad inputs: each must fail, and for the reason that its input was spoiled
LAYOUT_BAD = $(LAYOUT_CHECKS_BUILD)/bad
LAYOUT_JUDGE = python3 scripts/layout_checks/layout_checks.py
LAYOUT_COMMA = ,

# Run the judge where it must fail: $(1) name, $(2) its arguments
define judge_bad
	@$(LAYOUT_JUDGE) --report $(LAYOUT_BAD)/judge_$(1).txt $(2) > $(LAYOUT_BAD)/judge_$(1).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(LAYOUT_BAD)/judge_$(1).log; \
	if [ $$status -eq 0 ]; then echo "check-layout-bad: $(1) passed on a bad input"; exit 1; fi
endef

# Require one line of the judge's output: $(1) name, $(2) pattern
define expect
	@grep -qE '$(2)' $(LAYOUT_BAD)/judge_$(1).log || { echo "check-layout-bad: $(1) failed for another reason than '$(2)'"; exit 1; }
endef

check-layout-bad:
	@mkdir -p $(LAYOUT_BAD)

	@echo "check-layout-bad: late clocks in partition 0 and at one bank, top wires left out"
	$(call flat_session,$(LAYOUT_BAD),func_SS,IWF_TOP_SPEF=none IWF_EXTRA_SDC=tests/cases/layout_late_clocks.sdc)
	$(call judge_bad,late_clocks,--timing $(LAYOUT_BAD)/func_SS.txt)
	$(call expect,late_clocks,^FAIL flat_parasitics: func SS: no parasitics for top)
	$(call expect,late_clocks,^FAIL flat_setup: func SS -([5-9][0-9]{2}|[0-9]{4}[0-9]*)\.[0-9] ps \([0-9]+ ends$(LAYOUT_COMMA) worst at [^ ]+$(LAYOUT_COMMA) core_clk to [a-z0-9_]+\))
	$(call expect,late_clocks,^FAIL flat_hold: func SS -([5-9][0-9]{2}|[0-9]{4}[0-9]*)\.)
	$(call expect,late_clocks,^FAIL macro_hold: .* at u_es_0_0\.u_ram/)
	$(call expect,late_clocks,^FAIL insertion: func SS [0-9.]+ ps at u_chan0/)
	$(call expect,late_clocks,^FAIL skew_domain: .*func SS core_clk in u_chan0 ([89][0-9]{2}|[0-9]{4}[0-9]*)\.)
	$(call expect,late_clocks,^FAIL skew_hierarchy: .*func SS core_clk ([89][0-9]{2}|[0-9]{4}[0-9]*)\.)
	$(call expect,late_clocks,^FAIL sram_clock_lead: .*func SS u_es_0_0\.u_ram/clk -[0-9]{3}\.)

	@echo "check-layout-bad: a session whose partition parasitics are missing"
	$(call flat_session,$(LAYOUT_BAD),shift_FF,IWF_TOP_SPEF=none IWF_CHAN_SPEF=$(LAYOUT_BAD)/missing.spef)
	$(call judge_bad,missing_parasitics,--timing $(LAYOUT_BAD)/shift_FF.txt)
	$(call expect,missing_parasitics,^FAIL flat_setup: cannot run: .*shift_FF.txt is missing .*cannot read .*missing.spef)

	@echo "check-layout-bad: a census of a DEF that is missing"
	$(call census,$(LAYOUT_BAD)/missing.def,$(LAYOUT_BAD)/census_missing.txt,)
	$(call judge_bad,census_missing,--chan-census $(LAYOUT_BAD)/census_missing.txt)
	$(call expect,census_missing,^FAIL hold_buffers iwf_chan: cannot run: .*census_missing.txt is missing .*cannot read .*missing.def)

	@echo "check-layout-bad: partition with upsized hold buffers"
	python3 tests/cases/layout_bad_def.py $(LAYOUT_CHAN_DEF) $(LAYOUT_BAD)/hold_upsized.def --hold-upsize
	$(call census,$(LAYOUT_BAD)/hold_upsized.def,$(LAYOUT_BAD)/census_hold_upsized.txt,)
	rm -f $(LAYOUT_BAD)/hold_upsized.def
	$(call judge_bad,hold_upsized,--chan-census $(LAYOUT_BAD)/census_hold_upsized.txt)
	$(call expect,hold_upsized,^FAIL hold_buffers iwf_chan: )

	@echo "check-layout-bad: partition made SLVT with 60 rows taken off its core"
	python3 tests/cases/layout_bad_def.py $(LAYOUT_CHAN_DEF) $(LAYOUT_BAD)/slvt_short.def --all-slvt --drop-rows 60
	$(call census,$(LAYOUT_BAD)/slvt_short.def,$(LAYOUT_BAD)/census_slvt_short.txt,)
	rm -f $(LAYOUT_BAD)/slvt_short.def
	$(call judge_bad,slvt_short,--chan-census $(LAYOUT_BAD)/census_slvt_short.txt)
	$(call expect,slvt_short,^FAIL slvt_share iwf_chan: )
	$(call expect,slvt_short,^FAIL utilization iwf_chan: )

	@echo "check-layout-bad: top with u_chan2 moved 4 um east, made SLVT, with upsized hold buffers"
	python3 tests/cases/layout_bad_def.py $(LAYOUT_TOP_DEF) $(LAYOUT_BAD)/top.def --move u_chan2 4 --all-slvt --hold-upsize
	$(call census,$(LAYOUT_BAD)/top.def,$(LAYOUT_BAD)/census_top.txt,$(LAYOUT_TOP_LEFS))
	rm -f $(LAYOUT_BAD)/top.def
	$(call judge_bad,top,--top-census $(LAYOUT_BAD)/census_top.txt)
	$(call expect,top,^FAIL channel_width: u_chan1 to u_chan2 (1[2-9]|[2-9][0-9])\.[0-9]+ um)
	$(call expect,top,^FAIL slvt_share iwf: )
	$(call expect,top,^FAIL hold_buffers iwf: )

	@echo "check-layout-bad: static drops of 2.0% and 1.5%, and a missing report"
	$(call judge_bad,ir_sum,--ir-chan tests/cases/layout_ir_chan.json --ir-top tests/cases/layout_ir_top.json)
	$(call expect,ir_sum,^FAIL ir_sum: partition 2\.000% \+ top 1\.500% = 3\.500%)
	$(call judge_bad,ir_missing,--ir-chan tests/cases/layout_ir_chan.json --ir-top $(LAYOUT_BAD)/missing.json)
	$(call expect,ir_missing,^FAIL ir_sum: cannot run: .*missing.json is missing)

	@echo "check-layout-bad: every check failed for its own reason"
