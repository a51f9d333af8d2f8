# Outlines, pins and power straps held to release 1.2's layouts

.PHONY: pin-lists check-pins check-pins-selftest
PINS_LEVELS := tcs_partition tcs_top
PINS_LISTS := flow/pins
PINS_CHECKS := build/checks/pins
PINS_DEF_tcs_partition ?= build/tcs_partition/final/final.def
PINS_DEF_tcs_top ?= build/tcs_top/final/final.def
pins_layer_tcs_partition := TopMetal1
pins_layer_tcs_top := TopMetal2

# Lists from the release layouts
# PIN_BASE_BUILD names a build folder of release 1.2. Its layouts must match
# the recorded digests before the lists are written.
PIN_BASE_BUILD ?=

pin-lists:
	@test -n "$(PIN_BASE_BUILD)" || { echo "pin-lists: PIN_BASE_BUILD must name a build folder of release 1.2's layouts"; exit 1; }
	$(PYTHON_EXE) scripts/layout_digest.py --check runs/release-1.2.digests \
	  $(foreach level,$(PINS_LEVELS),$(level)=$(PIN_BASE_BUILD)/$(level)/final)
	@mkdir -p $(PINS_LISTS)
	$(foreach level,$(PINS_LEVELS),$(PYTHON_EXE) scripts/pin_list.py generate $(PIN_BASE_BUILD)/$(level)/final/final.def \
	  --wire-layer $(pins_layer_$(level)) --source "release 1.2's layout" --target $@ --out $(PINS_LISTS)/$(level).pins;)

# Both levels are compared before the check fails, so that every difference
# is seen in one run.
check-pins:
	@status=0; \
	$(foreach level,$(PINS_LEVELS),$(PYTHON_EXE) scripts/pin_list.py compare $(PINS_LISTS)/$(level).pins $(PINS_DEF_$(level)) || status=1;) \
	if [ $$status != 0 ]; then echo "check-pins: FAIL, see the differences above"; exit 1; fi
	@echo "check-pins: PASS, the outlines, pins and straps of tcs_partition and tcs_top match release 1.2's layouts"

# Failing cases
# The reference list is written from the good DEF itself, so that only the
# case's change can fail the comparison.
PINS_CASE := tests/cases/pins_spoil.py
PINS_SELFTEST := $(PINS_CHECKS)/selftest
PINS_SELFTEST_DEF ?= $(PINS_DEF_tcs_top)
PINS_CASES := good pin_moved die_grown strap_moved layer_changed pin_removed def_truncated def_missing
pins_case_good := tcs_top matches
pins_case_pin_moved := tcs_top: pin core_clk placement
pins_case_die_grown := tcs_top: die area
pins_case_strap_moved := tcs_top: wire VSS TopMetal2 .* is missing
pins_case_layer_changed := tcs_top: pin lane_strobe layer Metal2, list has Metal4
pins_case_pin_removed := tcs_top: pin ring_out is missing
pins_case_def_truncated := FAIL tcs_top, .* ends before END DESIGN
pins_case_def_missing := FAIL tcs_top, .* is missing
pins_count_pin_moved := 1
pins_count_die_grown := 1
pins_count_strap_moved := 2
pins_count_layer_changed := 1
pins_count_pin_removed := 1

check-pins-selftest:
	rm -rf $(PINS_SELFTEST)
	@mkdir -p $(PINS_SELFTEST)
	$(PYTHON_EXE) scripts/pin_list.py generate $(PINS_SELFTEST_DEF) --wire-layer TopMetal2 \
	  --source "the selftest's good layout" --target $@ --out $(PINS_SELFTEST)/reference.pins
	$(PYTHON_EXE) $(PINS_CASE) $(PINS_SELFTEST_DEF) $(PINS_SELFTEST) --moved-pin core_clk --layer-pin lane_strobe \
	  --removed-pin ring_out --strap-net VSS --strap-layer TopMetal2
	ln -s $(abspath $(PINS_SELFTEST_DEF)) $(PINS_SELFTEST)/good.def
	@for case in $(PINS_CASES); do \
	  status=0; \
	  $(PYTHON_EXE) scripts/pin_list.py compare $(PINS_SELFTEST)/reference.pins $(PINS_SELFTEST)/$$case.def \
	    > $(PINS_SELFTEST)/$$case.log 2>&1 || status=$$?; \
	  echo "$$case:"; sed "s/^/  /" $(PINS_SELFTEST)/$$case.log; \
	  if [ $$case = good ]; then expected=0; else expected=1; fi; \
	  if [ $$status != $$expected ]; then echo "$@: FAIL, the comparison exited $$status on $$case"; exit 1; fi; \
	done
	@$(foreach case,$(PINS_CASES),grep -qE -- "^check-pins: $(pins_case_$(case))" $(PINS_SELFTEST)/$(case).log || \
	  { echo "$@: FAIL, no line '$(pins_case_$(case))' for $(case)"; exit 1; };)
	@$(foreach case,$(filter-out good def_%,$(PINS_CASES)),grep -qE "^check-pins: FAIL tcs_top, $(pins_count_$(case)) differences? from" $(PINS_SELFTEST)/$(case).log || \
	  { echo "$@: FAIL, $(case) did not give exactly $(pins_count_$(case)) differences"; exit 1; };)
	@echo "$@: PASS, the comparison failed on a moved pin, a grown die, a moved strap, a changed pin layer, a removed pin, a cut DEF and a missing DEF, and passed the good DEF"
