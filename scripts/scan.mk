# Scan shift simulation through every chain of the layout netlists

.PHONY: check-scan check-scan-partition check-scan-top check-scan-selftest check-scan-selftest-partition check-scan-selftest-top
check-scan: check-scan-partition check-scan-top

# The netlists of a stage (place or final) are STAGE.v in each level's folder
# of that stage, build/LEVEL/STAGE unless another is given.
SCAN_STAGE ?= place
SCAN ?= build/scan/$(SCAN_STAGE)
SCAN_TIMEOUT := 300
SCAN_KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_MODELS = $(SCAN_KIT_VERILOG)/sg13g2_stdcell.v $(SCAN_KIT_VERILOG)/sg13g2_udp.v \
	$(SRAM)/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_LAYOUT_tcs_partition ?= build/tcs_partition/$(SCAN_STAGE)
SCAN_LAYOUT_tcs_top ?= build/tcs_top/$(SCAN_STAGE)
scan_netlist = $(SCAN_LAYOUT_$(1))/$(SCAN_STAGE).v
scan_report = build/$(1)/place/stitch.rpt

# Chain lengths from the stitch report of level $(1) into $(2)
# Each chain of the report is written once for every offset in $(3) added to
# its number, so a partition's chain k becomes chain 4p+k of the top.
define scan_lengths
	test -s $(call scan_report,$(1)) || { echo "scan: $(call scan_report,$(1)) is missing (make place LEVEL=$(1))"; exit 1; }
	awk -v offsets="$(3)" ' \
	  $$1 == "chain" && $$2 ~ /^[0-9]+$$/ && $$4 ~ /^[1-9][0-9]*$$/ && $$5 == "flops" { \
	    count = split(offsets, offset, " "); \
	    for (i = 1; i <= count; i++) print "+chain_length_" ($$2 + offset[i]) "=" $$4; \
	    found++ \
	  } \
	  END { if (found != 4) { print "scan: " FILENAME " gives " found + 0 " chain lengths, not 4" > "/dev/stderr"; exit 1 } }' \
	  $(call scan_report,$(1)) >> $(2)
endef

