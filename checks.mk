# Checks that sign-off does not make

.PHONY: check-reset-x check-reset-x-bad check-reset-split check-reset-split-bad check-scan-shift check-scan-shift-bad

CHECKS_BUILD = build/checks
CHECKS_THREADS = 3
FLOW_BUILD ?= build/flow

# Four-state reset check of the top RTL
RESET_X_DESIGN = designs/iwf.json
RESET_X_SOURCE_ROOT = .
RESET_X_ARGS = --simulator '$(call simulate,{files},{top},$(CHECKS_THREADS))' \
  --design $(RESET_X_DESIGN) --models sim --scripts scripts/reset_x

check-reset-x:
	python3 scripts/reset_x/reset_x.py $(RESET_X_ARGS) --work $(CHECKS_BUILD)/reset_x

# The same check with the merge's read select left out of reset: this target must see it fail
RESET_X_BAD = $(CHECKS_BUILD)/reset_x_bad

check-reset-x-bad:
	@mkdir -p $(RESET_X_BAD)
	@python3 scripts/reset_x/reset_x.py $(RESET_X_ARGS) --work $(RESET_X_BAD) \
	  --patch tests/cases/reset_x_merge_select.patch --source-root $(RESET_X_SOURCE_ROOT) > $(RESET_X_BAD)/check.log 2>&1; \
	status=$$?; cat $(RESET_X_BAD)/check.log; \
	if [ $$status -eq 0 ]; then echo "check-reset-x-bad: the check passed on a bad input"; exit 1; fi; \
	grep -q '^FAIL reset_x_tb.top_osu_valid: unknown' $(RESET_X_BAD)/check.log || \
	  { echo "check-reset-x-bad: the check failed for another reason"; exit 1; }; \
	echo "check-reset-x-bad: the check fails as it must, osu_valid is unknown after reset"

# Resets on the edge at which the core takes an access
# The bench runs line_reset_split, ring_reset_split and ref_reset_split under tb/iwf_tb_inside.sv,
# which sets the values that a split edge leaves wherever a register outside a reset's clear still
# decides on its asynchronous assertion. $(1) work folder, $(2) source root, $(3) expected verdict
RESET_SPLIT_TESTS = line_reset_split ring_reset_split ref_reset_split
RESET_SPLIT_THREADS = 1

define reset_split_runs
	@rm -rf $(1) && mkdir -p $(1)
	@python3 -c 'import json; d = json.load(open("designs/iwf.json")); \
	  print("\n".join(dict.fromkeys(d["files"] + d["bench"]["files"])))' | sed 's|^|$(2)/|' > $(1)/files.f
	@echo $(2)/sim/ICGx1_ASAP7_75t_R.sv >> $(1)/files.f
	@echo $(2)/tb/iwf_tb_inside.sv >> $(1)/files.f
	@for test in $(RESET_SPLIT_TESTS); do \
	  ( $(call simulate,$(1)/files.f,iwf_tb_inside,$(RESET_SPLIT_THREADS),+test=$$test) > $(1)/$$test.log 2>&1; \
	    echo "exit $$?" >> $(1)/$$test.log ) & \
	done; wait; \
	failed=0; \
	for test in $(RESET_SPLIT_TESTS); do \
	  if grep -q '^BENCH PASS' $(1)/$$test.log && grep -q '^exit 0' $(1)/$$test.log; then verdict=pass; else verdict=fail; fi; \
	  grep -h 'inside: .* \(seen\|split\) ' $(1)/$$test.log || true; \
	  echo "$(notdir $(1)) $$test: $$verdict (expected $(3))"; \
	  [ $$verdict = $(3) ] || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]
endef

RESET_SPLIT = $(CHECKS_BUILD)/reset_split

check-reset-split:
	$(call reset_split_runs,$(RESET_SPLIT)/rtl,.,pass)

