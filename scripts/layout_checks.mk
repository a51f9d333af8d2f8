# Own checks on the final layouts: flat timing, clock trees, partition row and utilization

.PHONY: layout-checks check-flat-timing check-flat-timing-selftest check-clock-tree check-clock-tree-selftest check-channels check-channels-selftest
layout-checks: check-flat-timing check-flat-timing-selftest check-clock-tree check-clock-tree-selftest check-channels check-channels-selftest

LAYOUT_CHECKS ?= build/layout_checks
LAYOUT_CHECK_THREADS := 4
LAYOUT_CHECK_TIMEOUT := 1800
LAYOUT_CHECK_CONSTRAINTS ?= constraints

# The timing sessions run in OpenSTA itself ($(STA) from the tools' make
# include). Linked hierarchically in openroad, the nets across a partition
# edge kept no parasitics even after the joined nets were read (1,552
# drivers without wire).
PARTITIONS := u_partition_0 u_partition_1 u_partition_2 u_partition_3
PARTITION_FINAL ?= build/tcs_partition/final
TOP_FINAL ?= build/tcs_top/final

# Nets across the partition edges, with the parasitics of both sides
BOUNDARY_SPEF := $(LAYOUT_CHECKS)/boundary.spef
$(BOUNDARY_SPEF): $(TOP_FINAL)/final.spef $(PARTITION_FINAL)/final.spef scripts/stitch_spef.tcl
	@mkdir -p $(@D)
	tclsh scripts/stitch_spef.tcl $(TOP_FINAL)/final.spef $(PARTITION_FINAL)/final.spef $@.new $(PARTITIONS)
	mv $@.new $@

flat_files = SRAM_DIR=$(SRAM) PARTITION_NETLIST=$(PARTITION_FINAL)/final.v PARTITION_SPEF=$(PARTITION_FINAL)/final.spef \
	TOP_NETLIST=$(TOP_FINAL)/final.v TOP_SPEF=$(TOP_FINAL)/final.spef BOUNDARY_SPEF=$(BOUNDARY_SPEF)

# Timing session: $(1) folder, $(2) script, $(3) environment
# The exit code goes to $(1)/status, so the caller judges the run.
sta_run = rm -rf $(1); mkdir -p $(1); status=0; REPORT_DIR=$(1) $(flat_files) $(3) timeout $(LAYOUT_CHECK_TIMEOUT) $(STA) -no_init -threads $(LAYOUT_CHECK_THREADS) -exit $(2) > $(1)/sta.log 2>&1 || status=$$?; echo $$status > $(1)/status

# Pass: exit 0 and a PASS line of check $(3) in every run of $(2) under $(1)
define judge_runs
	@status=0; for run in $(2); do \
	  grep -h "^$(3): " $(1)/$$run/sta.log | grep -v "annotated" || true; \
	  if [ "$$(cat $(1)/$$run/status)" != 0 ] || ! grep -q "^$(3): PASS" $(1)/$$run/sta.log; then \
	    tail -3 $(1)/$$run/sta.log; echo "$@: FAIL, $$run exit $$(cat $(1)/$$run/status)"; status=1; \
	  fi; \
	done; exit $$status
endef