# Bench run: $(1) folder, $(2) netlists, $(3) defines
# The exit code goes to $(1)/status, so the caller judges the run. A run that
# hits the time limit ends with 124 there.
define scan_run
	for netlist in $(2); do \
	  level=$${netlist#build/}; \
	  test -s $$netlist || { echo "scan: $$netlist is missing (make $(SCAN_STAGE) LEVEL=$${level%%/*})"; exit 1; }; \
	done
	printf '%s\n' -DFUNCTIONAL $(3) $(SCAN_MODELS) $(2) tests/scan_shift_tb.sv > $(1)/files.f
	status=0; timeout $(SCAN_TIMEOUT) $(SIM_RUN) $(SIM_THREAD_OPTIONS) -f $(1)/files.f -f $(1)/lengths.f --top scan_shift_tb \
	  > $(1)/sim.log 2>&1 || status=$$?; echo $$status > $(1)/status
	@grep "^scan-shift: " $(1)/sim.log || true
endef

# Pass: exit 0, the total line, and a PASS line for each of $(2) chains
define scan_judge_pass
	@if [ "$$(cat $(1)/status)" != 0 ] || ! grep -q "^scan-shift: [a-z_]* PASS" $(1)/sim.log \
	    || [ "$$(grep -c "^scan-shift: chain [0-9]* [a-z_]* [0-9]* flops PASS$$" $(1)/sim.log)" != $(2) ]; then \
	  tail -5 $(1)/sim.log; echo "$@: FAIL, exit $$(cat $(1)/status)"; exit 1; \
	fi
	@echo "$@: PASS, $(2) chains of the $(SCAN_STAGE) netlist"
endef

# Expected failure: exit not 0, FAIL on the chains in $(2), PASS on those in $(3)
define scan_judge_fail
	@if [ "$$(cat $(1)/status)" = 0 ]; then echo "$@: FAIL, the check passed $(4)"; exit 1; fi
	@for chain in $(2); do \
	  grep -q "^scan-shift: chain $$chain [a-z_]* [0-9]* flops FAIL" $(1)/sim.log \
	    || { echo "$@: FAIL, chain $$chain was not failed on $(4)"; exit 1; }; \
	done
	@for chain in $(3); do \
	  grep -q "^scan-shift: chain $$chain [a-z_]* [0-9]* flops PASS$$" $(1)/sim.log \
	    || { echo "$@: FAIL, chain $$chain did not pass on $(4)"; exit 1; }; \
	done
	@echo "$@: PASS, the check failed chains $(strip $(2)) on $(4)"
endef

# Partition
check-scan-partition: $(SRAM)/MANIFEST
	rm -rf $(SCAN)/tcs_partition
	mkdir -p $(SCAN)/tcs_partition
	$(call scan_lengths,tcs_partition,$(SCAN)/tcs_partition/lengths.f,0)
	$(call scan_run,$(SCAN)/tcs_partition,$(call scan_netlist,tcs_partition))
	$(call scan_judge_pass,$(SCAN)/tcs_partition,4)

# Top, with the same partition netlist in all four instances
PARTITION_CHAIN_OFFSETS := 0 4 8 12
check-scan-top: $(SRAM)/MANIFEST
	rm -rf $(SCAN)/tcs_top
	mkdir -p $(SCAN)/tcs_top
	$(call scan_lengths,tcs_partition,$(SCAN)/tcs_top/lengths.f,$(PARTITION_CHAIN_OFFSETS))
	$(call scan_lengths,tcs_top,$(SCAN)/tcs_top/lengths.f,0)
	$(call scan_run,$(SCAN)/tcs_top,$(call scan_netlist,tcs_partition) $(call scan_netlist,tcs_top),-DSCAN_TOP)
	$(call scan_judge_pass,$(SCAN)/tcs_top,20)

# The check must fail at both levels on a partition whose chains 1 and 2 are
# crossed, and on those chains alone.
SCAN_CASE := tests/cases/scan_chains_crossed.tcl

define scan_crossed
	test -s $(call scan_netlist,tcs_partition) || { echo "scan: $(call scan_netlist,tcs_partition) is missing (make $(SCAN_STAGE) LEVEL=tcs_partition)"; exit 1; }
	tclsh $(SCAN_CASE) $(call scan_netlist,tcs_partition) $(1)
endef

check-scan-selftest: check-scan-selftest-partition check-scan-selftest-top

check-scan-selftest-partition: $(SRAM)/MANIFEST
	rm -rf $(SCAN)/selftest/tcs_partition
	mkdir -p $(SCAN)/selftest/tcs_partition
	$(call scan_crossed,$(SCAN)/selftest/tcs_partition/crossed.v)
	$(call scan_lengths,tcs_partition,$(SCAN)/selftest/tcs_partition/lengths.f,0)
	$(call scan_run,$(SCAN)/selftest/tcs_partition,$(SCAN)/selftest/tcs_partition/crossed.v)
	$(call scan_judge_fail,$(SCAN)/selftest/tcs_partition,1 2,0 3,$(SCAN_CASE))

check-scan-selftest-top: $(SRAM)/MANIFEST
	rm -rf $(SCAN)/selftest/tcs_top
	mkdir -p $(SCAN)/selftest/tcs_top
	$(call scan_crossed,$(SCAN)/selftest/tcs_top/crossed.v)
	$(call scan_lengths,tcs_partition,$(SCAN)/selftest/tcs_top/lengths.f,$(PARTITION_CHAIN_OFFSETS))
	$(call scan_lengths,tcs_top,$(SCAN)/selftest/tcs_top/lengths.f,0)
	$(call scan_run,$(SCAN)/selftest/tcs_top,$(SCAN)/selftest/tcs_top/crossed.v $(call scan_netlist,tcs_top),-DSCAN_TOP)
	$(call scan_judge_fail,$(SCAN)/selftest/tcs_top,1 2 5 6 9 10 13 14,0 3 4 7 8 11 12 15 16 17 18 19,$(SCAN_CASE) at the top)
