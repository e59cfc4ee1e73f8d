# Pin orders and black-box views of both levels

.PHONY: handoff-pins check-pins check-pins-bad

PINS_DIR = handoff
PINS_BUILD = build/handoff_pins
PINS_SCRIPTS = scripts/handoff

# Write the pin orders from the routed DEFs and the black boxes from the RTL
handoff-pins:
	@mkdir -p $(PINS_BUILD)
	python3 $(PINS_SCRIPTS)/pin_order.py --level iwf_chan --def $(CHAN)/iwf_chan.final.def --out $(PINS_DIR)/iwf_chan.pins
	python3 $(PINS_SCRIPTS)/pin_order.py --level iwf --def $(TOP)/iwf.final.def --out $(PINS_DIR)/iwf.pins
	python3 $(PINS_SCRIPTS)/blackbox.py --module iwf_chan --rtl rtl/chan/iwf_chan.sv --out $(PINS_DIR)/iwf_chan_blackbox.v
	python3 $(PINS_SCRIPTS)/blackbox.py --module iwf --rtl rtl/top/iwf.sv --out $(PINS_DIR)/iwf_blackbox.v

# Compare a level with its routed netlist and layout: $(1) level, $(2) pin order, $(3) black box, $(4) LEF and DEF
check_pins = python3 $(PINS_SCRIPTS)/check_pins.py --level $(1) --pins $(2) --blackbox $(3) \
  --netlist $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/6_final.v $(4)
PINS_CHAN_VIEWS = --lef $(CHAN_ROUTED_VIEWS)/iwf_chan.lef --def $(CHAN)/iwf_chan.final.def
PINS_TOP_VIEWS = --def $(TOP)/iwf.final.def

# Both levels are checked even when the first fails
check-pins:
	@mkdir -p $(PINS_BUILD)
	@failed=0; \
	$(call check_pins,iwf_chan,$(PINS_DIR)/iwf_chan.pins,$(PINS_DIR)/iwf_chan_blackbox.v,$(PINS_CHAN_VIEWS)) \
	  > $(PINS_BUILD)/check_pins_iwf_chan.log 2>&1 || failed=$$((failed + 1)); \
	cat $(PINS_BUILD)/check_pins_iwf_chan.log; \
	$(call check_pins,iwf,$(PINS_DIR)/iwf.pins,$(PINS_DIR)/iwf_blackbox.v,$(PINS_TOP_VIEWS)) \
	  > $(PINS_BUILD)/check_pins_iwf.log 2>&1 || failed=$$((failed + 1)); \
	cat $(PINS_BUILD)/check_pins_iwf.log; \
	echo "check-pins: $$((2 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# Run the check on a bad copy and demand that it fails on the expected lines alone
# $(1) case, $(2) pin order, $(3) black box, $(4) expected lines, $(5) their count, $(6) what is wrong
define check_pins_bad_case
	@$(call check_pins,iwf_chan,$(2),$(3),$(PINS_CHAN_VIEWS)) > $(PINS_BAD)/$(1).log 2>&1; \
	status=$$?; cat $(PINS_BAD)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "check-pins-bad: the check passed on $(6)"; exit 1; fi; \
	if [ "$$(grep -c '$(4)' $(PINS_BAD)/$(1).log)" != $(5) ]; then \
	  echo "check-pins-bad: the check missed $(6)"; exit 1; fi; \
	if grep '^FAIL' $(PINS_BAD)/$(1).log | grep -v '$(4)' | grep -q .; then \
	  echo "check-pins-bad: the check failed on more than $(6)"; exit 1; fi; \
	echo "check-pins-bad: the check fails as it must, on $(6)"
endef

PINS_BAD = $(PINS_BUILD)/bad
PINS_BAD_EDGE = ^FAIL pin_[ld]ef iwf_chan line_data\[5\]: edge N in the pin order, S in the [LD]EF$$
PINS_BAD_WIDTH = ^FAIL blackbox iwf_chan scan_in: \[22:0\] in the black box, \[23:0\] in the netlist$$

# The partition with line_data[5] moved to the north edge, then with a black box one scan input short
check-pins-bad:
	@mkdir -p $(PINS_BAD)
	python3 tests/cases/pin_order_bad.py edge $(PINS_DIR)/iwf_chan.pins $(PINS_BAD)/iwf_chan.pins
	$(call check_pins_bad_case,edge,$(PINS_BAD)/iwf_chan.pins,$(PINS_DIR)/iwf_chan_blackbox.v,$(PINS_BAD_EDGE),2,line_data[5] on the north edge)
	python3 tests/cases/pin_order_bad.py width $(PINS_DIR)/iwf_chan_blackbox.v $(PINS_BAD)/iwf_chan_blackbox.v
	$(call check_pins_bad_case,width,$(PINS_DIR)/iwf_chan.pins,$(PINS_BAD)/iwf_chan_blackbox.v,$(PINS_BAD_WIDTH),1,scan_in one bit narrow in the black box)
