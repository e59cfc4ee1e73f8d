# Chamaeleon-IWF implementation flow

include tools/tools.mk

.NOTPARALLEL:
SHELL = /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth place early-defs views check-floorplan check-floorplan-bad ci-flow clean-flow FORCE \
  cts-chan grt-chan route-chan views-routed cts-top grt-top route

FLOW_BUILD = build/flow
FLOW_THREADS = 8

# The partition is built at the RTL's own SERVICES, so that simulation, equivalence and layout
# see one design. Give SERVICES on the command line only for a trial synthesis.
SERVICES =
CHAN_PARAMS = $(if $(SERVICES),SERVICES=$(SERVICES))

CHAN_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/chan/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/chan/iwf_chan.sv

CHAN = $(FLOW_BUILD)/iwf_chan
TOP = $(FLOW_BUILD)/iwf
CHAN_RESULTS = $(CHAN)/results/asap7/iwf_chan/base
TOP_RESULTS = $(TOP)/results/asap7/iwf/base
STAMPS = $(FLOW_BUILD)/stamps

CHAN_FLOORPLAN_SCRIPTS = flow/common.mk flow/scripts/dont_use.tcl flow/scripts/chan_pins.tcl \
  flow/scripts/pin_util.tcl flow/scripts/chan_pdn.tcl flow/scripts/scan_swap.tcl
TOP_FLOORPLAN_SCRIPTS = flow/common.mk flow/scripts/dont_use.tcl flow/scripts/top_pins.tcl \
  flow/scripts/pin_util.tcl flow/scripts/top_geometry.tcl flow/scripts/top_macros.tcl \
  flow/scripts/top_pdn.tcl flow/scripts/top_rc.tcl flow/scripts/scan_swap.tcl flow/scripts/top_resets.tcl
PLACE_SCRIPTS = flow/common.mk flow/scripts/dont_use.tcl flow/scripts/scan_stitch.tcl \
  flow/scripts/place_repair.tcl flow/scripts/report_place.tcl

all: place early-defs check-floorplan

