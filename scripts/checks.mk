# Own simulation checks on the RTL of tcs_top

.PHONY: own-checks check-reset-x check-reset-x-selftest check-cutoff-latency check-cutoff-latency-selftest
own-checks: check-reset-x check-reset-x-selftest check-cutoff-latency check-cutoff-latency-selftest

CHECKS ?= build/checks
CHECK_TIMEOUT := 120

# Core clock period from design.json
# Every bench run gets it as +period_ns, because tcs_tb otherwise runs at its
# own default of 7.299 ns. Without a core_clk entry the first recipe that
# needs the period stops.
CORE_PERIOD_NS := $(shell python3 -c 'import json, sys; print(*[clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "core_clk"])' design.json)
PERIOD_PLUSARG = +period_ns=$(or $(CORE_PERIOD_NS),$(error design.json gives no period_ns for core_clk))

KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_MODELS = $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v \
	$(SRAM)/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Design and bench under check
CHECK_RTL ?= $(rtl_tcs_top)
CHECK_BENCH ?= tb/tcs_model_pkg.sv tb/tcs_tb.sv

# Bench run: $(1) bench, $(2) folder, $(3) RTL files
# The exit code goes to $(2)/status, so the caller judges the run. A run that
# hits the time limit ends with 124 there.
define check_run
	mkdir -p $(2)
	printf '%s\n' -DFUNCTIONAL $(CHECK_MODELS) $(3) tests/$(1).sv > $(2)/files.f
	status=0; timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_THREAD_OPTIONS) -f $(2)/files.f --top $(1) $(PERIOD_PLUSARG) > $(2)/sim.log 2>&1 || status=$$?; echo $$status > $(2)/status
endef

# RTL copy with one case from tests/cases applied: $(1) folder, $(2) patch
define check_patched_rtl
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/
	patch -d $(1) -p1 --fuzz=0 --no-backup-if-mismatch < $(2)
endef

patched_rtl = $(patsubst rtl/%,$(1)/rtl/%,$(rtl_tcs_top))

# No unknown output after reset
check-reset-x: $(SRAM)/MANIFEST
	rm -rf $(CHECKS)/reset_x
	$(call check_run,reset_x_tb,$(CHECKS)/reset_x,$(CHECK_RTL))
	@grep "^reset-x: " $(CHECKS)/reset_x/sim.log | tail -12 || true
	@if [ "$$(cat $(CHECKS)/reset_x/status)" != 0 ] || ! grep -q "^reset-x: PASS" $(CHECKS)/reset_x/sim.log; then \
	  tail -5 $(CHECKS)/reset_x/sim.log; echo "check-reset-x: FAIL, exit $$(cat $(CHECKS)/reset_x/status)"; exit 1; \
	fi
	@echo "check-reset-x: PASS"

# The check must fail on a frame unit whose lane_strobe has no reset value
RESET_X_CASE := tests/cases/lane_strobe_no_reset.patch
check-reset-x-selftest: $(SRAM)/MANIFEST
	$(call check_patched_rtl,$(CHECKS)/reset_x_selftest,$(RESET_X_CASE))
	$(call check_run,reset_x_tb,$(CHECKS)/reset_x_selftest,$(call patched_rtl,$(CHECKS)/reset_x_selftest))
	@grep "^reset-x: " $(CHECKS)/reset_x_selftest/sim.log | tail -12 || true
	@if [ "$$(cat $(CHECKS)/reset_x_selftest/status)" = 0 ] || ! grep -q "^reset-x: FAIL" $(CHECKS)/reset_x_selftest/sim.log; then \
	  tail -5 $(CHECKS)/reset_x_selftest/sim.log; echo "check-reset-x-selftest: FAIL, the check did not fail on $(RESET_X_CASE)"; exit 1; \
	fi
	@echo "check-reset-x-selftest: PASS, the check failed on $(RESET_X_CASE)"

# Histogram to cutoff
check-cutoff-latency: $(SRAM)/MANIFEST
	rm -rf $(CHECKS)/cutoff_latency
	$(call check_run,cutoff_latency_tb,$(CHECKS)/cutoff_latency,$(CHECK_RTL))
	@grep "^cutoff-latency: \|^FIGURE " $(CHECKS)/cutoff_latency/sim.log || true
	@if [ "$$(cat $(CHECKS)/cutoff_latency/status)" != 0 ] || ! grep -q "^cutoff-latency: PASS" $(CHECKS)/cutoff_latency/sim.log \
	    || ! grep -q "^FIGURE histogram_to_cutoff_cycles [0-9]" $(CHECKS)/cutoff_latency/sim.log; then \
	  tail -5 $(CHECKS)/cutoff_latency/sim.log; echo "check-cutoff-latency: FAIL, exit $$(cat $(CHECKS)/cutoff_latency/status)"; exit 1; \
	fi
	@echo "check-cutoff-latency: PASS"

