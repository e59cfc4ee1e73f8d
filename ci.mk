# Checks that every landing runs

.PHONY: ci ci-function ci-early ci-early-chan ci-early-top ci-own ci-route ci-route-chan ci-route-top ci-equiv ci-equiv-chan ci-equiv-top \
  check-router-drc-bad

CI_BUILD = build/ci
CI_THREADS = 8
# Sign-off's slack check times two modes at three corners, six sessions, so six threads let it
# time them all at once. The top's run is on the landing checks' longest path.
CI_ROUTED_THREADS = 6
CI_EARLY_THREADS = 2
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

ci: ci-function ci-flow ci-early ci-route ci-own ci-equiv

# Bench on the RTL at both levels, and the LOF_COUNT runs with checks inside the partitions
ci-function:
	mkdir -p $(CI_BUILD)
	signoff run signoff/iwf_chan.toml --only $(FUNCTION_CHECKS) -j $(CI_THREADS) --out $(CI_BUILD)/iwf_chan.function
	signoff run signoff/iwf.toml --only $(FUNCTION_CHECKS) -j $(CI_THREADS) --out $(CI_BUILD)/iwf.function
	$(MAKE) --no-print-directory bench-inside bench-inside-bad check-reset-split check-reset-split-bad check-loop check-loop-bad \
	  check-store-cfg check-store-cfg-bad

# Constraints and taps of each placed level
# The two levels' runs are independent and go side by side. The Makefile runs its recipes one at
# a time (.NOTPARALLEL), so the recipe starts the partition's run in the background itself, and
# fails if either run fails. The top's configuration times the partitions by their routed views,
# so its run waits for them: without them the SRAM inputs that the partitions drive are left
# unconstrained. The landing checks start each level's run on its own as soon as it can go.
ci-early: early-defs $(CHAN_ROUTED_VIEWS)/iwf_chan.lef
	@mkdir -p $(CI_BUILD)
	@$(MAKE) --no-print-directory ci-early-chan > $(CI_BUILD)/iwf_chan.early.log 2>&1 & chan=$$!; \
	$(MAKE) --no-print-directory ci-early-top > $(CI_BUILD)/iwf.early.log 2>&1; top=$$?; \
	wait $$chan; chan_status=$$?; \
	cat $(CI_BUILD)/iwf_chan.early.log $(CI_BUILD)/iwf.early.log; \
	echo "ci-early: partition $$chan_status, top $$top"; \
	[ $$chan_status -eq 0 ] && [ $$top -eq 0 ]

ci-early-chan: early-defs
	mkdir -p $(CI_BUILD)
	signoff run signoff/iwf_chan.toml --early $(FLOW_BUILD)/iwf_chan/iwf_chan.placed.def -j $(CI_EARLY_THREADS) --out $(CI_BUILD)/iwf_chan.early

ci-early-top: early-defs $(CHAN_ROUTED_VIEWS)/iwf_chan.lef
	mkdir -p $(CI_BUILD)
	signoff run signoff/iwf.toml --early $(FLOW_BUILD)/iwf/iwf.placed.def -j $(CI_EARLY_THREADS) --out $(CI_BUILD)/iwf.early

# Both levels routed, with no router violation and no slack miss that the pending list leaves out
# Sign-off's slack check times every mode and corner on the extracted layout; a miss that
# signoff/pending lists leaves the verdict open, any other fails it. The constraint checks
# (unconstrained ends, constraints that match nothing, exceptions without a reason) read the same
# SDC in the early run on each placed level, so they are not repeated here: on a routed level
# their single-threaded audit alone takes 37 minutes. The partition's run can go beside the top's
# layout, so it has a target of its own.
ROUTED_CHECKS = slack

ci-route: ci-route-chan ci-route-top

ci-route-chan: route-chan $(CHAN_ROUTED_VIEWS)/iwf_chan.lef
	mkdir -p $(CI_BUILD)
	signoff run signoff/iwf_chan.toml --only $(ROUTED_CHECKS) -j $(CI_ROUTED_THREADS) --out $(CI_BUILD)/iwf_chan.routed

ci-route-top: check-router-drc check-router-drc-bad
	mkdir -p $(CI_BUILD)
	signoff run signoff/iwf.toml --only $(ROUTED_CHECKS) -j $(CI_ROUTED_THREADS) --out $(CI_BUILD)/iwf.routed

# The router DRC check on a report with one short in it: this target must see it fail
check-router-drc-bad:
	@if $(call check_router_drc,tests/cases/router_drc_short.rpt); then \
	  echo "check-router-drc-bad: the check passed on a bad input"; exit 1; fi
	@echo "check-router-drc-bad: the check fails as it must, on one short"

# The last netlists of both levels against their RTL, and a changed gate in each that must be found
# The partition's pair can run as soon as the partition is routed.
ci-equiv: ci-equiv-chan ci-equiv-top

ci-equiv-chan: route-chan
	$(MAKE) --no-print-directory check-equiv-final check-equiv-bad

ci-equiv-top: route
	$(MAKE) --no-print-directory check-equiv-top check-equiv-top-bad

# The project's own checks, each also seen to fail on its bad input
ci-own: route check-reset-x check-reset-x-bad check-scan-shift check-scan-shift-bad check-layout-bad \
  check-pins check-pins-bad

# Small picture of the routed top for the README (doc/images/iwf_routed.png)
.PHONY: picture
picture: route
	$(call run_openroad,scripts/draw_layout.tcl,$(TOP)/draw_layout.log,IWF_DEF=$(TOP)/iwf.final.def IWF_EXTRA_LEFS='$(TOP_LEFS)' IWF_IMAGE=doc/images/iwf_routed.png)

# Floorplan picture of the routed top for the README (doc/images/iwf_floorplan.png) and a picture
# of the routed partition for the run records (runs/images/iwf_chan_routed.png)
# Both draw the routed DEFs as they stand and never start the flow: run make route first.
PICTURE_BUILD = build/handoff_pins

.PHONY: picture-floorplan picture-chan
picture-floorplan picture-chan: FLOW_THREADS = 4

picture-floorplan:
	@mkdir -p $(PICTURE_BUILD)
	$(call run_openroad,scripts/draw_floorplan.tcl,$(PICTURE_BUILD)/draw_floorplan.log,IWF_DEF=$(TOP)/iwf.final.def IWF_EXTRA_LEFS='$(TOP_LEFS)' IWF_IMAGE=doc/images/iwf_floorplan.png)
	grep '^draw_floorplan' $(PICTURE_BUILD)/draw_floorplan.log

picture-chan:
	@mkdir -p $(PICTURE_BUILD) runs/images
	$(call run_openroad,scripts/draw_partition.tcl,$(PICTURE_BUILD)/draw_partition.log,IWF_DEF=$(CHAN)/iwf_chan.final.def IWF_IMAGE=runs/images/iwf_chan_routed.png)
	grep '^draw_partition' $(PICTURE_BUILD)/draw_partition.log