# Record what a stage reads, by content, so that a stage reruns only when that changes
# $(1) signature file, $(2) input files, $(3) settings
# The new record gets a name of its own for each shell, since two make runs can check the same
# stage at once.
define signature
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@new=$$@.$$$$$$$$.new; { printf '%s\n' '$(3)'; sha256sum $(2) | sed 's|  $(CURDIR)/|  |'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "changed: $$(notdir $$@)"; fi
endef

# Synthesis
$(eval $(call signature,$(STAMPS)/iwf_chan.synth,$(CHAN_RTL) constraints/iwf_chan.sdc tools/synth.tcl tools/tools.mk,$(CHAN_PARAMS) $(CHAN_RTL)))
$(eval $(call signature,$(STAMPS)/iwf.synth,$(TOP_RTL) constraints/iwf.sdc tools/synth.tcl tools/tools.mk,$(TOP_RTL)))

$(CHAN)/synth/iwf_chan.v: $(STAMPS)/iwf_chan.synth
	$(call run_synthesis,iwf_chan,$(CHAN)/synth,$(CHAN_RTL),constraints/iwf_chan.sdc,$(CHAN_PARAMS),)

$(TOP)/synth/iwf.v: $(STAMPS)/iwf.synth
	$(call run_synthesis,iwf,$(TOP)/synth,$(TOP_RTL),constraints/iwf.sdc,,iwf_chan)

synth: $(CHAN)/synth/iwf_chan.v $(TOP)/synth/iwf.v

# Partition floorplan and placement
$(eval $(call signature,$(STAMPS)/iwf_chan.floorplan,$(CHAN_FLOORPLAN_SCRIPTS) flow/iwf_chan/config.mk constraints/iwf_chan.sdc tools/tools.mk,threads=$(FLOW_THREADS)))
$(eval $(call signature,$(STAMPS)/iwf_chan.place,$(PLACE_SCRIPTS) flow/iwf_chan/config.mk,threads=$(FLOW_THREADS)))

$(CHAN_RESULTS)/2_floorplan.odb: $(CHAN)/synth/iwf_chan.v $(STAMPS)/iwf_chan.floorplan
	rm -rf $(CHAN)/results $(CHAN)/logs $(CHAN)/reports $(CHAN)/objects
	mkdir -p $(CHAN_RESULTS)
	cp $(CHAN)/synth/iwf_chan.v $(CHAN_RESULTS)/1_2_yosys.v
	cp constraints/iwf_chan.sdc $(CHAN_RESULTS)/1_2_yosys.sdc
	$(call run_layout,iwf_chan,do-1_synth do-floorplan)

$(CHAN_RESULTS)/3_place.odb: $(CHAN_RESULTS)/2_floorplan.odb $(STAMPS)/iwf_chan.place
	$(call run_layout,iwf_chan,do-place)
	$(call run_router,flow/scripts/report_place.tcl,$(CHAN)/report_place.log,IWF_LEVEL=iwf_chan IWF_ODB=$@ IWF_REPORT=$(CHAN)/place_timing.rpt IWF_EXTRA_LIBS=)
	cat $(CHAN)/place_timing.rpt

# Partition views for the top: LEF and one timing view a corner, each in a session of its own
CHAN_VIEW_VARS = IWF_LEVEL=iwf_chan IWF_ODB=$(CHAN_RESULTS)/3_place.odb IWF_VIEWS=$(CHAN)/views
$(eval $(call signature,$(STAMPS)/iwf_chan.views,flow/scripts/write_views.tcl constraints/iwf_chan.sdc constraints/iwf.sdc,threads=$(FLOW_THREADS)))

$(CHAN)/views/iwf_chan.lef: $(CHAN_RESULTS)/3_place.odb $(STAMPS)/iwf_chan.views
	mkdir -p $(CHAN)/views
	$(call run_router,flow/scripts/write_views.tcl,$(CHAN)/views/lef.log,$(CHAN_VIEW_VARS) IWF_VIEW=lef)
	$(call run_router,flow/scripts/write_views.tcl,$(CHAN)/views/SS.log,$(CHAN_VIEW_VARS) IWF_VIEW=lib IWF_CORNER=SS)
	$(call run_router,flow/scripts/write_views.tcl,$(CHAN)/views/TT.log,$(CHAN_VIEW_VARS) IWF_VIEW=lib IWF_CORNER=TT)
	$(call run_router,flow/scripts/write_views.tcl,$(CHAN)/views/FF.log,$(CHAN_VIEW_VARS) IWF_VIEW=lib IWF_CORNER=FF)

views: $(CHAN)/views/iwf_chan.lef

# Top floorplan and placement
# Repair at the top may use the kit's delay cells (HB1xp67 to HB4xp67), which give hold repair up
# to twice the delay per area of a buffer. Most of the top's hold buffers delay the partitions'
# line inputs by the partition's whole line tree, about 200 ps each. The other weak cells
# stay barred, as in the partition.
LAYOUT_DONT_USE_iwf = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
  INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
$(eval $(call signature,$(STAMPS)/iwf.floorplan,$(TOP_FLOORPLAN_SCRIPTS) flow/iwf/config.mk constraints/iwf.sdc tools/tools.mk,threads=$(FLOW_THREADS) dont_use=$(LAYOUT_DONT_USE_iwf)))
$(eval $(call signature,$(STAMPS)/iwf.place,$(PLACE_SCRIPTS) flow/iwf/config.mk,threads=$(FLOW_THREADS) dont_use=$(LAYOUT_DONT_USE_iwf)))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/synth/iwf.v $(CHAN)/views/iwf_chan.lef $(STAMPS)/iwf.floorplan
	rm -rf $(TOP)/results $(TOP)/logs $(TOP)/reports $(TOP)/objects
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/iwf.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/iwf.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call run_layout,iwf,do-1_synth do-floorplan)

TOP_REPORT_VARS = IWF_LEVEL=iwf IWF_ODB=$(TOP_RESULTS)/3_place.odb IWF_REPORT=$(TOP)/place_timing.rpt \
  IWF_EXTRA_LIBS='$(MACRO_LIBS) $(CHAN)/views/iwf_chan_SS.lib' IWF_RC=flow/scripts/top_rc.tcl

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(STAMPS)/iwf.place
	$(call run_layout,iwf,do-place)
	$(call run_router,flow/scripts/report_place.tcl,$(TOP)/report_place.log,$(TOP_REPORT_VARS))
	cat $(TOP)/place_timing.rpt