# The same runs with the held copies taken straight from the synchronizers: every run must fail
check-reset-split-bad:
	@rm -rf $(RESET_SPLIT)/bad_src && mkdir -p $(RESET_SPLIT)/bad_src
	@cp -r rtl model tb sim $(RESET_SPLIT)/bad_src/
	@patch --no-backup-if-mismatch -s -p1 -d $(RESET_SPLIT)/bad_src < tests/cases/reset_split_async_held.patch
	$(call reset_split_runs,$(RESET_SPLIT)/bad,$(RESET_SPLIT)/bad_src,fail)

# Scan shift through every chain of both placed levels
SCAN_SHIFT_BUILD = $(CHECKS_BUILD)/scan_shift
SCAN_SHIFT_ARGS = --simulator '$(call simulate,{files},{top},$(CHECKS_THREADS),$(SIMULATOR_UNTIMED))' \
  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --scripts scripts/scan_shift \
  --macro-models sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv \
  --chan-logs '$(FLOW_BUILD)/iwf_chan/logs/asap7/iwf_chan/base/*.log' \
  --top-logs '$(FLOW_BUILD)/iwf/logs/asap7/iwf/base/*.log'

# Write the netlist of a placed level, or leave none: $(1) level
# An ECO adds registers to the chains after routing, so its checks take the final database.
SCAN_SHIFT_STAGE = 3_place
define write_placed_netlist
	@rm -f $(SCAN_SHIFT_BUILD)/$(1).v
	@( $(call run_router,scripts/scan_shift/write_netlist.tcl,$(SCAN_SHIFT_BUILD)/$(1).netlist.log,\
	  IWF_ODB=$(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/$(SCAN_SHIFT_STAGE).odb IWF_NETLIST=$(SCAN_SHIFT_BUILD)/$(1).v) ) || \
	  echo "scan_shift: no placed netlist of $(1)"
endef

check-scan-shift check-scan-shift-bad: FLOW_THREADS = $(CHECKS_THREADS)

check-scan-shift:
	@mkdir -p $(SCAN_SHIFT_BUILD)
	$(call write_placed_netlist,iwf_chan)
	$(call write_placed_netlist,iwf)
	python3 scripts/scan_shift/scan_shift.py $(SCAN_SHIFT_ARGS) --work $(SCAN_SHIFT_BUILD) \
	  --chan-netlist $(SCAN_SHIFT_BUILD)/iwf_chan.v --top-netlist $(SCAN_SHIFT_BUILD)/iwf.v

# The partition with chain 5 cut halfway: this target must see that chain fail
SCAN_SHIFT_BAD = $(SCAN_SHIFT_BUILD)/bad

check-scan-shift-bad:
	@mkdir -p $(SCAN_SHIFT_BAD)
	$(call write_placed_netlist,iwf_chan)
	python3 tests/cases/scan_shift_cut_chain.py $(SCAN_SHIFT_BUILD)/iwf_chan.v $(SCAN_SHIFT_BAD)/iwf_chan.v 5
	@python3 scripts/scan_shift/scan_shift.py $(SCAN_SHIFT_ARGS) --work $(SCAN_SHIFT_BAD) --levels iwf_chan \
	  --chan-netlist $(SCAN_SHIFT_BAD)/iwf_chan.v --top-netlist none > $(SCAN_SHIFT_BAD)/check.log 2>&1; \
	status=$$?; grep -v '^PASS' $(SCAN_SHIFT_BAD)/check.log; \
	if [ $$status -eq 0 ]; then echo "check-scan-shift-bad: the check passed on a bad input"; exit 1; fi; \
	grep -q '^FAIL iwf_chan chain 5 scan_out\[5\]: trace broken' $(SCAN_SHIFT_BAD)/check.log && \
	  [ "$$(grep -c '^FAIL iwf_chan chain' $(SCAN_SHIFT_BAD)/check.log)" -eq 1 ] || \
	  { echo "check-scan-shift-bad: the check failed for another reason"; exit 1; }; \
	echo "check-scan-shift-bad: the check fails as it must, on chain 5 alone"

# Bench with checks inside the partitions
# tb/iwf_tb_inside.sv wraps the bench: it requires that each LOF_COUNT run reached the cycles it
# is built for (a write in the cycle of a loss, a loss on the edge of a line reset, an access in
# the first cycle after each reset), deposits a count near saturation for lof_saturation, and
# for lof_line_reset resets line 0 on the edge after it clears in_frame, as a split reset tree does.
# Sign-off's bench runs the bench alone, without the wrapper. The bad input: lof_count fails under
# the wrapper on a copy of the RTL in which a loss wins over a write.
.PHONY: bench-inside bench-inside-bad
INSIDE_BUILD = $(CHECKS_BUILD)/inside
INSIDE_TESTS = lof_count lof_edges lof_saturation lof_line_reset
INSIDE_THREADS = 2
inside_bench_files = python3 -c 'import json, sys; d = json.load(open("designs/iwf.json")); \
  fs = list(dict.fromkeys(d["files"] + d["bench"]["files"])); print("\n".join(fs))'

# Run the wrapped bench: $(1) folder, $(2) source root, $(3) runs, $(4) pass or fail as the expected verdict
define inside_bench_runs
	rm -rf $(1) && mkdir -p $(1)
	$(inside_bench_files) | sed 's|^|$(2)/|' > $(1)/files.f
	echo $(2)/sim/ICGx1_ASAP7_75t_R.sv >> $(1)/files.f
	echo $(2)/tb/iwf_tb_inside.sv >> $(1)/files.f
	@for test in $(3); do \
	  ( $(call simulate,$(1)/files.f,iwf_tb_inside,$(INSIDE_THREADS),+test=$$test) > $(1)/$$test.log 2>&1; \
	    echo "exit $$?" >> $(1)/$$test.log ) & \
	done; wait; \
	failed=0; \
	for test in $(3); do \
	  if grep -q '^BENCH PASS' $(1)/$$test.log && grep -qx 'exit 0' $(1)/$$test.log; then verdict=pass; else verdict=fail; fi; \
	  grep -h 'inside: .* seen' $(1)/$$test.log || true; \
	  echo "$(notdir $(1)) $$test: $$verdict (expected $(4))"; \
	  [ $$verdict = $(4) ] || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]
