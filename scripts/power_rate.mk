# Power of the top at one crossing every 25 ns, on the layout netlists of both levels

.PHONY: power-crossing-rate power-crossing-rate-selftest

RATE ?= build/power_rate
RATE_STAGE ?= final
RATE_LAYOUT_tcs_partition ?= build/tcs_partition/$(RATE_STAGE)
RATE_LAYOUT_tcs_top ?= build/tcs_top/$(RATE_STAGE)
RATE_LIMITS ?= signoff/tcs_top_compact.limits.toml
RATE_BENCH := tb/tcs_model_pkg.sv tb/tcs_tb.sv tests/crossing_rate_tb.sv
RATE_THREADS := 4
RATE_SIM_TIMEOUT := 900
RATE_TIMEOUT := 1200
rate_netlist = $(RATE_LAYOUT_$(1))/$(RATE_STAGE).v
rate_spef = $(wildcard $(RATE_LAYOUT_$(1))/$(RATE_STAGE).spef)

# Stretch at the bunch spacing
# Of the bench's tests only mixed runs a long stretch of four-cycle crossings
# at one configuration (60 crossings at seven lanes). Its cells are the
# bench's blend, lighter than the workload's random cells, so the verdict
# gives the cells per crossing of both windows. The first three crossings
# still carry the spill of the three-cycle ones before them, because stages
# load up to ten edges after a strobe, so the window starts at the fourth.
# Window edges sit a quarter period before a clock edge.
RATE_SPACING_NS := 25
RATE_TEST := mixed
RATE_SKIP := 3
RATE_CYCLES = $(shell python3 -c 'print(round($(RATE_SPACING_NS) / $(CORE_PERIOD_NS)))')
RATE_GOAL_MW = $(shell python3 -c 'import sys, tomllib; print(*[goal["max"] for goal in tomllib.load(open(sys.argv[1], "rb")).get("goal", []) if goal.get("figure") == "power_mw"])' $(RATE_LIMITS) 2> /dev/null)

# The two simulations of each step go side by side, so each gets half of RATE_THREADS.
power-crossing-rate power-crossing-rate-selftest: SIM_THREADS = 2

# Simulation list and runs: $(1) folder
define rate_bench
	mkdir -p $(1)
	for netlist in $(call rate_netlist,tcs_partition) $(call rate_netlist,tcs_top); do \
	  test -s $$netlist || { echo "power-crossing-rate: FAIL, no netlist $$netlist"; exit 1; }; \
	done
	printf '%s\n' -DFUNCTIONAL $(POWER_MODELS) $(call rate_netlist,tcs_partition) $(call rate_netlist,tcs_top) \
	  $(RATE_BENCH) > $(1)/bench.f
endef
rate_sim = timeout $(RATE_SIM_TIMEOUT) $(SIM_RUN) $(SIM_THREAD_OPTIONS) -f $(1)/bench.f --top crossing_rate_tb \
	$(PERIOD_PLUSARG) +run_cycles=$(RATE_CYCLES)

# Power of both windows: $(1) folder, $(2) stretch log, $(3) stretch VCD,
# $(4) busy log, $(5) busy VCD. The exit code goes to $(1)/status.
define rate_power
	status=0; \
	RATE_PERIOD_NS=$(CORE_PERIOD_NS) RATE_SPACING_NS=$(RATE_SPACING_NS) RATE_CYCLES=$(RATE_CYCLES) \
	RATE_GOAL_MW=$(RATE_GOAL_MW) RATE_REPORT_DIR=$(1) SRAM_DIR=$(SRAM) \
	RATE_PARTITION_NETLIST=$(call rate_netlist,tcs_partition) RATE_TOP_NETLIST=$(call rate_netlist,tcs_top) \
	RATE_PARTITION_SPEF="$(call rate_spef,tcs_partition)" RATE_TOP_SPEF="$(call rate_spef,tcs_top)" \
	RATE_SDC=constraints/tcs_top.func.sdc RATE_SCOPE=crossing_rate_tb/bench/dut \
	RATE_STRETCH_LOG=$(2) RATE_STRETCH_VCD=$(3) RATE_BUSY_LOG=$(4) RATE_BUSY_VCD=$(5) \
	timeout $(RATE_TIMEOUT) $(OPENROAD) -no_init -threads $(RATE_THREADS) -exit scripts/crossing_rate_power.tcl \
	  > $(1)/power.log 2>&1 || status=$$?; \
	echo $$status > $(1)/status
