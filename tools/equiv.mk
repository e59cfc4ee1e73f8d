# Equivalence of the netlists with their RTL

.PHONY: check-equiv check-equiv-final check-equiv-bad check-equiv-top check-equiv-top-bad

FLOW_BUILD ?= build/flow
CHAN_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/chan/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/chan/iwf_chan.sv

GATESYN ?= gatesyn
GATESYN_REF ?= $(GATESYN) ref
EQCHECK ?= eqcheck --config

# The checker refuses a path through a link, so work in the real folder of build/.
EQUIV_BUILD := $(shell readlink -f build)/equiv
EQUIV_THREADS = 4
EQUIV_WALL = 570
EQUIV_TIMEOUT = 630

EQUIV_CHAN_SYNTH = $(FLOW_BUILD)/iwf_chan/synth/iwf_chan.v
EQUIV_CHAN_FINAL = $(FLOW_BUILD)/iwf_chan/results/asap7/iwf_chan/base/6_final.v
EQUIV_TOP_SYNTH = $(FLOW_BUILD)/iwf/synth/iwf.v
EQUIV_TOP_FINAL = $(FLOW_BUILD)/iwf/results/asap7/iwf/base/6_final.v

CHAN_CLOCKS = core_clk line_clk
TOP_CLOCKS = core_clk line0_clk line1_clk line2_clk line3_clk xc_clk ref_clk ring_clk

# Synthesis with its inner stages, which guide the proof: $(1) work folder, $(2) top, $(3) RTL,
# $(4) SDC, $(5) parameters, $(6) black boxes, $(7) the flow's netlist
# The flow's own script runs with -stages added to its synthesize command, and the stages are used
# only where its netlist matches the flow's byte for byte.
define equiv_stages
	@echo "equiv: synthesis of $(2) with stages in $(1)/synth"
	rm -rf $(1)/synth $(1)/in/st
	mkdir -p $(1)/synth $(1)/in
	IWF_TOP='$(2)' IWF_SYNTH_DIR='$(1)/synth' IWF_THREADS='$(EQUIV_THREADS)' \
	IWF_CELL_LIBS='$(SLOW_CELL_LIBS)' IWF_MACRO_LIBS='$(MACRO_LIBS)' \
	IWF_RTL='$(abspath $(3))' IWF_SDC='$(abspath $(4))' IWF_PARAMS='$(5)' IWF_BLACKBOXES='$(6)' \
	$(GATESYN) -e 'rename synthesize flow_synthesize' \
	  'proc synthesize {args} {flow_synthesize {*}$$args -stages $(1)/synth/stages}' \
	  'source tools/synth.tcl' > $(1)/synth/synth.log 2>&1 || tail -5 $(1)/synth/synth.log
	if cmp -s $(1)/synth/$(2).v $(7); then cp -r $(1)/synth/stages $(1)/in/st; \
	  echo "equiv: $(7) is the netlist of these stages"; \
	  else echo "equiv: $(7) is not the netlist of this synthesis, so the stages are left out"; fi
endef

# Reference of the RTL: $(1) work folder, $(2) top, $(3) RTL, $(4) libraries, $(5) more options
define equiv_reference
	rm -f $(1)/in/ref.v $(1)/in/ref.v.boxes $(1)/in/ref.findings
	mkdir -p $(1)/in
	@echo "equiv: writing the reference of $(2) in $(1)/in"
	$(GATESYN_REF) --top $(2) $(foreach lib,$(4),--lib $(lib)) --threads $(EQUIV_THREADS) \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(5) $(3) > $(1)/reference.log 2>&1 || \
	  { tail -5 $(1)/reference.log; echo "equiv: no reference in $(1)"; }
	@echo "equiv: findings by kind: $$(cut -d' ' -f1 $(1)/in/ref.findings 2>/dev/null | sort | uniq -c | tr -s ' \n' ' ')"
endef

# Job file: $(1) work folder, $(2) top, $(3) clocks, $(4) libraries, then extra lines
# The reference reads past the end of some per-service arrays as x (SV-276), so x is a don't-care.
# With several clocks the pulse and crossing guards cannot run, so control_rule is off.
define equiv_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$$(printf "'%s', " $(4) | sed 's/, $$//')]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [$$(printf "'%s', " $(3) | sed 's/, $$//')]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  "report_json: report.json" \
	  $(5) > $(1)/job.yaml
endef

EQUIV_RUN = python3 scripts/equiv/run_proofs.py --command '$(EQCHECK)' --timeout $(EQUIV_TIMEOUT)