endef

bench-inside:
	$(call inside_bench_runs,$(INSIDE_BUILD)/rtl,$(CURDIR),$(INSIDE_TESTS),pass)

bench-inside-bad:
	rm -rf $(INSIDE_BUILD)/mutant_src && mkdir -p $(INSIDE_BUILD)/mutant_src
	cp -r rtl sim model tb $(INSIDE_BUILD)/mutant_src/
	patch --no-backup-if-mismatch -p1 -d $(INSIDE_BUILD)/mutant_src < tests/cases/lof_count_loss_wins.patch
	$(call inside_bench_runs,$(INSIDE_BUILD)/mutant,$(abspath $(INSIDE_BUILD)/mutant_src),lof_count,fail)
# Fill-to-rate loop runs at 16 services, and on a copy of the partition at 40
# The bench finds SERVICES from LOOP_SCALE's reset value, so only the partition's default changes.
.PHONY: check-loop check-loop-bad

LOOP_BUILD = $(CHECKS_BUILD)/loop
LOOP_SOURCE = $(CURDIR)
LOOP_RUNS = take_away load_step
LOOP_THREADS = 2
loop_files = python3 -c 'import json; d = json.load(open("designs/iwf.json")); \
  print("\n".join(d["files"] + d["bench"]["files"] + ["sim/ICGx1_ASAP7_75t_R.sv"]))'