# Flat timing, both modes at both corners, one session each
FLAT_TIMING := $(LAYOUT_CHECKS)/flat_timing
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
check-flat-timing: $(BOUNDARY_SPEF) $(SRAM)/MANIFEST
	for run in $(FLAT_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  ( $(call sta_run,$(FLAT_TIMING)/$$run,scripts/check_flat_timing.tcl,LEVEL=tcs_top MODE=$$mode CORNER=$$corner SDC=$(LAYOUT_CHECK_CONSTRAINTS)/tcs_top.$$mode.sdc) ) & \
	done; wait
	for run in $(FLAT_RUNS); do cat $(FLAT_TIMING)/$$run/summary.rpt 2> /dev/null || true; done > $(FLAT_TIMING)/summary.rpt
	$(call judge_runs,$(FLAT_TIMING),$(FLAT_RUNS),flat-timing)
	@echo "$@: PASS, setup and hold met in both modes at both corners"

# The check must fail setup at a core clock of 5 ns.
FLAT_TIMING_CASE := tests/cases/flat_timing_tight_clock.sdc
check-flat-timing-selftest: $(BOUNDARY_SPEF) $(SRAM)/MANIFEST
	@$(call sta_run,$(FLAT_TIMING)/selftest,scripts/check_flat_timing.tcl,LEVEL=tcs_top MODE=func CORNER=slow SDC="$(LAYOUT_CHECK_CONSTRAINTS)/tcs_top.func.sdc $(FLAT_TIMING_CASE)")
	@grep "^flat-timing: " $(FLAT_TIMING)/selftest/sta.log || true
	@if [ "$$(cat $(FLAT_TIMING)/selftest/status)" = 0 ] || ! grep -q "^flat-timing: FAIL func slow, setup slack -" $(FLAT_TIMING)/selftest/sta.log; then \
	  tail -3 $(FLAT_TIMING)/selftest/sta.log; echo "$@: FAIL, the check did not fail setup on $(FLAT_TIMING_CASE)"; exit 1; \
	fi
	@echo "$@: PASS, the check failed setup on $(FLAT_TIMING_CASE)"

# Clock trees of the partition alone and of the flat top, at both corners
CLOCK_TREE := $(LAYOUT_CHECKS)/clock_tree
CLOCK_TREE_RUNS := tcs_partition_slow tcs_partition_fast tcs_top_slow tcs_top_fast
check-clock-tree: $(BOUNDARY_SPEF) $(SRAM)/MANIFEST
	for run in $(CLOCK_TREE_RUNS); do \
	  level=$${run%_*}; corner=$${run##*_}; \
	  ( $(call sta_run,$(CLOCK_TREE)/$$run,scripts/check_clock_tree.tcl,LEVEL=$$level CORNER=$$corner SDC=$(LAYOUT_CHECK_CONSTRAINTS)/$$level.func.sdc) ) & \
	done; wait
	for run in $(CLOCK_TREE_RUNS); do cat $(CLOCK_TREE)/$$run/tree.rpt 2> /dev/null || true; done > $(CLOCK_TREE)/tree.rpt
	$(call judge_runs,$(CLOCK_TREE),$(CLOCK_TREE_RUNS),clock-tree)
	@echo "$@: PASS, every clock pin clocked at both levels and corners"

# The check must fail on a partition whose link register 5 has no clock, and
# on one whose spare flop spare_c05_dff_0 takes that register's clock.
# Case: $(1) edit in tests/cases, $(2) the failure it must give, $(3) set
# when the edit adds a pin to a net, and so to the parasitics too
define clock_tree_case
	rm -rf $(CLOCK_TREE)/selftest_$(1)_netlist
	mkdir -p $(CLOCK_TREE)/selftest_$(1)_netlist
	tclsh tests/cases/$(1).tcl $(PARTITION_FINAL)/final.v \
	  $(if $(3),$(PARTITION_FINAL)/final.spef) $(CLOCK_TREE)/selftest_$(1)_netlist/final.v $(if $(3),$(CLOCK_TREE)/selftest_$(1)_netlist/final.spef)
	@$(call sta_run,$(CLOCK_TREE)/selftest_$(1),scripts/check_clock_tree.tcl,LEVEL=tcs_partition CORNER=slow SDC=$(LAYOUT_CHECK_CONSTRAINTS)/tcs_partition.func.sdc \
	  PARTITION_NETLIST=$(CLOCK_TREE)/selftest_$(1)_netlist/final.v $(if $(3),PARTITION_SPEF=$(CLOCK_TREE)/selftest_$(1)_netlist/final.spef))
	@grep "^clock-tree: " $(CLOCK_TREE)/selftest_$(1)/sta.log || true
	@if [ "$$(cat $(CLOCK_TREE)/selftest_$(1)/status)" = 0 ] || ! grep -q "^clock-tree: FAIL tcs_partition slow, $(2)" $(CLOCK_TREE)/selftest_$(1)/sta.log; then \
	  tail -3 $(CLOCK_TREE)/selftest_$(1)/sta.log; echo "$@: FAIL, the check did not fail on tests/cases/$(1).tcl"; exit 1; \
	fi
endef

check-clock-tree-selftest: $(SRAM)/MANIFEST
	$(call clock_tree_case,clock_pin_open,1 register clock pins without a clock)
	$(call clock_tree_case,spare_clock_on_tree,1 spare register clock pins on a clock,parasitics)
	@echo "$@: PASS, the check failed on tests/cases/clock_pin_open.tcl and tests/cases/spare_clock_on_tree.tcl"

# Partition row, channels and utilization
CHANNELS := $(LAYOUT_CHECKS)/channels

# Layout session: $(1) level, $(2) DEF, $(3) report, $(4) settings if not
# the level's own
channels_run = LEVEL=$(1) DEF=$(2) REPORT=$(3) SRAM_DIR=$(SRAM) PARTITION_LEF=build/tcs_partition/views/tcs_partition.lef SETTINGS=$(or $(4),flow/settings/$(1).tcl) $(OPENROAD) -no_init -threads 1 -exit scripts/check_channels.tcl

check-channels: $(SRAM)/MANIFEST
	rm -rf $(CHANNELS)
	mkdir -p $(CHANNELS)
	status=0; \
	$(call channels_run,tcs_partition,$(PARTITION_FINAL)/final.def,$(CHANNELS)/partition.rpt) > $(CHANNELS)/partition.log 2>&1 || status=1; \
	$(call channels_run,tcs_top,$(TOP_FINAL)/final.def,$(CHANNELS)/top.rpt) > $(CHANNELS)/top.log 2>&1 || status=1; \
	grep -h "^channels: " $(CHANNELS)/partition.log $(CHANNELS)/top.log || true; \
	cat $(CHANNELS)/partition.rpt $(CHANNELS)/top.rpt > $(CHANNELS)/channels.rpt 2> /dev/null || status=1; \
	grep -q "^channels: PASS tcs_partition" $(CHANNELS)/partition.log && grep -q "^channels: PASS tcs_top" $(CHANNELS)/top.log || status=1; \
	if [ $$status != 0 ]; then tail -3 $(CHANNELS)/partition.log $(CHANNELS)/top.log; echo "$@: FAIL"; exit 1; fi
	@echo "$@: PASS, partitions in a row with links south, channels at most 30 um"

# The check must fail on a top whose last partition stands 10 um further east,
# and on the final partition held to an ECO budget below its figure.
CHANNELS_CASE := tests/cases/partition_moved.tcl
CHANNELS_BUDGET_CASE := tests/cases/channels_tight_budget.tcl
check-channels-selftest: $(SRAM)/MANIFEST
	rm -rf $(CHANNELS)/selftest
	mkdir -p $(CHANNELS)/selftest
	tclsh $(CHANNELS_CASE) $(TOP_FINAL)/final.def $(CHANNELS)/selftest/moved.def
	status=0; $(call channels_run,tcs_top,$(CHANNELS)/selftest/moved.def,$(CHANNELS)/selftest/top.rpt) > $(CHANNELS)/selftest/top.log 2>&1 || status=$$?; \
	grep "^channels: " $(CHANNELS)/selftest/top.log || true; \
	if [ $$status = 0 ] || ! grep -q "^channels: FAIL tcs_top, channel u_partition_2 to u_partition_3 is 39.76 um" $(CHANNELS)/selftest/top.log; then \
	  tail -3 $(CHANNELS)/selftest/top.log; echo "$@: FAIL, the check did not fail on $(CHANNELS_CASE)"; exit 1; \
	fi
	status=0; $(call channels_run,tcs_partition,$(PARTITION_FINAL)/final.def,$(CHANNELS)/selftest/partition.rpt,$(CHANNELS_BUDGET_CASE)) > $(CHANNELS)/selftest/partition.log 2>&1 || status=$$?; \
	grep "^channels: " $(CHANNELS)/selftest/partition.log || true; \
	if [ $$status = 0 ] || ! grep -q "^channels: FAIL tcs_partition, cells and SRAMs over core [0-9.]*%, above the ECO budget of 55%" $(CHANNELS)/selftest/partition.log; then \
	  tail -3 $(CHANNELS)/selftest/partition.log; echo "$@: FAIL, the check did not fail on $(CHANNELS_BUDGET_CASE)"; exit 1; \
	fi
	@echo "$@: PASS, the check failed on $(CHANNELS_CASE) and $(CHANNELS_BUDGET_CASE)"
