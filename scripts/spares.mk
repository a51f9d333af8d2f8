# Spare cells of both levels: the check on the final layouts and the hand-off lists

.PHONY: check-spares check-spares-selftest spare-list check-spares-change check-spares-change-selftest spare-list-change
SPARE_LEVELS := tcs_partition tcs_top

# Check session: $(1) level, $(2) DEF, $(3) settings, $(4) folder, and for a
# metal-only change $(5) its change file and $(6) the base DEF
# The exit code goes to $(4)/status, so the caller judges the run. The
# change variables are always set, empty for a base, so that none comes in
# from the caller's environment.
spares_run = mkdir -p $(4); status=0; \
	LEVEL=$(1) DEF=$(2) SETTINGS=$(3) REPORT=$(4)/check.rpt CSV=$(4)/check.csv \
	CHANGE_FILE=$(5) BASE_DEF=$(6) REACH_CSV=$(if $(5),$(4)/reach.csv) \
	SRAM_DIR=$(LAYOUT_SRAM) PARTITION_VIEWS=$(LAYOUT_VIEWS) \
	$(OPENROAD) -no_init -threads 1 -exit scripts/check_spares.tcl > $(4)/check.log 2>&1 || status=$$?; \
	echo $$status > $(4)/status

# Both levels run, and each prints its regions and up to 20 failures.
check-spares:
	@status=0; for level in $(SPARE_LEVELS); do \
	  folder=$(LAYOUT_BUILD)/$$level/spares; \
	  rm -f $$folder/check.* $$folder/status; \
	  $(call spares_run,$$level,$(LAYOUT_BUILD)/$$level/final/final.def,flow/settings/$$level.tcl,$$folder); \
	  grep "^check-spares: " $$folder/check.log | grep -v "^check-spares: FAIL" || true; \
	  grep "^FAIL " $$folder/check.log | head -20 || true; \
	  if [ "$$(cat $$folder/status)" != 0 ] || ! grep -q "^check-spares: PASS $$level" $$folder/check.log; then \
	    tail -1 $$folder/check.log; echo "check-spares: FAIL $$level, report in $$folder/check.rpt"; status=1; \
	  fi; \
	done; exit $$status
	@echo "check-spares: PASS, spares of both levels tied, unloaded, off the chains and clocks, within reach and budget"

# Hand-off lists, made only from layouts that pass the check. The top's
# list holds each partition spare once for every partition instance.
spare-list: check-spares
	python3 scripts/spare_list.py --level tcs_partition --spares $(LAYOUT_BUILD)/tcs_partition/spares/check.csv \
	  --output $(LAYOUT_BUILD)/tcs_partition/spares/spares.csv
	python3 scripts/spare_list.py --level tcs_top --spares $(LAYOUT_BUILD)/tcs_top/spares/check.csv \
	  --partition-spares $(LAYOUT_BUILD)/tcs_partition/spares/check.csv \
	  --top-def $(LAYOUT_BUILD)/tcs_top/final/final.def --partition-def $(LAYOUT_BUILD)/tcs_partition/final/final.def \
	  --output $(LAYOUT_BUILD)/tcs_top/spares/spares.csv

# Failing cases
# Each case spoils a copy of the partition's final layout, or reads it with
# spoiled settings, and the check must fail with the case's own line. The
# lines name the spoiled cell, so that a fault of the good layout cannot
# stand in for the case.
SPARE_SELFTEST := $(LAYOUT_BUILD)/tcs_partition/spares/selftest
SPARE_SELFTEST_DEF ?= $(LAYOUT_BUILD)/tcs_partition/final/final.def

# Case: $(1) name, $(2) spoiling script or nothing, $(3) settings, $(4) line the check must print
define spare_case
.PHONY: check-spares-selftest-$(1)
check-spares-selftest: check-spares-selftest-$(1)
check-spares-selftest-$(1):
	@rm -rf $(SPARE_SELFTEST)/$(1)
	@mkdir -p $(SPARE_SELFTEST)/$(1)
	$(if $(2),SRAM_DIR=$(LAYOUT_SRAM) GOOD_DEF=$(SPARE_SELFTEST_DEF) BAD_DEF=$(SPARE_SELFTEST)/$(1)/bad.def \
	  $(OPENROAD) -no_init -threads 1 -exit -log $(SPARE_SELFTEST)/$(1)/spoil.log $(2) > /dev/null)
	@$$(call spares_run,tcs_partition,$(if $(2),$(SPARE_SELFTEST)/$(1)/bad.def,$(SPARE_SELFTEST_DEF)),$(3),$(SPARE_SELFTEST)/$(1))
	@grep -F "$(4)" $(SPARE_SELFTEST)/$(1)/check.log || true
	@if [ "$$$$(cat $(SPARE_SELFTEST)/$(1)/status)" = 0 ] || ! grep -qF "$(4)" $(SPARE_SELFTEST)/$(1)/check.log; then \
	  tail -3 $(SPARE_SELFTEST)/$(1)/check.log; echo "check-spares-selftest: FAIL, the check did not fail on $(1)"; exit 1; \
	fi
