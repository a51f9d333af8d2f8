# Worst slack by path group on the final layouts, of the partition alone and of the flat top

.PHONY: timing-groups timing-groups-selftest

# The layouts come from PARTITION_FINAL, TOP_FINAL, SRAM and BOUNDARY_SPEF,
# as in the layout checks, so any build can be timed.
TIMING_GROUPS ?= build/checks/timing_groups
TIMING_GROUPS_CONSTRAINTS ?= constraints

# A commit whose functional constraints time the slow corner's paths again
# (such as 58f1d71, release 1.2's at 7.299 ns). Left empty, nothing is compared.
TIMING_GROUPS_COMPARE ?=

# Run: $(1) folder prefix, $(2) level, $(3) corner, $(4) constraints
# folder, $(5) table of the paths to time again
timing_groups_run = $(call sta_run,$(TIMING_GROUPS)/$(1)$(2)_$(3),scripts/timing_groups.tcl,LEVEL=$(2) CORNER=$(3) SDC=$(4)/$(2).func.sdc COMPARE=$(5))

TIMING_GROUPS_RUNS := tcs_partition_slow tcs_top_slow tcs_partition_fast tcs_top_fast
TIMING_GROUPS_COMPARED := $(if $(TIMING_GROUPS_COMPARE),compared_tcs_partition_slow compared_tcs_top_slow)
TIMING_GROUPS_COMPARED_SDC := $(TIMING_GROUPS)/constraints_$(TIMING_GROUPS_COMPARE)

# Two runs at a time, slow corner first
timing-groups: $(BOUNDARY_SPEF)
	mkdir -p $(TIMING_GROUPS)
	( $(call timing_groups_run,,tcs_partition,slow,$(TIMING_GROUPS_CONSTRAINTS)) ) & \
	( $(call timing_groups_run,,tcs_top,slow,$(TIMING_GROUPS_CONSTRAINTS)) ) & \
	wait
	( $(call timing_groups_run,,tcs_partition,fast,$(TIMING_GROUPS_CONSTRAINTS)) ) & \
	( $(call timing_groups_run,,tcs_top,fast,$(TIMING_GROUPS_CONSTRAINTS)) ) & \
	wait
ifneq ($(TIMING_GROUPS_COMPARE),)
	rm -rf $(TIMING_GROUPS_COMPARED_SDC)
	mkdir -p $(TIMING_GROUPS_COMPARED_SDC)
	for level in tcs_partition tcs_top; do \
	  git show $(TIMING_GROUPS_COMPARE):constraints/$$level.func.sdc > $(TIMING_GROUPS_COMPARED_SDC)/$$level.func.sdc; \
	done
	( $(call timing_groups_run,compared_,tcs_partition,slow,$(TIMING_GROUPS_COMPARED_SDC),$(TIMING_GROUPS)/tcs_partition_slow/groups.tsv) ) & \
	( $(call timing_groups_run,compared_,tcs_top,slow,$(TIMING_GROUPS_COMPARED_SDC),$(TIMING_GROUPS)/tcs_top_slow/groups.tsv) ) & \
	wait
endif
	@status=0; for run in $(TIMING_GROUPS_RUNS) $(TIMING_GROUPS_COMPARED); do \
	  cat $(TIMING_GROUPS)/$$run/groups.rpt 2> /dev/null || true; \
	  if [ "$$(cat $(TIMING_GROUPS)/$$run/status)" != 0 ] || ! grep -q "^timing-groups: timed " $(TIMING_GROUPS)/$$run/sta.log; then \
	    grep "^timing-groups: FAIL" $(TIMING_GROUPS)/$$run/sta.log || tail -3 $(TIMING_GROUPS)/$$run/sta.log; \
	    echo "$@: FAIL, $$run exit $$(cat $(TIMING_GROUPS)/$$run/status)"; status=1; \
	  fi; \
	done > $(TIMING_GROUPS)/groups.rpt; \
	cat $(TIMING_GROUPS)/groups.rpt; \
	if [ $$status != 0 ]; then exit 1; fi
	@echo "$@: every group timed in $(words $(TIMING_GROUPS_RUNS) $(TIMING_GROUPS_COMPARED)) runs$(if $(TIMING_GROUPS_COMPARE),, (no constraints compared))"

# The run must fail when a group has nothing to time, here the links cut by
# a false path.
TIMING_GROUPS_CASE ?= tests/cases/timing_groups_links_cut.sdc
timing-groups-selftest:
	@mkdir -p $(TIMING_GROUPS)
	@$(call sta_run,$(TIMING_GROUPS)/selftest,scripts/timing_groups.tcl,LEVEL=tcs_partition CORNER=slow SDC="$(TIMING_GROUPS_CONSTRAINTS)/tcs_partition.func.sdc $(TIMING_GROUPS_CASE)")
	@grep "^timing-groups: FAIL" $(TIMING_GROUPS)/selftest/sta.log || true
	@if [ "$$(cat $(TIMING_GROUPS)/selftest/status)" = 0 ] || ! grep -q "^timing-groups: FAIL tcs_partition slow, group link_inputs has no timed path" $(TIMING_GROUPS)/selftest/sta.log; then \
	  tail -3 $(TIMING_GROUPS)/selftest/sta.log; echo "$@: FAIL, the run did not fail on $(TIMING_GROUPS_CASE)"; exit 1; \
	fi
	@echo "$@: PASS, the run failed on $(TIMING_GROUPS_CASE)"