check-loop:
	rm -rf $(LOOP_BUILD) && mkdir -p $(LOOP_BUILD)/16 $(LOOP_BUILD)/40
	$(loop_files) | sed 's|^|$(LOOP_SOURCE)/|' > $(LOOP_BUILD)/16/files.f
	sed 's/parameter int SERVICES = 16/parameter int SERVICES = 40/' $(LOOP_SOURCE)/rtl/chan/iwf_chan.sv > $(LOOP_BUILD)/40/iwf_chan.sv
	grep -q 'parameter int SERVICES = 40' $(LOOP_BUILD)/40/iwf_chan.sv
	sed 's|^$(LOOP_SOURCE)/rtl/chan/iwf_chan.sv$$|$(LOOP_BUILD)/40/iwf_chan.sv|' $(LOOP_BUILD)/16/files.f > $(LOOP_BUILD)/40/files.f
	@failed=0; for services in 16 40; do for test in $(LOOP_RUNS); do \
	  log=$(LOOP_BUILD)/$$services/$$test.log; \
	  $(call simulate,$(LOOP_BUILD)/$$services/files.f,iwf_tb,$(LOOP_THREADS),+test=$$test) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log; then verdict=pass; else verdict=fail; failed=$$((failed + 1)); fi; \
	  grep -h 'ERROR' $$log | head -4; \
	  echo "check-loop: $$test at $$services services: $$verdict"; \
	done; done; [ $$failed -eq 0 ]

# The take_away run on a copy without the drain of a stopped service, and load_step on a copy
# whose store never lets a read pass a write: this target must see both fail
LOOP_BAD = $(LOOP_BUILD)_bad

check-loop-bad:
	rm -rf $(LOOP_BAD)_src && mkdir -p $(LOOP_BAD)_src
	cp -r rtl sim model tb $(LOOP_BAD)_src/
	patch --no-backup-if-mismatch -p1 -d $(LOOP_BAD)_src < tests/cases/loop_no_drain.patch
	@$(MAKE) --no-print-directory check-loop LOOP_BUILD=$(LOOP_BAD) LOOP_SOURCE=$(abspath $(LOOP_BAD)_src) \
	  LOOP_RUNS=take_away > $(LOOP_BAD).log 2>&1; \
	status=$$?; grep '^check-loop\|ERROR' $(LOOP_BAD).log; \
	if [ $$status -eq 0 ]; then echo "check-loop-bad: the runs passed on a bad input"; exit 1; fi; \
	[ "$$(grep -c 'STORE_FILL reads' $(LOOP_BAD).log)" -ge 2 ] || \
	  { echo "check-loop-bad: the runs failed for another reason"; exit 1; }; \
	echo "check-loop-bad: take_away fails as it must, a stopped service keeps its bytes"
	rm -rf $(LOOP_BAD)_store_src && mkdir -p $(LOOP_BAD)_store_src
	cp -r rtl sim model tb $(LOOP_BAD)_store_src/
	patch --no-backup-if-mismatch -p1 -d $(LOOP_BAD)_store_src < tests/cases/store_write_first.patch
	@$(MAKE) --no-print-directory check-loop LOOP_BUILD=$(LOOP_BAD)_store LOOP_SOURCE=$(abspath $(LOOP_BAD)_store_src) \
	  LOOP_RUNS=load_step > $(LOOP_BAD)_store.log 2>&1; \
	status=$$?; grep '^check-loop' $(LOOP_BAD)_store.log; \
	if [ $$status -eq 0 ]; then echo "check-loop-bad: load_step passed with writes always first"; exit 1; fi; \
	grep -q 'load_step at 40 services: fail' $(LOOP_BAD)_store.log || \
	  { echo "check-loop-bad: load_step did not fail at 40 services"; exit 1; }; \
	echo "check-loop-bad: load_step fails as it must when the store's writes always go first"

# STORE_CFG writes into containers in flight
# store_cfg_race runs at 16 services and on a copy of the partition at 40, store_cfg_held behind
# the merge that holds a partition's ready on request, since the real merge never holds it that long.
.PHONY: check-store-cfg check-store-cfg-bad

