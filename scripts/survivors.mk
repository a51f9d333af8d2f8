# Control survivors of the top's release run of the sign-off command in
# release 1.5 (main's five are among them), each built as a mutant of its own (tests/cases/survivor_*.patch, in every
# instance) and run against every run of the locked bench at the ports, at
# the period of design.json. The check fails if a run catches one, since the
# record says no port shows it.

.PHONY: check-survivors check-survivors-selftest
SURVIVORS ?= build/checks/survivors
SURVIVOR_CASES ?= $(sort $(wildcard tests/cases/survivor_*.patch))
SURVIVOR_TESTS := workload mixed core_reset,load_idle ring_reset,load_reset ring_update,load_gap lanes ties,vote sparse enable counter_reset short,gap buffer_fill
SURVIVOR_JOBS ?= 8

survivors_run = SIM_RUN="$(SIM_RUN)" scripts/survivors.sh $(1) $(SURVIVOR_JOBS) "$(PERIOD_PLUSARG)" "$(SURVIVOR_TESTS)" \
	"$(CHECK_MODELS)" "$(rtl_tcs_top)" "$(CHECK_BENCH)" $(2)

check-survivors: $(SRAM)/MANIFEST
	@$(call survivors_run,$(SURVIVORS),$(SURVIVOR_CASES))
	@echo "check-survivors: PASS, $(words $(SURVIVOR_CASES)) mutants, none caught by the $(words $(SURVIVOR_TESTS)) bench runs"

# The check must fail on a mutant that the bench catches.
SURVIVOR_CAUGHT_CASE := tests/cases/lane_strobe_no_reset.patch
check-survivors-selftest: $(SRAM)/MANIFEST
	@if $(call survivors_run,$(SURVIVORS)_selftest,$(SURVIVOR_CAUGHT_CASE)) > $(SURVIVORS)_selftest.log 2>&1; then \
	  cat $(SURVIVORS)_selftest.log; echo "$@: FAIL, the check passed $(SURVIVOR_CAUGHT_CASE)"; exit 1; \
	fi
	@cat $(SURVIVORS)_selftest.log
	@grep -q "^survivors: FAIL lane_strobe_no_reset, caught by" $(SURVIVORS)_selftest.log || { echo "$@: FAIL, the case was not caught"; exit 1; }
	@echo "$@: PASS, the check failed on $(SURVIVOR_CAUGHT_CASE)"

own-checks: check-survivors check-survivors-selftest