place: $(CHAN_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb

# Placed DEFs for the early sign-off run, and their pictures
SRAM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
TOP_LEFS = $(SRAM_LEFS) $(CHAN)/views/iwf_chan.lef

$(CHAN)/iwf_chan.placed.def: $(CHAN_RESULTS)/3_place.odb
	$(call run_router,flow/scripts/write_def.tcl,$(CHAN)/write_def.log,IWF_ODB=$< IWF_DEF=$@)
	$(call run_openroad,flow/scripts/save_image.tcl,$(CHAN)/save_image.log,IWF_DEF=$@ IWF_EXTRA_LEFS= IWF_IMAGE=$(CHAN)/iwf_chan.placed.png)

$(TOP)/iwf.placed.def: $(TOP_RESULTS)/3_place.odb
	$(call run_router,flow/scripts/write_def.tcl,$(TOP)/write_def.log,IWF_ODB=$< IWF_DEF=$@)
	$(call run_openroad,flow/scripts/save_image.tcl,$(TOP)/save_image.log,IWF_DEF=$@ IWF_EXTRA_LEFS='$(TOP_LEFS)' IWF_IMAGE=$(TOP)/iwf.placed.png)

early-defs: $(CHAN)/iwf_chan.placed.def $(TOP)/iwf.placed.def

# Floorplan and scan check of both placed levels
check-floorplan: early-defs
	$(call run_openroad,scripts/check_floorplan.tcl,$(CHAN)/check_floorplan.log,IWF_LEVEL=iwf_chan IWF_DEF=$(CHAN)/iwf_chan.placed.def IWF_CONFIG=flow/iwf_chan/config.mk)
	cat $(CHAN)/check_floorplan.log | grep -E '^(PASS|FAIL|[0-9]+ passed)'
	$(call run_openroad,scripts/check_floorplan.tcl,$(TOP)/check_floorplan.log,IWF_LEVEL=iwf IWF_DEF=$(TOP)/iwf.placed.def IWF_CONFIG=flow/iwf/config.mk IWF_EXTRA_LEFS='$(TOP_LEFS)')
	cat $(TOP)/check_floorplan.log | grep -E '^(PASS|FAIL|[0-9]+ passed)'

# The same check on a partition with one line pin moved north: this target must fail
BAD_DEF = $(CHAN)/pin_on_wrong_side.def
check_bad_case = rm -f $(CHAN)/check_floorplan_bad.log && tclsh tests/cases/pin_on_wrong_side.tcl $(CHAN)/iwf_chan.placed.def $(BAD_DEF) && \
  env PROJECT_DIR=$(CURDIR) IWF_LEVEL=iwf_chan IWF_DEF=$(BAD_DEF) IWF_CONFIG=flow/iwf_chan/config.mk \
  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHAN)/check_floorplan_bad.log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|[0-9]+ passed)' $(CHAN)/check_floorplan_bad.log; exit $$status

check-floorplan-bad: $(CHAN)/iwf_chan.placed.def
	$(check_bad_case)

# The flow part of CI: both levels through placement, their DEFs and the checks
ci-flow: check-floorplan
	@if ( $(check_bad_case) ); then echo "check-floorplan-bad passed on a bad input"; exit 1; fi
	@grep -q '^FAIL pin_sides: .*line_data\[5\] on north not south' $(CHAN)/check_floorplan_bad.log || \
	  { echo "check-floorplan-bad failed for another reason"; cat $(CHAN)/check_floorplan_bad.log; exit 1; }
	@echo "check-floorplan-bad fails as it must: line_data[5] on the wrong side"

# Clock tree, routing and GDS of both levels
include flow/route.mk

