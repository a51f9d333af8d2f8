# Register group loads on the RTL and their share of the sign-off power

.PHONY: register-groups register-groups-sim register-groups-selftest

GROUPS := build/register_groups
GROUPS_TABLE := scripts/register_groups.txt
GROUPS_SIM_TIMEOUT := 900
GROUPS_LEVELS := partition top

# Build folder of the sign-off run whose power is split: its sign-off reports
# and the netlists of its final layouts
# (another grade's build names its configurations and changed layout)
GROUPS_RUN ?= build
GROUPS_CONFIG_partition ?= tcs_partition_compact
GROUPS_CONFIG_top ?= tcs_top_compact
GROUPS_LAYOUT_partition ?= $(GROUPS_RUN)/tcs_partition/final
GROUPS_LAYOUT_top ?= $(GROUPS_RUN)/tcs_top/final
groups_signoff = $(GROUPS_RUN)/signoff/$(GROUPS_CONFIG_$(1))
groups_netlist = $(GROUPS_LAYOUT_$(1))/final.v

# The bench's own workload run gives the busy window, which the second run
# counts in. Both are seeded the same, so the window repeats, and the
# second run must print the same start time.
register-groups-sim: $(SRAM)/MANIFEST
	rm -rf $(GROUPS)/sim
	mkdir -p $(GROUPS)/sim
	printf '%s\n' -DFUNCTIONAL $(CHECK_MODELS) $(rtl_tcs_top) tb/tcs_model_pkg.sv tb/tcs_tb.sv > $(GROUPS)/sim/bench.f
	timeout $(GROUPS_SIM_TIMEOUT) $(SIM_RUN) $(SIM_THREAD_OPTIONS) -f $(GROUPS)/sim/bench.f --top tcs_tb +test=workload $(PERIOD_PLUSARG) > $(GROUPS)/sim/bench.log 2>&1 \
	  || { tail -5 $(GROUPS)/sim/bench.log; echo "register-groups: FAIL, the workload run ended with an error"; exit 1; }
	grep -q "^BENCH PASS" $(GROUPS)/sim/bench.log || { tail -5 $(GROUPS)/sim/bench.log; echo "register-groups: FAIL, the workload run did not pass"; exit 1; }
	awk '$$1 == "FIGURE" && $$2 ~ /^busy_(start|end)_ns$$/ { sub(/_ns$$/, "", $$2); print $$2 "=" $$3 }' $(GROUPS)/sim/bench.log > $(GROUPS)/sim/window.sh
	test "$$(wc -l < $(GROUPS)/sim/window.sh)" -eq 2 || { echo "register-groups: FAIL, the workload run printed no busy window"; exit 1; }

	python3 scripts/register_groups.py probe --groups $(GROUPS_TABLE) --out $(GROUPS)/sim/register_groups.svh
	cp $(GROUPS)/sim/bench.f $(GROUPS)/sim/loads.f
	printf '%s\n' +incdir+$(GROUPS)/sim tests/register_loads_tb.sv >> $(GROUPS)/sim/loads.f
	. $(GROUPS)/sim/window.sh; \
	timeout $(GROUPS_SIM_TIMEOUT) $(SIM_RUN) $(SIM_THREAD_OPTIONS) -f $(GROUPS)/sim/loads.f --top register_loads_tb +test=workload $(PERIOD_PLUSARG) \
	  +window_start_ns=$$busy_start +window_end_ns=$$busy_end > $(GROUPS)/sim/loads.log 2>&1 \
	  || { tail -5 $(GROUPS)/sim/loads.log; echo "register-groups: FAIL, the counting run ended with an error"; exit 1; }; \
	grep -q "^FIGURE busy_start_ns $$busy_start$$" $(GROUPS)/sim/loads.log \
	  || { echo "register-groups: FAIL, the counting run did not repeat busy_start_ns $$busy_start"; exit 1; }
	grep -q "^register_loads_tb: counted [1-9]" $(GROUPS)/sim/loads.log || { tail -5 $(GROUPS)/sim/loads.log; echo "register-groups: FAIL, no edges counted"; exit 1; }
	@grep "^REGISTER_LOADS window" $(GROUPS)/sim/loads.log

# Table: $(1) level, $(2) group table, $(3) output
groups_table = python3 scripts/register_groups.py table --groups $(2) --level $(1) --loads $(GROUPS)/sim/loads.log \
	--power $(call groups_signoff,$(1))/power/instances.tsv --report $(call groups_signoff,$(1))/report.json \
	--netlist $(call groups_netlist,$(1)) --out $(3)

register-groups: register-groups-sim
	$(foreach level,$(GROUPS_LEVELS),$(call groups_table,$(level),$(GROUPS_TABLE),$(GROUPS)/$(level).rst) &&) true

# The table must fail on a group table with a register that has no flops,
# and on one that leaves the router's slots out.
GROUPS_CASE_EXTRA := tests/cases/register_groups_no_flops.txt
GROUPS_CASE_MISSING := tests/cases/register_groups_slots_left_out.patch
register-groups-selftest:
	test -s $(GROUPS)/sim/loads.log || { echo "register-groups-selftest: FAIL, run register-groups first"; exit 1; }
	rm -rf $(GROUPS)/selftest
	mkdir -p $(GROUPS)/selftest
	cat $(GROUPS_TABLE) $(GROUPS_CASE_EXTRA) > $(GROUPS)/selftest/no_flops.txt
	cp $(GROUPS_TABLE) $(GROUPS)/selftest/slots_left_out.txt
	patch --fuzz=0 --no-backup-if-mismatch $(GROUPS)/selftest/slots_left_out.txt < $(GROUPS_CASE_MISSING)
	for case in no_flops slots_left_out; do \
	  if $(call groups_table,partition,$(GROUPS)/selftest/$$case.txt,$(GROUPS)/selftest/$$case.rst) > $(GROUPS)/selftest/$$case.log 2>&1; then \
	    cat $(GROUPS)/selftest/$$case.log; echo "register-groups-selftest: FAIL, the table passed $$case"; exit 1; \
	  fi; \
	  cat $(GROUPS)/selftest/$$case.log; \
	done
	grep -q "register u_router.slot_words of group slots .* matches no flop" $(GROUPS)/selftest/no_flops.log
	grep -q "flops of u_router.slots match no group" $(GROUPS)/selftest/slots_left_out.log
	@echo "register-groups-selftest: PASS, the table failed on $(GROUPS_CASE_EXTRA) and $(GROUPS_CASE_MISSING)"

# Each level's table beside another grade's or release's, which an earlier
# register-groups run wrote into GROUPS_BESIDE (with its own GROUPS).
GROUPS_BESIDE ?=
GROUPS_BESIDE_LABEL ?= 1.4
GROUPS_LABEL ?= 1.5
.PHONY: register-groups-compare
register-groups-compare:
	test -n "$(GROUPS_BESIDE)" || { echo "register-groups-compare: FAIL, GROUPS_BESIDE names no earlier table folder"; exit 1; }
	$(foreach level,$(GROUPS_LEVELS),python3 scripts/register_groups_compare.py --before $(GROUPS_BESIDE)/$(level).rst --after $(GROUPS)/$(level).rst \
	  --before-label $(GROUPS_BESIDE_LABEL) --after-label $(GROUPS_LABEL) --title "$(level), power by register group" --out $(GROUPS)/$(level)_compare.rst &&) true
