# Checks that every landing runs

.PHONY: ci ci-function ci-early ci-own ci-route ci-route-chan ci-route-top ci-equiv check-router-drc-bad

CI_BUILD = build/ci
CI_THREADS = 8
CI_ROUTED_THREADS = 4
CI_EARLY_THREADS = 2
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

ci: ci-function ci-flow ci-early ci-route ci-own ci-equiv

# Bench on the RTL, at both levels
ci-function:
	mkdir -p $(CI_BUILD)
	signoff run signoff/iwf_chan.toml --only $(FUNCTION_CHECKS) -j $(CI_THREADS) --out $(CI_BUILD)/iwf_chan.function
	signoff run signoff/iwf.toml --only $(FUNCTION_CHECKS) -j $(CI_THREADS) --out $(CI_BUILD)/iwf.function

# Constraints and taps of each placed level
ci-early: early-defs
	mkdir -p $(CI_BUILD)
	signoff run signoff/iwf_chan.toml --early $(FLOW_BUILD)/iwf_chan/iwf_chan.placed.def -j $(CI_EARLY_THREADS) --out $(CI_BUILD)/iwf_chan.early
	signoff run signoff/iwf.toml --early $(FLOW_BUILD)/iwf/iwf.placed.def -j $(CI_EARLY_THREADS) --out $(CI_BUILD)/iwf.early

# Both levels routed, with no router violation and no slack miss that the pending list leaves out
# Sign-off's slack check times every mode and corner on the extracted layout, and its constraint
# checks read the same SDC; a miss that signoff/pending lists leaves the verdict open, any other
# fails it. The partition's run can go beside the top's layout, so it has a target of its own.
ROUTED_CHECKS = slack,sdc,constrained,exceptions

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
ci-equiv: route
	$(MAKE) --no-print-directory check-equiv-final check-equiv-bad check-equiv-top check-equiv-top-bad

# The project's own checks, each also seen to fail on its bad input
ci-own: route check-reset-x check-reset-x-bad check-scan-shift check-scan-shift-bad check-layout-bad

# Small picture of the routed top for the README (doc/images/iwf_routed.png)
.PHONY: picture
picture: route
	$(call run_openroad,scripts/draw_layout.tcl,$(TOP)/draw_layout.log,IWF_DEF=$(TOP)/iwf.final.def IWF_EXTRA_LEFS='$(TOP_LEFS)' IWF_IMAGE=doc/images/iwf_routed.png)