STORE_CFG_BUILD = $(CHECKS_BUILD)/store_cfg
STORE_CFG_SOURCE = $(CURDIR)
STORE_CFG_THREADS = 2
STORE_CFG_RUNS = 16:store_cfg_race 40:store_cfg_race held:store_cfg_held

check-store-cfg:
	rm -rf $(STORE_CFG_BUILD) && mkdir -p $(STORE_CFG_BUILD)/16 $(STORE_CFG_BUILD)/40 $(STORE_CFG_BUILD)/held
	$(loop_files) | sed 's|^|$(STORE_CFG_SOURCE)/|' > $(STORE_CFG_BUILD)/16/files.f
	sed 's/parameter int SERVICES = 16/parameter int SERVICES = 40/' $(STORE_CFG_SOURCE)/rtl/chan/iwf_chan.sv > $(STORE_CFG_BUILD)/40/iwf_chan.sv
	grep -q 'parameter int SERVICES = 40' $(STORE_CFG_BUILD)/40/iwf_chan.sv
	sed 's|^$(STORE_CFG_SOURCE)/rtl/chan/iwf_chan.sv$$|$(abspath $(STORE_CFG_BUILD))/40/iwf_chan.sv|' $(STORE_CFG_BUILD)/16/files.f > $(STORE_CFG_BUILD)/40/files.f
	sed 's|^$(STORE_CFG_SOURCE)/rtl/top/top_merge.sv$$|$(STORE_CFG_SOURCE)/tb/iwf_merge_stall.sv|' $(STORE_CFG_BUILD)/16/files.f > $(STORE_CFG_BUILD)/held/files.f
	grep -q 'tb/iwf_merge_stall.sv$$' $(STORE_CFG_BUILD)/held/files.f
	@for run in $(STORE_CFG_RUNS); do \
	  build=$(STORE_CFG_BUILD)/$${run%%:*}; test=$${run#*:}; \
	  $(call simulate,$$build/files.f,iwf_tb,$(STORE_CFG_THREADS),+test=$$test) > $$build/$$test.log 2>&1 & \
	done; wait
	@failed=0; for run in $(STORE_CFG_RUNS); do \
	  build=$(STORE_CFG_BUILD)/$${run%%:*}; test=$${run#*:}; log=$$build/$$test.log; \
	  if grep -q '^BENCH PASS' $$log; then verdict=pass; else verdict=fail; failed=$$((failed + 1)); fi; \
	  grep -h 'ERROR' $$log | head -4; \
	  echo "check-store-cfg: $$test ($${run%%:*}): $$verdict"; \
	done; [ $$failed -eq 0 ]

# The same runs on a copy of the builder that goes on reading a container through a region setting
STORE_CFG_BAD = $(STORE_CFG_BUILD)_bad

check-store-cfg-bad:
	rm -rf $(STORE_CFG_BAD)_src && mkdir -p $(STORE_CFG_BAD)_src
	cp -r rtl sim model tb $(STORE_CFG_BAD)_src/
	patch --no-backup-if-mismatch -p1 -d $(STORE_CFG_BAD)_src < tests/cases/store_cfg_no_cut.patch
	@$(MAKE) --no-print-directory check-store-cfg STORE_CFG_BUILD=$(STORE_CFG_BAD) \
	  STORE_CFG_SOURCE=$(abspath $(STORE_CFG_BAD)_src) > $(STORE_CFG_BAD).log 2>&1; \
	grep '^check-store-cfg\|ERROR' $(STORE_CFG_BAD).log; \
	[ "$$(grep -c '^check-store-cfg: .*: fail$$' $(STORE_CFG_BAD).log)" -eq 3 ] || \
	  { echo "check-store-cfg-bad: a run passed on the builder without the cut"; exit 1; }; \
	echo "check-store-cfg-bad: every run fails as it must when a container reads on through a region setting"
