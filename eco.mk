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
$(eval $(call signature,$(ECO_STAMPS)/iwf_chan.synth,$(ECO_SRC)/applied.txt constraints/iwf_chan.sdc tools/synth.tcl tools/tools.mk,$(CHAN_PARAMS) $(CHAN_RTL)))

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
  IWF_REFERENCE_NETLIST=$(ECO_CHAN)/synth/iwf_chan.v IWF_ECO_ODB=$(ECO_CHAN_RESULTS)/5_route.odb \
  IWF_DRC_REPORT=$(ECO_CHAN)/reports/asap7/iwf_chan/base/5_route_drc.rpt 'IWF_FILL_CELLS=$(ECO_FILL_CELLS)'
$(eval $(call signature,$(ECO_STAMPS)/iwf_chan.eco,$(ECO_PATCH)/lof_count_patch.v $(ECO_CHAN)/synth/iwf_chan.v \
  eco/chan_lof_count.tcl constraints/iwf_chan.sdc eco.mk tools/tools.mk,threads=$(FLOW_THREADS)))

$(ECO_CHAN_RESULTS)/5_route.odb: $(CHAN_RESULTS)/6_final.odb $(ECO_PATCH)/lof_count_patch.v $(ECO_CHAN)/synth/iwf_chan.v \
  $(ECO_STAMPS)/iwf_chan.eco
	rm -rf $(ECO_CHAN)/results $(ECO_CHAN)/logs $(ECO_CHAN)/reports $(ECO_CHAN)/objects
	mkdir -p $(ECO_CHAN_RESULTS) $(ECO_CHAN)/reports/asap7/iwf_chan/base $(ECO_CHAN)/logs/asap7/iwf_chan/base
	cp $(ECO_CHAN)/synth/iwf_chan.v $(ECO_CHAN_RESULTS)/1_2_yosys.v
	cp constraints/iwf_chan.sdc $(ECO_CHAN_RESULTS)/1_2_yosys.sdc
	cp $(CHAN_RESULTS)/5_route.sdc $(ECO_CHAN_RESULTS)/5_route.sdc
	$(call run_router,eco/chan_lof_count.tcl,$(ECO_CHAN)/logs/asap7/iwf_chan/base/5_4_eco.log,$(ECO_CHAN_VARS))
	grep -E '^(eco|scan_stitch):' $(ECO_CHAN)/logs/asap7/iwf_chan/base/5_4_eco.log | grep -v ' D setup '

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
# Ports, pins and outline of the partition are frozen, so the top's layout stands as routed.
# Its GDS is merged again with the ECO partition's, and sign-off times it with the new views;
# a top ECO of its own follows only where those call for one.
ECO_TOP_COPIES = 6_final.def 6_final.odb 6_final.v 6_final.spef 6_final.sdc 1_2_yosys.v 1_2_yosys.sdc

$(ECO_TOP)/iwf.final.def: $(TOP)/iwf.final.def $(ECO_CHAN)/iwf_chan.final.def
	rm -rf $(ECO_TOP)/results $(ECO_TOP)/logs $(ECO_TOP)/reports $(ECO_TOP)/objects $(ECO_TOP)/synth
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP)/synth
	cp $(foreach file,$(ECO_TOP_COPIES),$(TOP_RESULTS)/$(file)) $(ECO_TOP_RESULTS)/
	cp $(TOP)/synth/iwf.v $(ECO_TOP)/synth/iwf.v
	$(call run_layout_in,iwf,$(ECO_TOP),ADDITIONAL_GDS=$(abspath $(ECO_CHAN))/iwf_chan.final.gds do-gds)
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/iwf.final.gds
	cp $(TOP)/iwf.final.def $@

.PHONY: eco-top eco
eco-top: $(ECO_TOP)/iwf.final.def
eco: eco-chan eco-chan-views eco-top