CHAN_ROUTE_SETTINGS = $(call cts_settings,iwf_chan) $(call repair_settings,10,10) $(route_settings)
CHAN_PORT_REPAIR_VARS = IWF_LEVEL=iwf_chan IWF_ODB=$(CHAN_RESULTS)/5_2_route.odb IWF_EXTRA_LIBS= IWF_TOP_LAYER=M6 IWF_PORT_REACH=50 \
  IWF_HOLD_MARGIN=10 IWF_DRC_REPORT=$(CHAN)/reports/asap7/iwf_chan/base/5_route_drc.rpt
# The second M8 and M9 mesh after routing stands this far from the floorplan's straps (um)
TOP_MESH_STEP = 10.8
TOP_ROUTE_SETTINGS = $(call cts_settings,iwf) $(call repair_settings,15,10) $(route_settings)
TOP_PORT_REPAIR_VARS = IWF_LEVEL=iwf IWF_ODB=$(TOP_RESULTS)/5_2_route.odb IWF_TOP_LAYER=M7 IWF_HOLD_MARGIN=10 IWF_PORT_REACH=50 \
  'IWF_EXTRA_LIBS=$(MACRO_LIBS) $(CHAN_ROUTED_VIEWS)/iwf_chan_@CORNER@.lib' \
  IWF_DRC_REPORT=$(TOP)/reports/asap7/iwf/base/5_route_drc.rpt

$(eval $(call signature,$(STAMPS)/iwf_chan.cts,$(CTS_SCRIPTS) flow/iwf_chan/config.mk constraints/iwf_chan.sdc tools/tools.mk,threads=$(FLOW_THREADS) $(CHAN_ROUTE_SETTINGS)))
$(eval $(call signature,$(STAMPS)/iwf_chan.grt,$(GRT_SCRIPTS) flow/iwf_chan/config.mk tools/tools.mk,threads=$(FLOW_THREADS) $(CHAN_ROUTE_SETTINGS)))
$(eval $(call signature,$(STAMPS)/iwf_chan.route,flow/route.mk tools/route_repair.tcl flow/scripts/port_repair.tcl flow/iwf_chan/config.mk tools/tools.mk,threads=$(FLOW_THREADS) $(CHAN_ROUTE_SETTINGS)))

$(CHAN_RESULTS)/4_cts.odb: $(CHAN_RESULTS)/3_place.odb $(STAMPS)/iwf_chan.cts
	$(call run_layout,iwf_chan,$(CHAN_ROUTE_SETTINGS) do-cts)

$(CHAN_RESULTS)/5_1_grt.odb: $(CHAN_RESULTS)/4_cts.odb $(STAMPS)/iwf_chan.grt
	$(call run_layout,iwf_chan,$(CHAN_ROUTE_SETTINGS) do-5_1_grt)

# Detailed routing, then the repair at the ports in a session of its own, then fill
$(CHAN_RESULTS)/5_route.odb: $(CHAN_RESULTS)/5_1_grt.odb $(STAMPS)/iwf_chan.route
	$(call run_layout,iwf_chan,$(CHAN_ROUTE_SETTINGS) do-5_2_route)
	$(call run_router,flow/scripts/port_repair.tcl,$(CHAN)/port_repair.log,$(CHAN_PORT_REPAIR_VARS))
	grep '^port_repair' $(CHAN)/port_repair.log
	$(call run_layout,iwf_chan,$(CHAN_ROUTE_SETTINGS) do-5_3_fillcell do-5_route do-5_route.sdc)

$(CHAN_RESULTS)/6_final.gds: $(CHAN_RESULTS)/5_route.odb
	$(call run_layout,iwf_chan,$(CHAN_ROUTE_SETTINGS) do-finish do-gds)

$(CHAN)/iwf_chan.final.def: $(CHAN_RESULTS)/6_final.gds
	cp $(CHAN_RESULTS)/6_final.def $@
	cp $(CHAN_RESULTS)/6_final.gds $(CHAN)/iwf_chan.final.gds

# Views of the routed partition for the top, each corner in a session of its own
CHAN_ROUTED_VIEWS = $(CHAN)/views_routed
CHAN_ROUTED_VIEW_VARS = IWF_LEVEL=iwf_chan IWF_ODB=$(CHAN_RESULTS)/6_final.odb IWF_VIEWS=$(CHAN_ROUTED_VIEWS) IWF_PARASITICS=extracted

