# ECO 1: LOF_COUNT on the released layouts
# Release 1.0 stays as make builds it in build/flow. The ECO takes its routed databases, applies
# the patches of eco/ to a copy of the frozen sources, and writes a tree of the same layout in
# $(ECO_FLOW), so that the project's checks run on it with FLOW_BUILD pointed there.

ECO_BUILD = build/eco1
ECO_SRC = $(ECO_BUILD)/src
ECO_FLOW = $(ECO_BUILD)/flow
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_FROZEN = $(sort $(wildcard rtl/*/*.sv model/*.sv tb/*.sv sim/*.sv))

ECO_CHAN = $(ECO_FLOW)/iwf_chan
ECO_TOP = $(ECO_FLOW)/iwf
ECO_CHAN_RESULTS = $(ECO_CHAN)/results/asap7/iwf_chan/base
ECO_TOP_RESULTS = $(ECO_TOP)/results/asap7/iwf/base
ECO_CHAN_RTL = $(patsubst %,$(ECO_SRC)/%,$(CHAN_RTL))
ECO_TOP_RTL = $(patsubst %,$(ECO_SRC)/%,$(TOP_RTL))

.PHONY: eco-src eco-synth

# Patched copy of the frozen sources
$(eval $(call signature,$(ECO_STAMPS)/src,$(ECO_FROZEN) $(ECO_PATCHES),))

$(ECO_SRC)/applied.txt: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb sim $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

eco-src: $(ECO_SRC)/applied.txt

# Synthesis of the patched partition, the reference of the ECO's equivalence
# The stamp reads the patched RTL itself, so a change to the model's or the bench's patches leaves
# the synthesis and the layout as they are.
$(eval $(call signature,$(ECO_STAMPS)/iwf_chan.synth,$(ECO_CHAN_RTL) constraints/iwf_chan.sdc tools/synth.tcl tools/tools.mk,$(CHAN_PARAMS) $(CHAN_RTL)))
$(ECO_STAMPS)/iwf_chan.synth: $(ECO_SRC)/applied.txt

$(ECO_CHAN)/synth/iwf_chan.v: $(ECO_STAMPS)/iwf_chan.synth
	$(call run_synthesis,iwf_chan,$(ECO_CHAN)/synth,$(ECO_CHAN_RTL),constraints/iwf_chan.sdc,$(CHAN_PARAMS),)

eco-synth: $(ECO_CHAN)/synth/iwf_chan.v

# Synthesis of the netlist patch alone
ECO_PATCH = $(ECO_BUILD)/patch
$(eval $(call signature,$(ECO_STAMPS)/patch.synth,eco/lof_count_patch.sv eco/lof_count_patch.sdc tools/synth.tcl tools/tools.mk,))

$(ECO_PATCH)/lof_count_patch.v: $(ECO_STAMPS)/patch.synth
	$(call run_synthesis,lof_count_patch,$(ECO_PATCH),eco/lof_count_patch.sv,eco/lof_count_patch.sdc,,)

# The partition's ECO on route-12's routed database
# The script stitches the patch in, routes the touched nets and fills the gaps. The flow's own
# final stage then writes the netlist, parasitics, DEF and GDS from it, as it does for release 1.0.
ECO_FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
ECO_CHAN_VARS = IWF_START_ODB=$(CHAN_RESULTS)/6_final.odb IWF_PATCH_NETLIST=$(ECO_PATCH)/lof_count_patch.v \
  IWF_REFERENCE_NETLIST=$(ECO_CHAN)/synth/iwf_chan.v IWF_ECO_ODB=$(ECO_CHAN_RESULTS)/5_4_eco.odb \
  IWF_DRC_REPORT=$(ECO_CHAN)/reports/asap7/iwf_chan/base/5_route_drc.rpt 'IWF_FILL_CELLS=$(ECO_FILL_CELLS)'
$(eval $(call signature,$(ECO_STAMPS)/iwf_chan.eco,$(ECO_PATCH)/lof_count_patch.v $(ECO_CHAN)/synth/iwf_chan.v \
  eco/chan_lof_count.tcl constraints/iwf_chan.sdc tools/tools.mk,threads=$(FLOW_THREADS) fill=$(ECO_FILL_CELLS)))

$(ECO_CHAN_RESULTS)/5_4_eco.odb: $(CHAN)/iwf_chan.final.def $(ECO_PATCH)/lof_count_patch.v $(ECO_CHAN)/synth/iwf_chan.v \
  $(ECO_STAMPS)/iwf_chan.eco
	rm -rf $(ECO_CHAN)/results $(ECO_CHAN)/logs $(ECO_CHAN)/reports $(ECO_CHAN)/objects
	mkdir -p $(ECO_CHAN_RESULTS) $(ECO_CHAN)/reports/asap7/iwf_chan/base $(ECO_CHAN)/logs/asap7/iwf_chan/base
	cp $(ECO_CHAN)/synth/iwf_chan.v $(ECO_CHAN_RESULTS)/1_2_yosys.v
	cp constraints/iwf_chan.sdc $(ECO_CHAN_RESULTS)/1_2_yosys.sdc
	cp $(CHAN_RESULTS)/5_route.sdc $(ECO_CHAN_RESULTS)/5_route.sdc
	$(call run_router,eco/chan_lof_count.tcl,$(ECO_CHAN)/logs/asap7/iwf_chan/base/5_4_eco.log,$(ECO_CHAN_VARS))
	grep -E '^(eco|scan_stitch):' $(ECO_CHAN)/logs/asap7/iwf_chan/base/5_4_eco.log | grep -v ' D setup '

# Faster registers behind the outputs whose slack the hand-off models cannot show
# 20 ps covers the largest credit for the shared clock path at SS (16.2 ps, es_* and ps_*).
ECO_PORT_MARGIN = 20
$(eval $(call signature,$(ECO_STAMPS)/iwf_chan.ports,eco/port_vt_swap.tcl constraints/iwf_chan.sdc tools/tools.mk,margin=$(ECO_PORT_MARGIN)))

$(ECO_CHAN_RESULTS)/5_route.odb: $(ECO_CHAN_RESULTS)/5_4_eco.odb $(ECO_STAMPS)/iwf_chan.ports
	$(call run_router,eco/port_vt_swap.tcl,$(ECO_CHAN)/logs/asap7/iwf_chan/base/5_5_ports.log,IWF_LEVEL=iwf_chan \
	  IWF_ODB=$< IWF_OUT_ODB=$@ IWF_PORT_MARGIN=$(ECO_PORT_MARGIN) IWF_EXTRA_LIBS=)
	grep '^port_vt_swap' $(ECO_CHAN)/logs/asap7/iwf_chan/base/5_5_ports.log

$(ECO_CHAN_RESULTS)/6_final.gds: $(ECO_CHAN_RESULTS)/5_route.odb
	$(call run_layout_in,iwf_chan,$(ECO_CHAN),do-finish do-gds)

$(ECO_CHAN)/iwf_chan.final.def: $(ECO_CHAN_RESULTS)/6_final.gds
	cp $(ECO_CHAN_RESULTS)/6_final.def $@
	cp $(ECO_CHAN_RESULTS)/6_final.gds $(ECO_CHAN)/iwf_chan.final.gds

# The placed partition's LEF stands for the ECO's too, since ports, pins and outline are frozen
$(ECO_CHAN)/views/iwf_chan.lef: $(CHAN)/views/iwf_chan.lef
	mkdir -p $(dir $@)
	cp $< $@

# Views of the ECO partition for the top, each corner in a session of its own
ECO_CHAN_VIEW_VARS = IWF_LEVEL=iwf_chan IWF_ODB=$(ECO_CHAN_RESULTS)/6_final.odb IWF_VIEWS=$(ECO_CHAN)/views_routed IWF_PARASITICS=extracted

$(ECO_CHAN)/views_routed/iwf_chan.lef: $(ECO_CHAN)/iwf_chan.final.def $(ECO_CHAN)/views/iwf_chan.lef
	mkdir -p $(ECO_CHAN)/views_routed
	$(call run_router,flow/scripts/write_views.tcl,$(ECO_CHAN)/views_routed/lef.log,$(ECO_CHAN_VIEW_VARS) IWF_VIEW=lef)
	$(call run_router,flow/scripts/write_views.tcl,$(ECO_CHAN)/views_routed/SS.log,$(ECO_CHAN_VIEW_VARS) IWF_VIEW=lib IWF_CORNER=SS)
	$(call run_router,flow/scripts/write_views.tcl,$(ECO_CHAN)/views_routed/TT.log,$(ECO_CHAN_VIEW_VARS) IWF_VIEW=lib IWF_CORNER=TT)
	$(call run_router,flow/scripts/write_views.tcl,$(ECO_CHAN)/views_routed/FF.log,$(ECO_CHAN_VIEW_VARS) IWF_VIEW=lib IWF_CORNER=FF)
	grep -h 'write_views' $(ECO_CHAN)/views_routed/*.log
	@if ! diff <(grep -E '^ *PIN ' $(ECO_CHAN)/views/iwf_chan.lef) <(grep -E '^ *PIN ' $@) > /dev/null; then \
	  echo "ECO partition LEF has other pins than the placed one"; exit 1; fi

.PHONY: eco-chan eco-chan-views
eco-chan: $(ECO_CHAN)/iwf_chan.final.def
eco-chan-views: $(ECO_CHAN)/views_routed/iwf_chan.lef

# The top on top-22 with the ECO partition
# Ports, pins and outline of the partition are frozen, so the top's placement and wires stand as
# routed. The registers behind outputs below the port margin get the fastest flavour, as in the
# partition, and the flow's final stage writes the netlist, parasitics and the GDS with the ECO
# partition's inside it.
ECO_TOP_COPIES = 6_final.odb 5_route.sdc 1_2_yosys.v 1_2_yosys.sdc
ECO_TOP_SETTINGS = $(subst $(abspath $(CHAN_ROUTED_VIEWS)),$(abspath $(ECO_CHAN))/views_routed,\
  $(subst $(abspath $(CHAN))/iwf_chan.final.gds,$(abspath $(ECO_CHAN))/iwf_chan.final.gds,$(TOP_ROUTE_SETTINGS)))
$(eval $(call signature,$(ECO_STAMPS)/iwf.ports,eco/port_vt_swap.tcl constraints/iwf.sdc tools/tools.mk \
  $(TOP_RESULTS)/6_final.odb $(foreach corner,SS TT FF,$(ECO_CHAN)/views_routed/iwf_chan_$(corner).lib),margin=$(ECO_PORT_MARGIN)))

$(ECO_TOP)/iwf.final.def: $(TOP)/iwf.final.def $(ECO_CHAN)/views_routed/iwf_chan.lef $(ECO_STAMPS)/iwf.ports
	rm -rf $(ECO_TOP)/results $(ECO_TOP)/logs $(ECO_TOP)/reports $(ECO_TOP)/objects $(ECO_TOP)/synth
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP)/synth
	cp $(foreach file,$(ECO_TOP_COPIES),$(TOP_RESULTS)/$(file)) $(ECO_TOP_RESULTS)/
	cp -r $(TOP)/logs $(ECO_TOP)/logs
	cp $(TOP)/synth/iwf.v $(ECO_TOP)/synth/iwf.v
	$(call run_router,eco/port_vt_swap.tcl,$(ECO_TOP)/logs/asap7/iwf/base/5_5_ports.log,IWF_LEVEL=iwf \
	  IWF_ODB=$(TOP_RESULTS)/6_final.odb IWF_OUT_ODB=$(ECO_TOP_RESULTS)/5_route.odb IWF_PORT_MARGIN=$(ECO_PORT_MARGIN) \
	  'IWF_EXTRA_LIBS=$(MACRO_LIBS) $(ECO_CHAN)/views_routed/iwf_chan_@CORNER@.lib')
	grep '^port_vt_swap' $(ECO_TOP)/logs/asap7/iwf/base/5_5_ports.log
	$(call run_layout_in,iwf,$(ECO_TOP),$(ECO_TOP_SETTINGS) do-finish do-gds)
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/iwf.final.gds
	cp $(ECO_TOP_RESULTS)/6_final.def $@

.PHONY: eco-top eco
eco-top: $(ECO_TOP)/iwf.final.def
eco: eco-chan eco-chan-views eco-top

# The project's own checks on the ECO layouts
# They are the release's checks, pointed at the ECO's tree, its patched sources and its own
# sign-off reports, each writing into a folder of its own. The router DRC check reads the ECO
# route's report and the top's, which the ECO leaves as routed.
ECO_CHECK_VARS = FLOW_BUILD=$(ECO_FLOW) 'CHAN_RTL=$(ECO_CHAN_RTL)' 'TOP_RTL=$(ECO_TOP_RTL)' \
  EQUIV_BUILD=$(shell readlink -f build)/eco1/equiv LAYOUT_CHECKS_BUILD=$(ECO_BUILD)/layout_checks \
  LAYOUT_IR_CHAN=$(SIGNOFF_BUILD)/iwf_chan_eco1/report.json LAYOUT_IR_TOP=$(SIGNOFF_BUILD)/iwf_eco1/report.json \
  CHECKS_BUILD=$(ECO_BUILD)/checks SCAN_SHIFT_STAGE=6_final RESET_X_DESIGN=designs/iwf_eco1.json RESET_X_SOURCE_ROOT=$(ECO_SRC) \
  PINS_BUILD=$(ECO_BUILD)/handoff_pins

.PHONY: eco-own-checks eco-check-router-drc
eco-check-router-drc:
	$(call check_router_drc,$(ECO_CHAN)/reports/asap7/iwf_chan/base/5_route_drc.rpt)
	$(call check_router_drc,$(TOP)/reports/asap7/iwf/base/5_route_drc.rpt)

eco-own-checks:
	@failed=0; \
	$(MAKE) --no-print-directory eco-check-router-drc || { echo "signoff: eco-check-router-drc failed"; failed=$$((failed + 1)); }; \
	for check in eco-bench-inside eco-bench-inside-bad; do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; failed=$$((failed + 1)); }; \
	done; \
	for check in $(filter-out check-router-drc,$(SIGNOFF_OWN_CHECKS)); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || { echo "signoff: $$check on the ECO failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "ECO own checks: $$failed failed"; [ $$failed -eq 0 ]

# Bench with checks inside the partitions
# tb/iwf_tb_inside.sv, from the bench patch, wraps the bench: it requires that each LOF_COUNT run
# reached the cycles it is built for (a write in the cycle of a loss, a loss on the edge of a line
# reset, an access in the first cycle after each reset), and deposits a count near saturation for
# lof_saturation. Sign-off's bench runs the bench alone, without the wrapper.
# The bad cases: the same runs fail on the frozen RTL under the bench alone, and lof_count fails
# under the wrapper on a copy of the patched RTL in which a loss wins over a write.
ECO_INSIDE = $(ECO_BUILD)/inside
ECO_INSIDE_TESTS = lof_count lof_edges lof_saturation
ECO_INSIDE_THREADS = 2
eco_bench_files = python3 -c 'import json, sys; d = json.load(open("designs/iwf_eco1.json")); \
  fs = list(dict.fromkeys(d["files"] + d["bench"]["files"])); print("\n".join(fs))'

# $(1) folder, $(2) source copy, $(3) top, $(4) runs, $(5) pass or fail as the expected verdict
define eco_bench_runs
	rm -rf $(1) && mkdir -p $(1)
	$(eco_bench_files) | sed 's|^$(ECO_SRC)/|$(2)/|' > $(1)/files.f
	echo $(2)/sim/ICGx1_ASAP7_75t_R.sv >> $(1)/files.f
	[ $(3) = iwf_tb ] || echo $(2)/tb/iwf_tb_inside.sv >> $(1)/files.f
	@for test in $(4); do \
	  ( $(call simulate,$(1)/files.f,$(3),$(ECO_INSIDE_THREADS),+test=$$test) > $(1)/$$test.log 2>&1; \
	    echo "exit $$?" >> $(1)/$$test.log ) & \
	done; wait; \
	failed=0; \
	for test in $(4); do \
	  if grep -q '^BENCH PASS' $(1)/$$test.log && grep -qx 'exit 0' $(1)/$$test.log; then verdict=pass; else verdict=fail; fi; \
	  grep -h 'inside: .* seen' $(1)/$$test.log || true; \
	  echo "$(notdir $(1)) $$test: $$verdict (expected $(5))"; \
	  [ $$verdict = $(5) ] || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]
endef

.PHONY: eco-bench-inside eco-bench-inside-bad
eco-bench-inside: eco-src
	$(call eco_bench_runs,$(ECO_INSIDE)/patched,$(ECO_SRC),iwf_tb_inside,$(ECO_INSIDE_TESTS),pass)

eco-bench-inside-bad: eco-src
	rm -rf $(ECO_INSIDE)/frozen_src $(ECO_INSIDE)/mutant_src
	mkdir -p $(ECO_INSIDE)/frozen_src
	cp -r rtl sim $(ECO_INSIDE)/frozen_src/
	cp -r $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_INSIDE)/frozen_src/
	cp -r $(ECO_SRC) $(ECO_INSIDE)/mutant_src
	patch --no-backup-if-mismatch -p1 -d $(ECO_INSIDE)/mutant_src < eco/bad/lof_count_loss_wins.patch
	$(call eco_bench_runs,$(ECO_INSIDE)/frozen,$(ECO_INSIDE)/frozen_src,iwf_tb,$(ECO_INSIDE_TESTS),fail)
	$(call eco_bench_runs,$(ECO_INSIDE)/mutant,$(ECO_INSIDE)/mutant_src,iwf_tb_inside,lof_count,fail)

# Hand-off and hold-buffer record of the ECO layouts
# Both are the release's own targets, pointed at the ECO's tree and sign-off runs. The tree stage
# is release 1.0's, which the ECO leaves as it was, so the hold record repeats no tree-stage repair.
ECO_CHAN_RUN = eco1-chan
ECO_TOP_RUN = eco1-top
ECO_CHAN_SIGNOFF_RUN = signoff-15
ECO_TOP_SIGNOFF_RUN = signoff-16
ECO_HANDOFF_VARS = FLOW_BUILD=$(ECO_FLOW) HANDOFF_DIR=$(ECO_BUILD)/handoff CHAN_ROUTED_VIEWS=$(ECO_CHAN)/views_routed \
  HANDOFF_CHAN_RUN=$(ECO_CHAN_RUN) HANDOFF_TOP_RUN=$(ECO_TOP_RUN)

.PHONY: eco-handoff eco-check-handoff eco-hold-record
eco-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

eco-check-handoff:
	$(MAKE) --no-print-directory check-handoff check-handoff-bad $(ECO_HANDOFF_VARS)

eco-hold-record:
	$(MAKE) --no-print-directory hold-record FLOW_BUILD=$(ECO_FLOW) HOLD_RECORD_BUILD=$(ECO_BUILD)/hold_record \
	  HOLD_RECORD_DOCUMENT=runs/hold_record_1_1.rst HOLD_RECORD_REPAIR_LEVELS= \
	  HOLD_RECORD_TARGET=eco-hold-record 'HOLD_RECORD_TITLE=Hold-buffer record of release 1.1' \
	  HOLD_RECORD_TREE_iwf_chan=$(CHAN_RESULTS)/4_cts_before_hold.odb HOLD_RECORD_TREE_iwf=$(TOP_RESULTS)/4_cts_before_hold.odb \
	  HOLD_RECORD_SIGNOFF_iwf_chan=$(SIGNOFF_BUILD)/iwf_chan_eco1/report.json \
	  HOLD_RECORD_SIGNOFF_iwf=$(SIGNOFF_BUILD)/iwf_eco1/report.json \
	  HOLD_RECORD_RUN_iwf_chan=$(ECO_CHAN_RUN),$(ECO_CHAN_SIGNOFF_RUN) HOLD_RECORD_RUN_iwf=$(ECO_TOP_RUN),$(ECO_TOP_SIGNOFF_RUN) \
	  CHAN_ROUTED_VIEWS=$(ECO_CHAN)/views_routed

.PHONY: ci-eco ci-eco-chan ci-eco-top

# ECO 1 on the routed levels
# The partition's ECO goes from route-12's database through detailed routing, then its router
# DRC, sign-off's slack check and the proof of its netlist against the patched RTL. The top's
# layout stays as routed: it is timed with the ECO partition's views, and scan shift runs
# through every chain of both ECO levels.
ci-eco: ci-eco-chan ci-eco-top

ci-eco-chan: eco-chan-views
	mkdir -p $(CI_BUILD)
	$(MAKE) --no-print-directory eco-check-router-drc
	signoff run signoff/iwf_chan_eco1.toml --only $(ROUTED_CHECKS) -j $(CI_ROUTED_THREADS) --out $(CI_BUILD)/iwf_chan_eco1.routed
	$(MAKE) --no-print-directory check-equiv-final check-equiv-bad $(ECO_CHECK_VARS)

ci-eco-top: eco-top
	mkdir -p $(CI_BUILD)
	signoff run signoff/iwf_eco1.toml --only $(ROUTED_CHECKS) -j $(CI_ROUTED_THREADS) --out $(CI_BUILD)/iwf_eco1.routed
	$(MAKE) --no-print-directory check-scan-shift $(ECO_CHECK_VARS)

# Picture of the ECO in the routed partition
.PHONY: picture-eco
picture-eco: FLOW_THREADS = 4
picture-eco:
	@mkdir -p $(PICTURE_BUILD) runs/images
	$(call run_openroad,scripts/draw_eco.tcl,$(PICTURE_BUILD)/draw_eco.log,IWF_DEF=$(ECO_CHAN)/iwf_chan.final.def IWF_IMAGE=runs/images/iwf_chan_eco1.png)
	grep '^draw_eco' $(PICTURE_BUILD)/draw_eco.log
