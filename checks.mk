# Checks that sign-off does not make

.PHONY: check-reset-x check-reset-x-bad

CHECKS_BUILD = build/checks
CHECKS_THREADS = 3

# Four-state reset check of the top RTL
RESET_X_ARGS = --simulator '$(call simulate,{files},{top},$(CHECKS_THREADS))' \
  --design designs/iwf.json --models sim --scripts scripts/reset_x

check-reset-x:
	python3 scripts/reset_x/reset_x.py $(RESET_X_ARGS) --work $(CHECKS_BUILD)/reset_x

# The same check with the merge's read select left out of reset: this target must see it fail
RESET_X_BAD = $(CHECKS_BUILD)/reset_x_bad

check-reset-x-bad:
	@mkdir -p $(RESET_X_BAD)
	@python3 scripts/reset_x/reset_x.py $(RESET_X_ARGS) --work $(RESET_X_BAD) \
	  --patch tests/cases/reset_x_merge_select.patch > $(RESET_X_BAD)/check.log 2>&1; \
	status=$$?; cat $(RESET_X_BAD)/check.log; \
	if [ $$status -eq 0 ]; then echo "check-reset-x-bad: the check passed on a bad input"; exit 1; fi; \
	grep -q '^FAIL reset_x_tb.top_osu_valid: unknown' $(RESET_X_BAD)/check.log || \
	  { echo "check-reset-x-bad: the check failed for another reason"; exit 1; }; \
	echo "check-reset-x-bad: the check fails as it must, osu_valid is unknown after reset"
