# Crossing number wrap of release 1.3 in the bench's wrap entry

.PHONY: check-wrap check-wrap-rtl check-wrap-netlist check-wrap-selftest

# The changed top's netlist, and the 1.2 netlist that the selftest must fail.
# Both read the partition as RTL, since the change leaves it as it is.
WRAP_NETLIST ?= build/metal_eco/tcs_top/final/final.v
WRAP_BASE_NETLIST ?= build/tcs_top/final/final.v
WRAP_PARTITION_RTL ?= $(rtl_tcs_partition)
WRAP_SRAM ?= $(SRAM)

WRAP_RUNS ?= build/wrap_bench
WRAP_RUN_TEST := ring_reset,load_reset
WRAP_RUN_TIMEOUT := 600
WRAP_SOURCE = $(ECO_SOURCE)
wrap_kit_verilog := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
wrap_models = $(wrap_kit_verilog)/sg13g2_stdcell.v $(wrap_kit_verilog)/sg13g2_udp.v \
	$(WRAP_SRAM)/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(WRAP_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
wrap_patched_bench = $(WRAP_SOURCE)/tb/tcs_model_pkg.sv $(WRAP_SOURCE)/tb/tcs_tb.sv
wrap_patched_rtl = $(patsubst rtl/%,$(WRAP_SOURCE)/rtl/%,$(rtl_tcs_top))

# Bench run: $(1) folder, $(2) design files
# The exit code goes to $(1)/status. A run that hits the time limit ends with
# 124 there.
define wrap_run
	rm -rf $(1)
	mkdir -p $(1)
	for file in $(wrap_models) $(2) $(wrap_patched_bench); do \
	  test -s $$file || { echo "wrap: $$file is missing"; exit 1; }; \
	done
	printf '%s\n' -DFUNCTIONAL $(wrap_models) $(2) $(wrap_patched_bench) > $(1)/files.f
	status=0; timeout $(WRAP_RUN_TIMEOUT) $(SIM_RUN) $(SIM_THREAD_OPTIONS) -f $(1)/files.f --top tcs_tb +test=$(WRAP_RUN_TEST) \
	  > $(1)/sim.log 2>&1 || status=$$?; echo $$status > $(1)/status
	@grep "^ring_reset: orbit\|BENCH " $(1)/sim.log | cut -c1-300 | head -4 || true
endef

# Pass: exit 0, no failure, BENCH PASS last, and the bench's count of plain
# wraps above zero, which only the patched bench prints
define wrap_judge_pass
	@log=$(1)/sim.log; \
	if [ "$$(cat $(1)/status)" != 0 ] || grep -q "BENCH FAIL" $$log \
	    || [ "$$(grep -v '^$$' $$log | tail -1)" != "BENCH PASS" ] \
	    || ! grep -q "^ring_reset: orbit ends [1-9][0-9]* plain" $$log; then \
	  tail -5 $$log; echo "$@: FAIL on $(2), exit $$(cat $(1)/status), log $$log"; exit 1; \
	fi
	@echo "$@: PASS, +test=$(WRAP_RUN_TEST) on $(2)"
endef

# Expected failure: the run ends with BENCH FAIL, and a frame after crossing
# 3563 carries 3564 where 0 was expected
define wrap_judge_fail
	@log=$(1)/sim.log; \
	if [ "$$(cat $(1)/status)" = 124 ] || ! grep -q "^BENCH FAIL [0-9]* errors" $$log; then \
	  tail -5 $$log; echo "$@: FAIL, the run on $(2) did not finish with BENCH FAIL, exit $$(cat $(1)/status)"; exit 1; \
	fi
	@log=$(1)/sim.log; \
	grep -B3 -m1 "^  seen     number 3564 " $$log | grep "expected number 0 " \
	  || { echo "$@: FAIL, no frame after crossing 3563 was failed for its number on $(2)"; exit 1; }
	@echo "$@: PASS, the bench failed $(2) at the wrap after crossing 3563"
endef

check-wrap: check-wrap-rtl check-wrap-netlist

check-wrap-rtl: eco-source $(SRAM)/MANIFEST
	$(call wrap_run,$(WRAP_RUNS)/rtl,$(wrap_patched_rtl))
	$(call wrap_judge_pass,$(WRAP_RUNS)/rtl,the patched RTL)

check-wrap-netlist: eco-source $(SRAM)/MANIFEST
	$(call wrap_run,$(WRAP_RUNS)/netlist,$(WRAP_PARTITION_RTL) $(WRAP_NETLIST))
	$(call wrap_judge_pass,$(WRAP_RUNS)/netlist,$(WRAP_NETLIST))

# The patched bench on the 1.2 RTL and netlist
check-wrap-selftest: eco-source $(SRAM)/MANIFEST
	$(call wrap_run,$(WRAP_RUNS)/selftest_rtl,$(rtl_tcs_top))
	$(call wrap_judge_fail,$(WRAP_RUNS)/selftest_rtl,the 1.2 RTL)
	$(call wrap_run,$(WRAP_RUNS)/selftest_netlist,$(WRAP_PARTITION_RTL) $(WRAP_BASE_NETLIST))
	$(call wrap_judge_fail,$(WRAP_RUNS)/selftest_netlist,$(WRAP_BASE_NETLIST))
