# Idle power against full load, on the layout netlists of both levels

.PHONY: check-idle-power check-idle-power-selftest

POWER ?= build/power
POWER_STAGE ?= place
POWER_LIMIT_PCT ?= 15
POWER_THREADS := 4
POWER_SIM_TIMEOUT := 900
POWER_TIMEOUT := 1200
POWER_KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
POWER_MODELS = $(POWER_KIT_VERILOG)/sg13g2_stdcell.v $(POWER_KIT_VERILOG)/sg13g2_udp.v \
	$(SRAM)/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Layout of each level at the stage, and the bench that drives them
POWER_LAYOUT_tcs_partition ?= build/tcs_partition/$(POWER_STAGE)
POWER_LAYOUT_tcs_top ?= build/tcs_top/$(POWER_STAGE)
POWER_BENCH ?= tb/tcs_model_pkg.sv tb/tcs_tb.sv
power_netlist = $(POWER_LAYOUT_$(1))/$(POWER_STAGE).v
power_spef = $(wildcard $(POWER_LAYOUT_$(1))/$(POWER_STAGE).spef)

# The two window runs go side by side, so each gets half of POWER_THREADS.
check-idle-power check-idle-power-selftest: SIM_THREADS = 2

# Measurement: $(1) folder, $(2) partition netlist, $(3) top netlist, $(4)
# set for a spoiled netlist
# The bench's own workload run on the netlist gives the window times and must
# pass. A netlist whose unit gates are held open loads its registers in every
# cycle and fails the bench, so for a spoiled netlist the run need only finish
# and print its windows. Each window is then simulated again by
# tests/power_tb.sv, which dumps only that window, and the busy run must print
# the same start time. The verdict's exit code goes to $(1)/status.
define power_bench_failed
{ tail -5 $(1)/bench.log; echo "idle-power: FAIL, the workload run on the netlist did not pass"; exit 1; }
endef

define power_run
	rm -rf $(1)
	mkdir -p $(1)
	for netlist in $(2) $(3); do test -s $$netlist || { echo "idle-power: FAIL, no netlist $$netlist"; exit 1; }; done
	printf '%s\n' -DFUNCTIONAL $(POWER_MODELS) $(2) $(3) $(POWER_BENCH) > $(1)/bench.f
	timeout $(POWER_SIM_TIMEOUT) $(SIM_RUN) $(SIM_THREAD_OPTIONS) -f $(1)/bench.f --top tcs_tb +test=workload $(PERIOD_PLUSARG) > $(1)/bench.log 2>&1 \
	  || { tail -5 $(1)/bench.log; echo "idle-power: FAIL, the workload run on the netlist ended with an error"; exit 1; }
	grep -q "^BENCH PASS" $(1)/bench.log || $(if $(4),echo "idle-power: the workload run on the spoiled netlists did not pass and its window times are used as printed",$(call power_bench_failed,$(1)))
	awk '$$1 == "FIGURE" && $$2 ~ /^(idle|busy)_(start|end)_ns$$/ { sub(/_ns$$/, "", $$2); print $$2 "=" $$3 }' $(1)/bench.log > $(1)/windows.sh
	test "$$(wc -l < $(1)/windows.sh)" -eq 4 || { echo "idle-power: FAIL, the workload run printed no window times"; exit 1; }

	cp $(1)/bench.f $(1)/power.f
	echo tests/power_tb.sv >> $(1)/power.f
	. $(1)/windows.sh; \
	timeout $(POWER_SIM_TIMEOUT) $(SIM_RUN) $(SIM_THREAD_OPTIONS) -f $(1)/power.f --top power_tb $(PERIOD_PLUSARG) \
	  +window_start_ns=$$idle_start +window_end_ns=$$idle_end +vcd=$(1)/idle.vcd > $(1)/idle_sim.log 2>&1 & idle_job=$$!; \
	timeout $(POWER_SIM_TIMEOUT) $(SIM_RUN) $(SIM_THREAD_OPTIONS) -f $(1)/power.f --top power_tb $(PERIOD_PLUSARG) \
	  +window_start_ns=$$busy_start +window_end_ns=$$busy_end +vcd=$(1)/busy.vcd > $(1)/busy_sim.log 2>&1 & busy_job=$$!; \
	status=0; wait $$idle_job || status=1; wait $$busy_job || status=1; \
	grep -q "^power_tb: dumped" $(1)/idle_sim.log && grep -q "^power_tb: dumped" $(1)/busy_sim.log || status=1; \
	grep -q "^FIGURE busy_start_ns $$busy_start$$" $(1)/busy_sim.log || status=1; \
	if [ $$status != 0 ]; then tail -3 $(1)/idle_sim.log $(1)/busy_sim.log; echo "idle-power: FAIL, a window run failed"; exit 1; fi

	. $(1)/windows.sh; status=0; \
	POWER_STAGE=$(POWER_STAGE) POWER_LIMIT_PCT=$(POWER_LIMIT_PCT) POWER_REPORT_DIR=$(1) SRAM_DIR=$(SRAM) \
	POWER_PARTITION_NETLIST=$(2) POWER_TOP_NETLIST=$(3) \
	POWER_PARTITION_SPEF="$(call power_spef,tcs_partition)" POWER_TOP_SPEF="$(call power_spef,tcs_top)" \
	POWER_SDC=constraints/tcs_top.func.sdc POWER_SCOPE=power_tb/bench/dut \
	POWER_IDLE_VCD=$(1)/idle.vcd POWER_IDLE_WINDOW="$$idle_start $$idle_end" \
	POWER_BUSY_VCD=$(1)/busy.vcd POWER_BUSY_WINDOW="$$busy_start $$busy_end" \
	timeout $(POWER_TIMEOUT) $(OPENROAD) -no_init -threads $(POWER_THREADS) -exit scripts/idle_power.tcl > $(1)/power.log 2>&1 || status=$$?; \
	echo $$status > $(1)/status
	@grep "^idle-power: \|^FIGURE \|window .* ns: " $(1)/power.log || true