# The check must measure a late cutoff entry and fail on it
CUTOFF_LATENCY_CASE := tests/cases/cutoff_entry_late.patch
check-cutoff-latency-selftest: $(SRAM)/MANIFEST
	$(call check_patched_rtl,$(CHECKS)/cutoff_latency_selftest,$(CUTOFF_LATENCY_CASE))
	$(call check_run,cutoff_latency_tb,$(CHECKS)/cutoff_latency_selftest,$(call patched_rtl,$(CHECKS)/cutoff_latency_selftest))
	@grep "^cutoff-latency: \|^FIGURE " $(CHECKS)/cutoff_latency_selftest/sim.log || true
	@if [ "$$(cat $(CHECKS)/cutoff_latency_selftest/status)" = 0 ] || ! grep -q "^cutoff-latency: FAIL" $(CHECKS)/cutoff_latency_selftest/sim.log \
	    || ! grep -q "^FIGURE histogram_to_cutoff_cycles [0-9]" $(CHECKS)/cutoff_latency_selftest/sim.log; then \
	  tail -5 $(CHECKS)/cutoff_latency_selftest/sim.log; echo "check-cutoff-latency-selftest: FAIL, the check did not fail on $(CUTOFF_LATENCY_CASE)"; exit 1; \
	fi
	@echo "check-cutoff-latency-selftest: PASS, the check measured and failed $(CUTOFF_LATENCY_CASE)"

# Bench runs that look inside the design
# The parity run flips stored bits in the SRAM model and the gate part of
# load_idle reads the clock gates' enables, so the bench is built with
# TCS_INTERNAL_PROBES. Sign-off runs the bench at the ports only.
PROBE_RUNS := parity load_idle
PROBE_BENCH := -DTCS_INTERNAL_PROBES $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v \
	$(SRAM)/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Probe run: $(1) folder, $(2) RTL files, $(3) test
probe_run = mkdir -p $(1); printf '%s\n' -DFUNCTIONAL $(PROBE_BENCH) $(2) $(CHECK_BENCH) > $(1)/files.f; \
	status=0; timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_THREAD_OPTIONS) -f $(1)/files.f --top tcs_tb +test=$(3) $(PERIOD_PLUSARG) > $(1)/sim.log 2>&1 || status=$$?; echo $$status > $(1)/status

.PHONY: check-probes check-probes-selftest
own-checks: check-probes check-probes-selftest
check-probes: $(SRAM)/MANIFEST
	@status=0; for run in $(PROBE_RUNS); do \
	  rm -rf $(CHECKS)/probes/$$run; \
	  $(call probe_run,$(CHECKS)/probes/$$run,$(CHECK_RTL),$$run); \
	  if [ "$$(cat $(CHECKS)/probes/$$run/status)" != 0 ] || ! grep -q "^BENCH PASS" $(CHECKS)/probes/$$run/sim.log; then \
	    grep "BENCH FAIL" $(CHECKS)/probes/$$run/sim.log | head -3; echo "check-probes: FAIL +test=$$run, exit $$(cat $(CHECKS)/probes/$$run/status)"; status=1; \
	  else echo "check-probes: +test=$$run passed"; fi; \
	done; exit $$status
	@echo "check-probes: PASS"

# The parity run must fail on a selector that ignores parity errors
PROBES_CASE := tests/cases/parity_error_dropped.patch
check-probes-selftest: $(SRAM)/MANIFEST
	$(call check_patched_rtl,$(CHECKS)/probes_selftest,$(PROBES_CASE))
	@rm -f $(CHECKS)/probes_selftest/sim.log
	@$(call probe_run,$(CHECKS)/probes_selftest,$(call patched_rtl,$(CHECKS)/probes_selftest),parity)
	@grep "BENCH FAIL" $(CHECKS)/probes_selftest/sim.log | head -2 || true
	@if [ "$$(cat $(CHECKS)/probes_selftest/status)" = 0 ] && grep -q "^BENCH PASS" $(CHECKS)/probes_selftest/sim.log; then \
	  echo "check-probes-selftest: FAIL, +test=parity passed $(PROBES_CASE)"; exit 1; \
	fi
	@grep -q "^BENCH FAIL" $(CHECKS)/probes_selftest/sim.log || { tail -5 $(CHECKS)/probes_selftest/sim.log; echo "check-probes-selftest: FAIL, the run did not finish"; exit 1; }
	@echo "check-probes-selftest: PASS, +test=parity failed on $(PROBES_CASE)"