endef

partition_settings := flow/settings/tcs_partition.tcl
$(eval $(call spare_case,input_open,tests/cases/spare_input_open.tcl,$(partition_settings),FAIL input not tied spare_c05_nand2_0/B))
$(eval $(call spare_case,output_loaded,tests/cases/spare_output_loaded.tcl,$(partition_settings),FAIL output loaded spare_c05_inv_0/Y))
$(eval $(call spare_case,in_chain,tests/cases/floorplan_spare_in_chain.tcl,$(partition_settings),FAIL spare in scan chain spare_c05_dff_0))
$(eval $(call spare_case,on_clock_net,tests/cases/spare_on_clock_net.tcl,$(partition_settings),FAIL spare on clock net spare_c05_dff_0/CLK))
$(eval $(call spare_case,cluster_short,tests/cases/spare_cluster_short.tcl,$(partition_settings),FAIL cluster lacks c05 (east_field): mux2 0 of 1))
$(eval $(call spare_case,budget_small,,tests/cases/spare_budget_small.tcl,FAIL spare area over budget))
$(eval $(call spare_case,register_far,tests/cases/spare_register_far.tcl,$(partition_settings),FAIL register beyond reach ab_channel))

check-spares-selftest:
	@echo "check-spares-selftest: PASS, the check failed on every case"

# Metal-only change of the top
# The check reads the changed layout with its change file, and compares
# its spares with the base, on which mix and reach are judged. Spares left
# and the reach to the clusters still complete are figures only.
SPARE_CHANGE ?= tests/eco/tcs_top.eco
SPARE_CHANGE_DEF ?= build/metal_eco/tcs_top/final/final.def
SPARE_BASE_DEF ?= $(LAYOUT_BUILD)/tcs_top/final/final.def
SPARE_CHANGE_DIR ?= build/metal_eco/tcs_top/spares

check-spares-change:
	@test -n "$(SPARE_CHANGE)" || { echo "check-spares-change: SPARE_CHANGE is not set"; exit 1; }
	@rm -f $(SPARE_CHANGE_DIR)/check.* $(SPARE_CHANGE_DIR)/reach.csv $(SPARE_CHANGE_DIR)/status
	@$(call spares_run,tcs_top,$(SPARE_CHANGE_DEF),flow/settings/tcs_top.tcl,$(SPARE_CHANGE_DIR),$(SPARE_CHANGE),$(SPARE_BASE_DEF))
	@grep "^check-spares: " $(SPARE_CHANGE_DIR)/check.log | grep -v "^check-spares: FAIL" || true
	@grep "^FAIL " $(SPARE_CHANGE_DIR)/check.log | head -20 || true
	@if [ "$$(cat $(SPARE_CHANGE_DIR)/status)" != 0 ] || ! grep -q "^check-spares: PASS tcs_top with " $(SPARE_CHANGE_DIR)/check.log; then \
	  tail -1 $(SPARE_CHANGE_DIR)/check.log; echo "check-spares-change: FAIL, report in $(SPARE_CHANGE_DIR)/check.rpt"; exit 1; \
	fi
	@echo "check-spares-change: PASS, report in $(SPARE_CHANGE_DIR)/check.rpt"

# Hand-off list of the top after the change, each spare marked used or
# not. The partition is not changed, so its spares come from its own check.
spare-list-change: check-spares check-spares-change
	python3 scripts/spare_list.py --level tcs_top --spares $(SPARE_CHANGE_DIR)/check.csv \
	  --partition-spares $(LAYOUT_BUILD)/tcs_partition/spares/check.csv \
	  --top-def $(SPARE_CHANGE_DEF) --partition-def $(LAYOUT_BUILD)/tcs_partition/final/final.def \
	  --output $(SPARE_CHANGE_DIR)/spares.csv

# Failing cases of a change
# Each case is the change with one fault, on the change's own layout. The
# change itself must pass there first, so that a fault of that layout cannot
# stand in for a case. Two case files are written from the change file: one
# without the lines of a spare that the change uses, and one that puts that
# spare's output on its input net.
.PHONY: check-spares-change-selftest-change
SPARE_CHANGE_SELFTEST ?= $(SPARE_CHANGE_DIR)/selftest
SPARE_CASE_CELL ?= spare_c01_inv_1
spare_case_files := $(SPARE_CHANGE_SELFTEST)/cases

