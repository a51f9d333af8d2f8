# Worst clock and data transitions of each level on the sign-off command's
# extraction at the slow corner, judged against the specification's limits
# (Transition limits). The sign-off slew report does not judge clock pins
# against the SDC's clock-path limit, so this check stands in for it.

.PHONY: check-transitions check-transitions-selftest
TRANSITIONS ?= build/checks/transitions
TRANSITION_CLOCK_LIMIT := 0.25
TRANSITION_LEVELS ?= tcs_partition tcs_top

# Final layout and sign-off run of each level
TRANSITION_LAYOUT_tcs_partition ?= build/tcs_partition/final
TRANSITION_LAYOUT_tcs_top ?= build/tcs_top/final
TRANSITION_SIGNOFF_tcs_partition ?= build/signoff/tcs_partition_compact
TRANSITION_SIGNOFF_tcs_top ?= build/signoff/tcs_top_compact
SIGNOFF_SPEF = $(TRANSITION_SIGNOFF_$(1))/parasitics/slow_1p08V_125C.spef

# Session: $(1) level, $(2) folder, $(3) clock limit, $(4) another SPEF
transitions_run = mkdir -p $(2); LEVEL=$(1) NETLIST=$(TRANSITION_LAYOUT_$(1))/final.v SPEF=$(if $(4),$(4),$(call SIGNOFF_SPEF,$(1))) \
	SDC=constraints/$(1).func.sdc SRAM_DIR=$(SRAM) PARTITION_VIEWS=build/tcs_partition/views \
	CLOCK_LIMIT_NS=$(3) REPORT=$(2)/transitions.rpt \
	timeout 900 $(STA) -no_init -threads 2 -exit scripts/report_transitions.tcl > $(2)/sta.log 2>&1

check-transitions: $(SRAM)/MANIFEST
	@status=0; $(foreach level,$(TRANSITION_LEVELS), \
	  $(call transitions_run,$(level),$(TRANSITIONS)/$(level),$(TRANSITION_CLOCK_LIMIT)) || status=1; \
	  grep -h "^transitions: " $(TRANSITIONS)/$(level)/sta.log || tail -3 $(TRANSITIONS)/$(level)/sta.log; \
	  cat $(TRANSITIONS)/$(level)/transitions.rpt 2> /dev/null || true;) \
	exit $$status

# The check must fail the partition's clock at a limit of 0.15 ns.
check-transitions-selftest: $(SRAM)/MANIFEST
	@if $(call transitions_run,tcs_partition,$(TRANSITIONS)/selftest,0.15); then \
	  echo "$@: FAIL, the check passed a clock limit of 0.15 ns"; exit 1; \
	fi
	@grep -q "^transitions: FAIL tcs_partition, [1-9][0-9]* clock and" $(TRANSITIONS)/selftest/sta.log || \
	  { tail -3 $(TRANSITIONS)/selftest/sta.log; echo "$@: FAIL, no clock failure reported"; exit 1; }
	@grep -h "^transitions: " $(TRANSITIONS)/selftest/sta.log
	@mkdir -p $(TRANSITIONS)/selftest_cut
	awk '/^\*D_NET/ { nets++ } nets <= 1000 { print }' $(call SIGNOFF_SPEF,tcs_partition) > $(TRANSITIONS)/selftest_cut/cut.spef
	@if $(call transitions_run,tcs_partition,$(TRANSITIONS)/selftest_cut,$(TRANSITION_CLOCK_LIMIT),$(TRANSITIONS)/selftest_cut/cut.spef); then \
	  echo "$@: FAIL, the check passed an extraction cut after 1,000 nets"; exit 1; \
	fi
	@grep -q "^transitions: FAIL tcs_partition, [1-9][0-9]* drivers without parasitics" $(TRANSITIONS)/selftest_cut/sta.log || \
	  { tail -3 $(TRANSITIONS)/selftest_cut/sta.log; echo "$@: FAIL, no driver without parasitics reported"; exit 1; }
	@grep -h "^transitions: " $(TRANSITIONS)/selftest_cut/sta.log
	@echo "$@: PASS, the check failed the partition's clock at 0.15 ns and an extraction cut after 1,000 nets"
