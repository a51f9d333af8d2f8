# Release 1.3: the crossing number wraps at 3563, as a metal-only change of
# the 1.2 top. rtl/ and tb/ stay as released; the patches here are applied
# to a copy, which is synthesized with the unchanged script for the
# change's equivalence, and the change file is applied to the rebuilt base.

ECO_SOURCE := build/eco/src
ECO_PATCHES ?= eco/crossing_wrap.patch eco/wrap_test.patch
WRAP_CHANGE := eco/tcs_top.eco
WRAP_DIR := build/metal_eco/tcs_top
eco_rtl := $(call json_files,eco/design.json)

.PHONY: eco-source eco-synth wrap-change wrap-signoff

# Patched copy
eco-source: $(ECO_SOURCE)/applied

$(eval $(call content_stamp,$(ECO_SOURCE)/inputs.sum,$(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES)))

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/inputs.sum
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $@
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch --no-backup-if-mismatch -p1 -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	sha256sum $(ECO_PATCHES) > $@

$(eco_rtl): $(ECO_SOURCE)/applied

# Synthesis of the patched RTL, as the base's top with the partition's slow
# view
eco-synth: build/eco/tcs_top/synth/synth.v

$(eval $(call content_stamp,build/eco/tcs_top/synth/inputs.sum,$(ECO_SOURCE)/applied $(eco_rtl) constraints/tcs_top.func.sdc tools/synth.tcl $(SRAM)/MANIFEST $(PARTITION_VIEW_LIB)))

build/eco/tcs_top/synth/synth.v: build/eco/tcs_top/synth/inputs.sum
	@rm -rf $(@D)/stages $@
	PARTITION_LIB=$(PARTITION_VIEW_LIB) \
	$(SYNTH) --run-record $(@D)/run.json tools/synth.tcl tcs_top $(@D) $(SYNTH_THREADS) $(eco_rtl) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log
	@cat $(@D)/summary.txt

# The change on the rebuilt base, and its sign-off
wrap-change:
	$(MAKE) --no-print-directory metal-eco LEVEL=tcs_top ECO_BASE=$(LAYOUT_BUILD)/tcs_top ECO_CHANGE=$(WRAP_CHANGE) ECO_DIR=$(WRAP_DIR)

wrap-signoff: eco-source eco-synth
	signoff run signoff/tcs_top_wrap.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS)
