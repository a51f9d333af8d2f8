# Clock gate activity on the RTL of tcs_top, against the crossing phases

.PHONY: check-gates check-gates-selftest
own-checks: check-gates check-gates-selftest

GATE_CHECKS ?= build/gates
GATE_TIMEOUT := 300
GATE_COUNT := 73

# The same runs as the gate bench's entries in the sign-off configurations:
# the workload with its idle and busy windows, the datapath switched off and
# on, core resets in mid-traffic, and loads without a crossing
GATE_RUNS := workload enable core_reset,load_idle ring_update,load_gap

# File list: $(1) folder, $(2) RTL files
define gate_files
	rm -rf $(1)
	mkdir -p $(1)
	printf '%s\n' -DFUNCTIONAL $(CHECK_MODELS) $(2) $(CHECK_BENCH) tests/gate_activity_tb.sv > $(1)/gates.f
endef

# Gate run: $(1) folder, $(2) bench test
gate_sim = timeout $(GATE_TIMEOUT) $(SIM_RUN) $(SIM_THREAD_OPTIONS) -f $(1)/gates.f --top gate_activity_tb +test=$(2) $(PERIOD_PLUSARG) \
	> $(1)/$(2).log 2>&1 || echo "run ended with exit $$?" >> $(1)/$(2).log

# Verdict of one run: $(1) log
# The bench finds the workload's windows itself. They must be the ones that
# its FIGURE lines print in the same run.
gate_verdict = ! grep -q "^run ended with exit\|BENCH FAIL" $(1) \
	&& test "$$(grep -v '^poppy: \|^FATAL\|^ *Time: ' $(1) | tail -1)" = "BENCH PASS" \
	&& grep -q "^gate-activity: PASS" $(1) \
	&& test "$$(grep -c "^GATE PASS " $(1))" -eq $(GATE_COUNT) \
	&& { ! grep -q "^FIGURE idle_start_ns" $(1) || test "$$(awk '$$1 == "FIGURE" && $$2 ~ /^(idle|busy)_(start|end)_ns$$/ { printf "%s %s ", $$2, $$3 }' $(1))" \
	  = "$$(awk '$$1 == "gate-activity:" && $$2 == "windows" { for (i = 3; i <= NF; i++) printf "%s ", $$i }' $(1))"; }

check-gates: $(SRAM)/MANIFEST
	$(call gate_files,$(GATE_CHECKS)/rtl,$(CHECK_RTL))
	for run in $(GATE_RUNS); do $(call gate_sim,$(GATE_CHECKS)/rtl,$$run); done
	@status=0; for run in $(GATE_RUNS); do \
	  log=$(GATE_CHECKS)/rtl/$$run.log; \
	  grep "^gate-activity: \|^GATE FAIL \|BENCH FAIL\|^run ended\|^FIGURE [a-z]*_[a-z]*_ns " $$log | cut -c1-400 || true; \
	  if $(call gate_verdict,$$log); then echo "check-gates: +test=$$run passed"; \
	  else echo "check-gates: FAIL +test=$$run"; status=1; fi; \
	done; exit $$status
	@echo "check-gates: PASS, $(GATE_COUNT) gates in +test=$(GATE_RUNS)"

# The check must fail on a selector whose pack gate is held open and on
# partitions that copy the ring twice after a load without a crossing, which
# the bench at the ports can't see, and on a window gate that never opens,
# each naming exactly the gates spoiled and ending the run with an error
GATE_CASES := pack_open window_closed held_load_twice
GATE_CASE_FAILS_pack_open := u_partition_0.u_selector.u_pack_gate u_partition_1.u_selector.u_pack_gate \
	u_partition_2.u_selector.u_pack_gate u_partition_3.u_selector.u_pack_gate
GATE_CASE_FAILS_window_closed := u_cutoff.u_window_gate
GATE_CASE_FAILS_held_load_twice := u_partition_0.u_ring.u_held_gate u_partition_1.u_ring.u_held_gate \
	u_partition_2.u_ring.u_held_gate u_partition_3.u_ring.u_held_gate

# Bench test of each case
GATE_CASE_TEST_pack_open := workload
GATE_CASE_TEST_window_closed := workload
GATE_CASE_TEST_held_load_twice := ring_update,load_gap

check-gates-selftest: $(SRAM)/MANIFEST
	$(foreach case,$(GATE_CASES),$(call gate_selftest_case,$(case)))
	@echo "check-gates-selftest: PASS, the check failed on $(foreach case,$(GATE_CASES),tests/cases/gate_$(case).patch) naming the spoiled gates"

# One case: $(1) case name
define gate_selftest_case
	$(call check_patched_rtl,$(GATE_CHECKS)/selftest_$(1)/spoiled,tests/cases/gate_$(1).patch)
	$(call gate_files,$(GATE_CHECKS)/selftest_$(1)/run,$(call patched_rtl,$(GATE_CHECKS)/selftest_$(1)/spoiled))
	$(call gate_sim,$(GATE_CHECKS)/selftest_$(1)/run,$(GATE_CASE_TEST_$(1)))
	@log=$(GATE_CHECKS)/selftest_$(1)/run/$(GATE_CASE_TEST_$(1)).log; \
	grep "^gate-activity: \|^GATE FAIL \|BENCH \|^run ended" $$log | cut -c1-400 || true; \
	failed="$$(awk '$$1 == "GATE" && $$2 == "FAIL" { print $$3 }' $$log | sort | tr '\n' ' ')"; \
	wanted="$$(printf '%s\n' $(GATE_CASE_FAILS_$(1)) | sort | tr '\n' ' ')"; \
	if ! grep -q "^run ended with exit [1-9]" $$log || ! grep -q "^BENCH FAIL gate-activity" $$log || [ "$$failed" != "$$wanted" ]; then \
	  echo "check-gates-selftest: FAIL, tests/cases/gate_$(1).patch gave failing gates [$$failed], expected [$$wanted] in a run that ends with an error"; exit 1; \
	fi
	@echo "check-gates-selftest: tests/cases/gate_$(1).patch failed the check, naming $(GATE_CASE_FAILS_$(1))"

endef