$(CHAN_ROUTED_VIEWS)/iwf_chan.lef: $(CHAN)/iwf_chan.final.def $(STAMPS)/iwf_chan.views
	mkdir -p $(CHAN_ROUTED_VIEWS)
	$(call run_router,flow/scripts/write_views.tcl,$(CHAN_ROUTED_VIEWS)/lef.log,$(CHAN_ROUTED_VIEW_VARS) IWF_VIEW=lef)
	$(call run_router,flow/scripts/write_views.tcl,$(CHAN_ROUTED_VIEWS)/SS.log,$(CHAN_ROUTED_VIEW_VARS) IWF_VIEW=lib IWF_CORNER=SS)
	$(call run_router,flow/scripts/write_views.tcl,$(CHAN_ROUTED_VIEWS)/TT.log,$(CHAN_ROUTED_VIEW_VARS) IWF_VIEW=lib IWF_CORNER=TT)
	$(call run_router,flow/scripts/write_views.tcl,$(CHAN_ROUTED_VIEWS)/FF.log,$(CHAN_ROUTED_VIEW_VARS) IWF_VIEW=lib IWF_CORNER=FF)
	grep -h 'write_views' $(CHAN_ROUTED_VIEWS)/*.log
	@if ! diff <(grep -E '^ *PIN ' $(CHAN)/views/iwf_chan.lef) <(grep -E '^ *PIN ' $@) > /dev/null; then \
	  echo "routed partition LEF has other pins than the placed one"; exit 1; fi

# Top: clock tree to GDS with the routed partition
# The top keeps the placed partition's LEF, whose pins the routed one repeats, and times the
# partition by its routed views from the tree on.
TOP_ROUTE_SETTINGS += 'WC_MACRO_LIBS=$(SRAM_VIEW_LIBS) $(abspath $(CHAN_ROUTED_VIEWS))/iwf_chan_SS.lib' \
  'BC_MACRO_LIBS=$(SRAM_VIEW_LIBS) $(abspath $(CHAN_ROUTED_VIEWS))/iwf_chan_FF.lib' \
  ADDITIONAL_GDS=$(abspath $(CHAN))/iwf_chan.final.gds \
  PRE_FINAL_REPORT_TCL=$(abspath flow/scripts/final_pre.tcl)
SRAM_VIEW_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

$(eval $(call signature,$(STAMPS)/iwf.cts,$(CTS_SCRIPTS) flow/scripts/top_clocks.tcl flow/iwf/config.mk constraints/iwf.sdc tools/tools.mk,threads=$(FLOW_THREADS) $(TOP_ROUTE_SETTINGS)))
$(eval $(call signature,$(STAMPS)/iwf.grt,$(GRT_SCRIPTS) flow/iwf/config.mk tools/tools.mk,threads=$(FLOW_THREADS) $(TOP_ROUTE_SETTINGS)))
$(eval $(call signature,$(STAMPS)/iwf.route,flow/route.mk tools/route_repair.tcl flow/scripts/port_repair.tcl flow/scripts/top_reset_branch.tcl flow/scripts/top_mesh.tcl flow/iwf/config.mk tools/tools.mk,threads=$(FLOW_THREADS) $(TOP_ROUTE_SETTINGS) mesh=$(TOP_MESH_STEP)))

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(CHAN_ROUTED_VIEWS)/iwf_chan.lef $(STAMPS)/iwf.cts
	$(call run_layout,iwf,$(TOP_ROUTE_SETTINGS) do-cts)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(STAMPS)/iwf.grt
	$(call run_layout,iwf,$(TOP_ROUTE_SETTINGS) do-5_1_grt)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(STAMPS)/iwf.route
	$(call run_layout,iwf,$(TOP_ROUTE_SETTINGS) do-5_2_route)
	$(call run_router,flow/scripts/port_repair.tcl,$(TOP)/port_repair.log,$(TOP_PORT_REPAIR_VARS))
	grep '^port_repair' $(TOP)/port_repair.log
	$(call run_router,flow/scripts/top_reset_branch.tcl,$(TOP)/top_reset_branch.log,$(TOP_PORT_REPAIR_VARS))
	grep '^top_reset_branch' $(TOP)/top_reset_branch.log
	$(call run_router,flow/scripts/top_mesh.tcl,$(TOP)/top_mesh.log,IWF_ODB=$(TOP_RESULTS)/5_2_route.odb IWF_MESH_STEP=$(TOP_MESH_STEP))
	grep '^top_mesh' $(TOP)/top_mesh.log
	$(call run_layout,iwf,$(TOP_ROUTE_SETTINGS) do-5_3_fillcell do-5_route do-5_route.sdc)

# The final report's set-up makes the closing ECO (flow/scripts/top_eco.tcl) on the routed database
$(eval $(call signature,$(STAMPS)/iwf.finish,flow/scripts/final_pre.tcl flow/scripts/top_eco.tcl))

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(STAMPS)/iwf.finish
	$(call run_layout,iwf,$(TOP_ROUTE_SETTINGS) do-finish do-gds)
	grep '^top_eco' $(TOP)/logs/asap7/iwf/base/6_report.log

$(TOP)/iwf.final.def: $(TOP_RESULTS)/6_final.gds
	cp $(TOP_RESULTS)/6_final.def $@
	cp $(TOP_RESULTS)/6_final.gds $(TOP)/iwf.final.gds

cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route: route-chan $(TOP)/iwf.final.def

views-routed: $(CHAN_ROUTED_VIEWS)/iwf_chan.lef
cts-chan: $(CHAN_RESULTS)/4_cts.odb
grt-chan: $(CHAN_RESULTS)/5_1_grt.odb
route-chan: $(CHAN)/iwf_chan.final.def

clean-flow:
	rm -rf $(FLOW_BUILD)

# Router DRC of a routed level: the flow's report must exist and list no violation
check_router_drc = python3 scripts/check_router_drc.py $(1)

.PHONY: check-router-drc
check-router-drc: route
	$(call check_router_drc,$(CHAN)/reports/asap7/iwf_chan/base/5_route_drc.rpt)
	$(call check_router_drc,$(TOP)/reports/asap7/iwf/base/5_route_drc.rpt)

# Whole sign-off of both levels, each in a run of its own, and the project's own checks
# The partition is signed off first, since the top reads its report. Every run is made even
# after a failure, and the target fails at the end if any did.
# The first whole run of a level's new layout writes its figures into runs/signoff.csv
# (SIGNOFF_CHAN_ARGS or SIGNOFF_TOP_ARGS = --record), which later runs are held to.
SIGNOFF_BUILD = build/signoff
SIGNOFF_THREADS = 4
SIGNOFF_CHAN_THREADS = $(SIGNOFF_THREADS)
SIGNOFF_TOP_THREADS = $(SIGNOFF_THREADS)
SIGNOFF_CHAN_ARGS =
SIGNOFF_TOP_ARGS =
SIGNOFF_OWN_CHECKS = check-router-drc check-layout check-layout-bad check-scan-shift check-scan-shift-bad \
  check-reset-x check-reset-x-bad check-reset-split check-reset-split-bad check-equiv-final check-equiv-bad check-equiv-top check-equiv-top-bad \
  check-pins check-pins-bad bench-inside bench-inside-bad check-loop check-loop-bad check-store-cfg check-store-cfg-bad

.PHONY: signoff own-checks
own-checks:
	@failed=0; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "own checks: $$failed failed"; [ $$failed -eq 0 ]

signoff: route
	@failed=0; \
	signoff run signoff/iwf_chan.toml -j $(SIGNOFF_CHAN_THREADS) $(SIGNOFF_CHAN_ARGS) --out $(SIGNOFF_BUILD)/iwf_chan || failed=$$((failed + 1)); \
	signoff run signoff/iwf.toml -j $(SIGNOFF_TOP_THREADS) $(SIGNOFF_TOP_ARGS) --out $(SIGNOFF_BUILD)/iwf || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory own-checks || failed=$$((failed + 1)); \
	echo "signoff: $$failed failed"; [ $$failed -eq 0 ]

# The project's own checks and the CI targets, kept in files of their own
-include checks.mk ci.mk layout_checks.mk tools/equiv.mk handoff_pins.mk hold_record.mk handoff.mk