endef

RATE_RUN := $(RATE)/measure
power-crossing-rate: $(SRAM)/MANIFEST
	@test -n "$(RATE_GOAL_MW)" || { echo "power-crossing-rate: FAIL, $(RATE_LIMITS) gives no power_mw goal"; exit 1; }
	rm -rf $(RATE_RUN)
	$(call rate_bench,$(RATE_RUN))

# Whole runs, for the bench's verdict and the window times
	$(call rate_sim,$(RATE_RUN)) +test=$(RATE_TEST) > $(RATE_RUN)/stretch_run.log 2>&1 & stretch_job=$$!; \
	$(call rate_sim,$(RATE_RUN)) +test=workload > $(RATE_RUN)/busy_run.log 2>&1 & busy_job=$$!; \
	status=0; wait $$stretch_job || status=1; wait $$busy_job || status=1; \
	grep -q "^BENCH PASS" $(RATE_RUN)/stretch_run.log && grep -q "^BENCH PASS" $(RATE_RUN)/busy_run.log || status=1; \
	if [ $$status != 0 ]; then tail -3 $(RATE_RUN)/stretch_run.log $(RATE_RUN)/busy_run.log; \
	  echo "power-crossing-rate: FAIL, a bench run on the netlists did not pass"; exit 1; fi
	grep -h "^FIGURE run_\|^FIGURE busy_" $(RATE_RUN)/stretch_run.log $(RATE_RUN)/busy_run.log
	awk -v period=$(CORE_PERIOD_NS) -v cycles=$(RATE_CYCLES) -v skip=$(RATE_SKIP) \
	  '$$1 == "FIGURE" && $$2 == "run_crossings" { run = $$3 } \
	   $$1 == "FIGURE" && $$2 == "run_first_ns" { first = $$3 } \
	   $$1 == "FIGURE" && $$2 == "run_last_ns" { last = $$3 } \
	   END { if (run > skip) printf "stretch_start=%.4f\nstretch_end=%.4f\n", first + (skip * cycles - 0.25) * period, last - 0.25 * period }' \
	  $(RATE_RUN)/stretch_run.log > $(RATE_RUN)/windows.sh
	awk '$$1 == "FIGURE" && $$2 ~ /^busy_(start|end)_ns$$/ { sub(/_ns$$/, "", $$2); print $$2 "=" $$3 }' \
	  $(RATE_RUN)/busy_run.log >> $(RATE_RUN)/windows.sh
	test "$$(wc -l < $(RATE_RUN)/windows.sh)" -eq 4 || { cat $(RATE_RUN)/windows.sh; \
	  echo "power-crossing-rate: FAIL, no stretch of more than $(RATE_SKIP) crossings of $(RATE_CYCLES) cycles or no busy window"; exit 1; }