check-spares-change-selftest-change:
	@rm -rf $(SPARE_CHANGE_SELFTEST)
	@$(call spares_run,tcs_top,$(SPARE_CHANGE_DEF),flow/settings/tcs_top.tcl,$(SPARE_CHANGE_SELFTEST)/change,$(SPARE_CHANGE),$(SPARE_BASE_DEF))
	@if [ "$$(cat $(SPARE_CHANGE_SELFTEST)/change/status)" != 0 ] || ! grep -q "^check-spares: PASS tcs_top with " $(SPARE_CHANGE_SELFTEST)/change/check.log; then \
	  grep "^FAIL " $(SPARE_CHANGE_SELFTEST)/change/check.log | head -5 || true; tail -1 $(SPARE_CHANGE_SELFTEST)/change/check.log; \
	  echo "check-spares-change-selftest: FAIL, $(SPARE_CHANGE) does not pass on $(SPARE_CHANGE_DEF)"; exit 1; \
	fi
	@mkdir -p $(spare_case_files)
	@{ echo "# Generated by scripts/spares.mk from $(SPARE_CHANGE) without the lines of $(SPARE_CASE_CELL)"; \
	  awk -v cell=$(SPARE_CASE_CELL) '$$2 == cell { dropped++; next } { print } END { exit dropped == 0 }' $(SPARE_CHANGE); } \
	  > $(spare_case_files)/omitted.eco || { echo "check-spares-change-selftest: FAIL, $(SPARE_CHANGE) names no $(SPARE_CASE_CELL)"; exit 1; }
	@{ echo "# Generated by scripts/spares.mk from $(SPARE_CHANGE) with the output of $(SPARE_CASE_CELL) on its input net"; \
	  awk -v cell=$(SPARE_CASE_CELL) '$$1 == "connect" && $$2 == cell && $$3 == "A" { input = $$4 } \
	    $$1 == "connect" && $$2 == cell && $$3 == "Y" && input != "" { $$4 = input; moved++ } { print } END { exit moved != 1 }' $(SPARE_CHANGE); } \
	  > $(spare_case_files)/wrong_net.eco || { echo "check-spares-change-selftest: FAIL, $(SPARE_CHANGE) connects no A then Y of $(SPARE_CASE_CELL)"; exit 1; }

# Case: $(1) name, $(2) change file, $(3) spoiling script of the layout or
# nothing, $(4) line the check must print
define spare_change_case
.PHONY: check-spares-change-selftest-$(1)
check-spares-change-selftest: check-spares-change-selftest-$(1)
check-spares-change-selftest-$(1): check-spares-change-selftest-change
	@rm -rf $(SPARE_CHANGE_SELFTEST)/$(1)
	@mkdir -p $(SPARE_CHANGE_SELFTEST)/$(1)
	$(if $(3),SRAM_DIR=$(LAYOUT_SRAM) PARTITION_VIEWS=$(LAYOUT_VIEWS) GOOD_DEF=$(SPARE_CHANGE_DEF) \
	  BAD_DEF=$(SPARE_CHANGE_SELFTEST)/$(1)/bad.def \
	  $(OPENROAD) -no_init -threads 1 -exit -log $(SPARE_CHANGE_SELFTEST)/$(1)/spoil.log $(3) > /dev/null)
	@$$(call spares_run,tcs_top,$(if $(3),$(SPARE_CHANGE_SELFTEST)/$(1)/bad.def,$(SPARE_CHANGE_DEF)),flow/settings/tcs_top.tcl,$(SPARE_CHANGE_SELFTEST)/$(1),$(2),$(SPARE_BASE_DEF))
	@grep -F "$(4)" $(SPARE_CHANGE_SELFTEST)/$(1)/check.log || true
	@if [ "$$$$(cat $(SPARE_CHANGE_SELFTEST)/$(1)/status)" = 0 ] || ! grep -qF "$(4)" $(SPARE_CHANGE_SELFTEST)/$(1)/check.log; then \
	  tail -3 $(SPARE_CHANGE_SELFTEST)/$(1)/check.log; echo "check-spares-change-selftest: FAIL, the check did not fail on $(1)"; exit 1; \
	fi
endef

$(eval $(call spare_change_case,omitted,$(spare_case_files)/omitted.eco,,FAIL used spare not in the change file $(SPARE_CASE_CELL)))
$(eval $(call spare_change_case,wrong_net,$(spare_case_files)/wrong_net.eco,,FAIL pin not as the change file says $(SPARE_CASE_CELL)/Y))
$(eval $(call spare_change_case,moved,$(SPARE_CHANGE),tests/cases/spare_change_moved.tcl,FAIL spare not as in the base spare_c05_inv_2))

check-spares-change-selftest:
	@echo "check-spares-change-selftest: PASS, $(SPARE_CHANGE) passed and the check failed on every case"
