# Checks that every landing runs

.PHONY: ci ci-function ci-early ci-own

CI_BUILD = build/ci
CI_THREADS = 8
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

ci: ci-function ci-flow ci-early ci-own

# Bench on the RTL, at both levels
ci-function:
	mkdir -p $(CI_BUILD)
	signoff run signoff/iwf_chan.toml --only $(FUNCTION_CHECKS) -j $(CI_THREADS) --out $(CI_BUILD)/iwf_chan.function
	signoff run signoff/iwf.toml --only $(FUNCTION_CHECKS) -j $(CI_THREADS) --out $(CI_BUILD)/iwf.function

# Constraints and taps of each placed level
ci-early: early-defs
	signoff run signoff/iwf_chan.toml --early $(FLOW_BUILD)/iwf_chan/iwf_chan.placed.def -j $(CI_THREADS) --out $(CI_BUILD)/iwf_chan.early
	signoff run signoff/iwf.toml --early $(FLOW_BUILD)/iwf/iwf.placed.def -j $(CI_THREADS) --out $(CI_BUILD)/iwf.early

# The project's own checks, each also seen to fail on its bad input
ci-own: check-reset-x check-reset-x-bad check-scan-shift check-scan-shift-bad

# Small picture of the placed top for the README (doc/images/iwf_placed.png)
.PHONY: picture
picture: early-defs
	$(call run_openroad,scripts/draw_layout.tcl,$(TOP)/draw_layout.log,IWF_DEF=$(TOP)/iwf.placed.def IWF_EXTRA_LEFS='$(TOP_LEFS)' IWF_IMAGE=doc/images/iwf_placed.png)