# Window runs, each dumping its window only
	. $(RATE_RUN)/windows.sh; \
	$(call rate_sim,$(RATE_RUN)) +test=$(RATE_TEST) +window_start_ns=$$stretch_start +window_end_ns=$$stretch_end \
	  +vcd=$(RATE_RUN)/stretch.vcd > $(RATE_RUN)/stretch_sim.log 2>&1 & stretch_job=$$!; \
	$(call rate_sim,$(RATE_RUN)) +test=workload +window_start_ns=$$busy_start +window_end_ns=$$busy_end \
	  +vcd=$(RATE_RUN)/busy.vcd > $(RATE_RUN)/busy_sim.log 2>&1 & busy_job=$$!; \
	status=0; wait $$stretch_job || status=1; wait $$busy_job || status=1; \
	grep -q "^crossing_rate_tb: dumped" $(RATE_RUN)/stretch_sim.log && grep -q "^crossing_rate_tb: dumped" $(RATE_RUN)/busy_sim.log || status=1; \
	grep -q "^FIGURE busy_start_ns $$busy_start$$" $(RATE_RUN)/busy_sim.log || status=1; \
	if [ $$status != 0 ]; then tail -3 $(RATE_RUN)/stretch_sim.log $(RATE_RUN)/busy_sim.log; \
	  echo "power-crossing-rate: FAIL, a window run failed"; exit 1; fi

	$(call rate_power,$(RATE_RUN),$(RATE_RUN)/stretch_sim.log,$(RATE_RUN)/stretch.vcd,$(RATE_RUN)/busy_sim.log,$(RATE_RUN)/busy.vcd)
	@grep "^power-crossing-rate: \|^FIGURE \|window .* ns: " $(RATE_RUN)/power.log || true
	@if [ "$$(cat $(RATE_RUN)/status)" != 0 ] || ! grep -q "^power-crossing-rate: PASS" $(RATE_RUN)/power.log; then \
	  tail -3 $(RATE_RUN)/power.log; echo "power-crossing-rate: FAIL, exit $$(cat $(RATE_RUN)/status)"; exit 1; \
	fi

# The check must fail on a window without crossings and on a missing VCD
RATE_CASE := tests/cases/crossing_rate_quiet_window.sh
RATE_SELFTEST := $(RATE)/selftest
power-crossing-rate-selftest: $(SRAM)/MANIFEST
	@test -n "$(RATE_GOAL_MW)" || { echo "power-crossing-rate-selftest: FAIL, $(RATE_LIMITS) gives no power_mw goal"; exit 1; }
	rm -rf $(RATE_SELFTEST)
	$(call rate_bench,$(RATE_SELFTEST))
	. $(RATE_CASE); \
	$(call rate_sim,$(RATE_SELFTEST)) +test=$(RATE_TEST) +window_start_ns=$$stretch_start +window_end_ns=$$stretch_end \
	  +vcd=$(RATE_SELFTEST)/quiet.vcd > $(RATE_SELFTEST)/quiet_sim.log 2>&1 \
	  || { tail -3 $(RATE_SELFTEST)/quiet_sim.log; echo "power-crossing-rate-selftest: FAIL, the window run failed"; exit 1; }

	mkdir -p $(RATE_SELFTEST)/quiet $(RATE_SELFTEST)/missing
	$(call rate_power,$(RATE_SELFTEST)/quiet,$(RATE_SELFTEST)/quiet_sim.log,$(RATE_SELFTEST)/quiet.vcd,$(RATE_SELFTEST)/quiet_sim.log,$(RATE_SELFTEST)/quiet.vcd)
	$(call rate_power,$(RATE_SELFTEST)/missing,$(RATE_SELFTEST)/quiet_sim.log,$(RATE_SELFTEST)/missing.vcd,$(RATE_SELFTEST)/quiet_sim.log,$(RATE_SELFTEST)/quiet.vcd)
	@grep -h "^power-crossing-rate: " $(RATE_SELFTEST)/quiet/power.log $(RATE_SELFTEST)/missing/power.log || true
	@if [ "$$(cat $(RATE_SELFTEST)/quiet/status)" = 0 ] || ! grep -q "^power-crossing-rate: FAIL, the stretch window .* holds no crossings" $(RATE_SELFTEST)/quiet/power.log; then \
	  echo "power-crossing-rate-selftest: FAIL, the check did not fail on the window of $(RATE_CASE)"; exit 1; \
	fi
	@if [ "$$(cat $(RATE_SELFTEST)/missing/status)" = 0 ] || ! grep -q "^power-crossing-rate: FAIL, cannot read $(RATE_SELFTEST)/missing.vcd" $(RATE_SELFTEST)/missing/power.log; then \
	  echo "power-crossing-rate-selftest: FAIL, the check did not fail on a missing VCD"; exit 1; \
	fi
	@echo "power-crossing-rate-selftest: PASS, the check failed on a window without crossings and on a missing VCD"
