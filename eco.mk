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