endef

check-idle-power: $(SRAM)/MANIFEST
	$(call power_run,$(POWER)/$(POWER_STAGE),$(call power_netlist,tcs_partition),$(call power_netlist,tcs_top))
	@if [ "$$(cat $(POWER)/$(POWER_STAGE)/status)" != 0 ] || ! grep -q "^idle-power: PASS" $(POWER)/$(POWER_STAGE)/power.log; then \
	  tail -5 $(POWER)/$(POWER_STAGE)/power.log; echo "check-idle-power: FAIL, exit $$(cat $(POWER)/$(POWER_STAGE)/status)"; exit 1; \
	fi
	@echo "check-idle-power: PASS"

# The check must measure a netlist whose datapath-side clock gates are all
# held open and fail on its idle power.
POWER_CASE := tests/cases/datapath_gate_open.tcl
POWER_SELFTEST := $(POWER)/$(POWER_STAGE)_gate_open
check-idle-power-selftest: $(SRAM)/MANIFEST
	rm -rf $(POWER_SELFTEST)_netlists
	mkdir -p $(POWER_SELFTEST)_netlists
	tclsh $(POWER_CASE) $(call power_netlist,tcs_partition) $(POWER_SELFTEST)_netlists/tcs_partition.v
	tclsh $(POWER_CASE) $(call power_netlist,tcs_top) $(POWER_SELFTEST)_netlists/tcs_top.v
	$(call power_run,$(POWER_SELFTEST),$(POWER_SELFTEST)_netlists/tcs_partition.v,$(POWER_SELFTEST)_netlists/tcs_top.v,spoiled)
	@if [ "$$(cat $(POWER_SELFTEST)/status)" = 0 ] || ! grep -q "^idle-power: FAIL, idle power is" $(POWER_SELFTEST)/power.log \
	    || ! grep -q "^FIGURE idle_power_ratio_pct [0-9]" $(POWER_SELFTEST)/power.log; then \
	  tail -5 $(POWER_SELFTEST)/power.log; echo "check-idle-power-selftest: FAIL, the check did not fail on $(POWER_CASE)"; exit 1; \
	fi
	@echo "check-idle-power-selftest: PASS, the check measured and failed $(POWER_CASE)"