# Partition: synthesized netlist
check-equiv:
	rm -rf $(EQUIV_BUILD)/synth
	mkdir -p $(EQUIV_BUILD)/synth/in
	$(call equiv_reference,$(EQUIV_BUILD)/synth,iwf_chan,$(CHAN_RTL),$(SLOW_CELL_LIBS),)
	cp $(EQUIV_CHAN_SYNTH) $(EQUIV_BUILD)/synth/in/net.v || echo "equiv: no synthesized netlist"
	$(call equiv_job,$(EQUIV_BUILD)/synth,iwf_chan,$(CHAN_CLOCKS),$(SLOW_CELL_LIBS),)
	$(EQUIV_RUN) --work $(EQUIV_BUILD)/synth synth:job.yaml:equal

# Routed netlist, without the scan outputs, guided by the stages of its synthesis
# $(1) work folder, $(2) top, $(3) RTL, $(4) SDC, $(5) parameters, $(6) black boxes,
# $(7) synthesized netlist, $(8) routed netlist, $(9) clocks, $(10) libraries
define equiv_routed
	$(call equiv_stages,$(1),$(2),$(3),$(4),$(5),$(6),$(7))
	$(call equiv_reference,$(1),$(2),$(3),$(10),$(foreach box,$(6),--blackbox $(box)) --remove-port scan_out)
	python3 scripts/equiv/remove_port.py $(8) $(1)/routed.v \
	  --module $(2) --port scan_out || echo "equiv: scan_out not removed"
	$(call equiv_job,$(1),$(2),$(9),$(10),"hints: ['in/st']")
endef

# Copy of a routed netlist with one AND gate before an output register made an OR, an OR an AND,
# or failing both an inverter a buffer, of the same threshold flavour: $(1) work folder,
# $(2) libraries
define equiv_bad_copy
	python3 tests/cases/equiv_and_made_or.py $(1)/routed.v $(1)/in/net.v \
	  --from-cell AND2x2 --to-cell OR2x2 --from-cell AND2x4 --to-cell OR2x4 \
	  --from-cell OR2x2 --to-cell AND2x2 --from-cell AND3x1 --to-cell OR3x1 --from-cell OR3x1 --to-cell AND3x1 \
	  --from-cell INVx1 --to-cell BUFx2 \
	  $(foreach lib,$(2),--lib $(lib)) --boxes $(1)/in/ref.v.boxes || echo "equiv: no gate changed"
endef

equiv_chan_routed = $(call equiv_routed,$(1),iwf_chan,$(CHAN_RTL),constraints/iwf_chan.sdc,$(CHAN_PARAMS),,$(EQUIV_CHAN_SYNTH),$(EQUIV_CHAN_FINAL),$(CHAN_CLOCKS),$(SLOW_CELL_LIBS))
equiv_top_routed = $(call equiv_routed,$(1),iwf,$(TOP_RTL),constraints/iwf.sdc,,iwf_chan,$(EQUIV_TOP_SYNTH),$(EQUIV_TOP_FINAL),$(TOP_CLOCKS),$(SLOW_CELL_LIBS) $(MACRO_LIBS))

# Partition: routed netlist
check-equiv-final:
	rm -rf $(EQUIV_BUILD)/final
	$(call equiv_chan_routed,$(EQUIV_BUILD)/final)
	mv $(EQUIV_BUILD)/final/routed.v $(EQUIV_BUILD)/final/in/net.v || echo "equiv: no routed netlist"
	$(EQUIV_RUN) --work $(EQUIV_BUILD)/final final:job.yaml:equal

# Partition: the same job on a routed copy with one gate changed, which must end with a difference
check-equiv-bad:
	rm -rf $(EQUIV_BUILD)/bad
	$(call equiv_chan_routed,$(EQUIV_BUILD)/bad)
	$(call equiv_bad_copy,$(EQUIV_BUILD)/bad,$(SLOW_CELL_LIBS))
	$(EQUIV_RUN) --work $(EQUIV_BUILD)/bad bad:job.yaml:different

# Top: routed netlist, with the partitions as black boxes and the SRAMs compared at their pins
check-equiv-top:
	rm -rf $(EQUIV_BUILD)/top
	$(call equiv_top_routed,$(EQUIV_BUILD)/top)
	mv $(EQUIV_BUILD)/top/routed.v $(EQUIV_BUILD)/top/in/net.v || echo "equiv: no routed netlist"
	$(EQUIV_RUN) --work $(EQUIV_BUILD)/top top:job.yaml:equal

check-equiv-top-bad:
	rm -rf $(EQUIV_BUILD)/top_bad
	$(call equiv_top_routed,$(EQUIV_BUILD)/top_bad)
	$(call equiv_bad_copy,$(EQUIV_BUILD)/top_bad,$(SLOW_CELL_LIBS) $(MACRO_LIBS))
	$(EQUIV_RUN) --work $(EQUIV_BUILD)/top_bad top_bad:job.yaml:different
