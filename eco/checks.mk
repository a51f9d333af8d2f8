# Own checks and hand-off set of release 1.3's changed top

# The changed top is read from the metal-only stage's folder and the
# partition from the base build. Results go to folders of their own, so the
# base's stay as they are.
WRAP_SIGNOFF ?= build/signoff/tcs_top_wrap
WRAP_CHECKS ?= $(WRAP_DIR)/checks
WRAP_SPARES ?= $(WRAP_DIR)/spares
WRAP_HANDOFF ?= build/handoff_wrap
WRAP_MASK_CHECKS ?= check-masks check-masks-selftest
wrap_final := $(WRAP_DIR)/final
wrap_bench := $(ECO_SOURCE)/tb/tcs_model_pkg.sv $(ECO_SOURCE)/tb/tcs_tb.sv

WRAP_STEPS := feed-points floorplan rtl scan idle-power layout transitions spares masks

.PHONY: wrap-checks wrap-handoff $(addprefix wrap-check-,$(WRAP_STEPS)) wrap-floorplan wrap-floorplan-selftest

# Every step runs, so that one call lists every failure.
wrap-checks:
	@failed=""; for step in $(WRAP_STEPS); do \
	  echo "=== wrap-check-$$step"; \
	  $(MAKE) --no-print-directory wrap-check-$$step || { failed="$$failed $$step"; echo "=== wrap-check-$$step FAILED"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "wrap-checks: FAIL,$$failed"; exit 1; fi; \
	echo "wrap-checks: PASS, every own check on $(wrap_final)"

# The change's sign-off reads the feed points that were written from the
# base's DEF, whose name stands in their header, so the comments are left
# out of the comparison.
wrap-check-feed-points:
	$(MAKE) -k check-feed-points check-feed-points-selftest FEED_POINTS_DEF=$(wrap_final)/final.def \
	  FEED_POINTS_BUILD=$(WRAP_CHECKS)/feed_points FEED_POINTS_SELFTEST=$(WRAP_CHECKS)/feed_points_selftest \
	  FEED_POINTS_DIFF_OPTIONS=--ignore-matching-lines=^#

# Floorplan and scan targets
# The change moves no cell, so the placement items must read as in the base,
# and the chains are traced again through the changed connections. The
# cases are those of the base's top, on the changed layout.
wrap_floorplan := $(WRAP_CHECKS)/floorplan
wrap_floorplan_run = LEVEL=tcs_top SRAM_DIR=$(LAYOUT_SRAM) PARTITION_VIEWS=$(LAYOUT_VIEWS) DEF=$(1) SETTINGS=$(2) REPORT=$(3) \
	$(OPENROAD) -no_init -threads 1 -exit -log $(basename $(3)).log scripts/check_floorplan.tcl > /dev/null

wrap-check-floorplan:
	$(MAKE) -k wrap-floorplan wrap-floorplan-selftest

wrap-floorplan:
	rm -f $(wrap_floorplan)/floorplan.*
	mkdir -p $(wrap_floorplan)
	$(call wrap_floorplan_run,$(wrap_final)/final.def,flow/settings/tcs_top.tcl,$(wrap_floorplan)/floorplan.rpt) \
	  || { grep "^FAIL" $(wrap_floorplan)/floorplan.rpt; echo "$@: FAIL, report in $(wrap_floorplan)/floorplan.rpt"; exit 1; }
	@echo "$@: PASS, $$(grep -c '^pass' $(wrap_floorplan)/floorplan.rpt) targets met on $(wrap_final)/final.def"

# Case: $(1) spoiling script in tests/cases, $(2) line it must fail with
define wrap_floorplan_case
	SRAM_DIR=$(LAYOUT_SRAM) GOOD_DEF=$(wrap_final)/final.def BAD_DEF=$(wrap_floorplan)/selftest/$(1).def PARTITION_LEF=$(LAYOUT_VIEWS)/tcs_partition.lef \
	  $(OPENROAD) -no_init -threads 1 -exit -log $(wrap_floorplan)/selftest/$(1)_spoil.log tests/cases/$(1).tcl > /dev/null
	if $(call wrap_floorplan_run,$(wrap_floorplan)/selftest/$(1).def,flow/settings/tcs_top.tcl,$(wrap_floorplan)/selftest/$(1).rpt); then \
	  echo "$@: FAIL, the floorplan check passed $(1)"; exit 1; \
	fi
	grep "^FAIL $(2)" $(wrap_floorplan)/selftest/$(1).rpt || { echo "$@: FAIL, the floorplan check missed $(2) on $(1)"; exit 1; }
endef

wrap-floorplan-selftest:
	rm -rf $(wrap_floorplan)/selftest
	mkdir -p $(wrap_floorplan)/selftest
	if $(call wrap_floorplan_run,$(wrap_final)/final.def,tests/cases/floorplan_bad_top_settings.tcl,$(wrap_floorplan)/selftest/settings.rpt); then \
	  echo "$@: FAIL, the floorplan check passed a top off its settings"; exit 1; \
	fi
	for item in "die as in the settings" "core as in the settings"; do \
	  grep "^FAIL $$item" $(wrap_floorplan)/selftest/settings.rpt || { echo "$@: FAIL, the floorplan check missed: $$item"; exit 1; }; \
	done
	$(call wrap_floorplan_case,floorplan_spare_in_chain,spare in chain)
	$(call wrap_floorplan_case,floorplan_flop_out_of_chain,chains hold every scan flop)
	@echo "$@: PASS, the check failed on tests/cases/floorplan_bad_top_settings.tcl, floorplan_spare_in_chain.tcl and floorplan_flop_out_of_chain.tcl"

# Simulation checks on the patched RTL and bench. Their cases patch the
# released RTL, so the selftests run with the base's.
wrap-check-rtl: eco-source
	$(MAKE) -k check-reset-x check-cutoff-latency check-probes check-gates CHECKS=$(WRAP_CHECKS)/rtl GATE_CHECKS=$(WRAP_CHECKS)/gates \
	  CHECK_RTL="$(eco_rtl)" CHECK_BENCH="$(wrap_bench)"

# The partition's netlist and chains are the base's, so only the top's scan
# run is made again.
wrap-check-scan:
	$(MAKE) -k check-scan-top check-scan-selftest-top SCAN_STAGE=final SCAN=$(WRAP_CHECKS)/scan SCAN_LAYOUT_tcs_top=$(wrap_final)

wrap-check-idle-power: eco-source
	$(MAKE) -k check-idle-power check-idle-power-selftest POWER_STAGE=final POWER=$(WRAP_CHECKS)/power \
	  POWER_LAYOUT_tcs_top=$(wrap_final) POWER_BENCH="$(wrap_bench)"

# The clock tree's cases spoil the partition alone, so its selftest runs
# with the base's.
wrap-check-layout:
	$(MAKE) -k check-flat-timing check-flat-timing-selftest check-clock-tree check-channels check-channels-selftest \
	  LAYOUT_CHECKS=$(WRAP_CHECKS)/layout TOP_FINAL=$(wrap_final)

# Transitions on the change's sign-off extraction. The partition and the
# selftest's case are the base's.
wrap-check-transitions:
	$(MAKE) check-transitions TRANSITIONS=$(WRAP_CHECKS)/transitions TRANSITION_LEVELS=tcs_top \
	  TRANSITION_LAYOUT_tcs_top=$(wrap_final) TRANSITION_SIGNOFF_tcs_top=$(WRAP_SIGNOFF)

wrap-check-spares:
	$(MAKE) -k check-spares-change check-spares-change-selftest SPARE_CHANGE=$(WRAP_CHANGE) \
	  SPARE_CHANGE_DEF=$(wrap_final)/final.def SPARE_CHANGE_DIR=$(WRAP_SPARES)

wrap-check-masks:
	$(MAKE) -k $(WRAP_MASK_CHECKS) MASKS_CHANGED=$(wrap_final)/final.gds MASKS=$(WRAP_CHECKS)/masks

# Hand-off set of the changed top, with the base's partition views and the
# top's spare list marked by the change
wrap-handoff:
	$(MAKE) handoff handoff-check handoff-check-selftest handoff-views-selftest HANDOFF=$(WRAP_HANDOFF) HANDOFF_WORK=$(WRAP_HANDOFF)_work HANDOFF_CHECK=$(WRAP_HANDOFF)_check \
	  HANDOFF_TOP_LAYOUT=$(WRAP_DIR) HANDOFF_SIGNOFF_TOP=$(WRAP_SIGNOFF) \
	  HANDOFF_SPARES_tcs_top=$(WRAP_SPARES) HANDOFF_SPARE_LIST_tcs_top=spare-list-change \
	  SPARE_CHANGE=$(WRAP_CHANGE) SPARE_CHANGE_DEF=$(wrap_final)/final.def SPARE_CHANGE_DIR=$(WRAP_SPARES)
