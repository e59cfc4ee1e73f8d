# Equivalence of the partition's netlists with its RTL

.PHONY: check-equiv check-equiv-placed check-equiv-bad

FLOW_BUILD ?= build/flow
CHAN_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/chan/*.sv))

GATESYN_REF ?= gatesyn ref
EQCHECK ?= eqcheck --config

# The checker refuses a path through a link, so work in the real folder of build/.
EQUIV_BUILD := $(shell readlink -f build)/equiv
EQUIV_THREADS = 4
EQUIV_WALL = 900
EQUIV_TIMEOUT = 1000

EQUIV_SYNTH_NETLIST = $(FLOW_BUILD)/iwf_chan/synth/iwf_chan.v
EQUIV_PLACED_ODB = $(FLOW_BUILD)/iwf_chan/results/asap7/iwf_chan/base/3_place.odb

# Reference of the partition's RTL: $(1) work folder, $(2) more options
define equiv_reference
	rm -f $(1)/in/ref.v $(1)/in/ref.v.boxes $(1)/in/ref.findings
	mkdir -p $(1)/in
	@echo "equiv: writing the reference in $(1)/in"
	$(GATESYN_REF) --top iwf_chan $(foreach lib,$(SLOW_CELL_LIBS),--lib $(lib)) --threads $(EQUIV_THREADS) \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(2) $(CHAN_RTL) > $(1)/reference.log 2>&1 || \
	  { tail -5 $(1)/reference.log; echo "equiv: no reference in $(1)"; }
	@echo "equiv: findings by kind: $$(cut -d' ' -f1 $(1)/in/ref.findings 2>/dev/null | sort | uniq -c | tr -s ' \n' ' ')"
endef

# Job file: $(1) work folder, then extra lines
# The reference reads past the end of some per-service arrays as x (SV-276), so x is a don't-care.
# With two clocks the pulse and crossing guards cannot run, so control_rule is off.
define equiv_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'iwf_chan'" \
	  "verilog_design2_top: 'iwf_chan'" \
	  "liberty_files: [$$(printf "'%s', " $(SLOW_CELL_LIBS) | sed 's/, $$//')]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'line_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  "report_json: report.json" \
	  $(2) > $(1)/job.yaml
endef

EQUIV_RUN = python3 scripts/equiv/run_proofs.py --command '$(EQCHECK)' --timeout $(EQUIV_TIMEOUT)

# Synthesized netlist
check-equiv:
	rm -rf $(EQUIV_BUILD)/synth
	mkdir -p $(EQUIV_BUILD)/synth/in
	$(call equiv_reference,$(EQUIV_BUILD)/synth,)
	cp $(EQUIV_SYNTH_NETLIST) $(EQUIV_BUILD)/synth/in/net.v || echo "equiv: no synthesized netlist"
	$(call equiv_job,$(EQUIV_BUILD)/synth,)
	$(EQUIV_RUN) --work $(EQUIV_BUILD)/synth synth:job.yaml:equal

# Placed and stitched netlist, without the scan outputs
# Tap cells have no pins and no library view, so they are dropped.
check-equiv-placed: FLOW_THREADS = $(EQUIV_THREADS)
check-equiv-placed:
	rm -rf $(EQUIV_BUILD)/placed
	mkdir -p $(EQUIV_BUILD)/placed/in
	$(call equiv_reference,$(EQUIV_BUILD)/placed,--remove-port scan_out)
	( $(call run_router,scripts/equiv/write_netlist.tcl,$(EQUIV_BUILD)/placed/write_netlist.log,\
	  IWF_ODB=$(EQUIV_PLACED_ODB) IWF_NETLIST=$(EQUIV_BUILD)/placed/placed.v) ) || echo "equiv: no placed netlist"
	python3 scripts/equiv/remove_port.py $(EQUIV_BUILD)/placed/placed.v $(EQUIV_BUILD)/placed/in/net.v \
	  --module iwf_chan --port scan_out || echo "equiv: scan_out not removed"
	$(call equiv_job,$(EQUIV_BUILD)/placed,"ignored_cells: ['TAPCELL_ASAP7_75t_L']")
	$(EQUIV_RUN) --work $(EQUIV_BUILD)/placed placed:job.yaml:equal

# Synthesized netlist with one AND gate made an OR, which must be found
check-equiv-bad:
	rm -rf $(EQUIV_BUILD)/bad
	mkdir -p $(EQUIV_BUILD)/bad/in
	$(call equiv_reference,$(EQUIV_BUILD)/bad,)
	python3 scripts/equiv/change_gate.py $(EQUIV_SYNTH_NETLIST) $(EQUIV_BUILD)/bad/in/net.v \
	  --from-cell AND2x2_ASAP7_75t_R --to-cell OR2x2_ASAP7_75t_R || echo "equiv: no gate changed"
	$(call equiv_job,$(EQUIV_BUILD)/bad,)
	$(EQUIV_RUN) --work $(EQUIV_BUILD)/bad bad:job.yaml:different
