# Outlines, pins and supply straps of both levels held to the compact pin plan

.PHONY: check-pins check-pins-selftest
PINS_LEVELS := tcs_partition tcs_top
PINS_PLAN ?= flow/pins/plan.toml
PINS_CHECKS := build/checks/pins
PINS_DEF_tcs_partition ?= build/tcs_partition/final/final.def
PINS_DEF_tcs_top ?= build/tcs_top/final/final.def
PINS_ABSTRACT ?= $(LAYOUT_VIEWS)/tcs_partition.lef

# The top's link pins are held to the partition's pins in its abstract, or in
# its DEF before the views are written.
pins_partition = $(if $(wildcard $(PINS_ABSTRACT)),--abstract $(PINS_ABSTRACT),--partition-def $(PINS_DEF_tcs_partition))
pins_check = $(PYTHON_EXE) scripts/pin_plan.py $(PINS_PLAN) $(1) $(2) $(if $(filter tcs_top,$(1)),$(pins_partition))

# Both levels are checked before the check fails, so that every miss is seen
# in one run.
check-pins:
	@mkdir -p $(PINS_CHECKS)
	@status=0; \
	$(foreach level,$(PINS_LEVELS),$(call pins_check,$(level),$(PINS_DEF_$(level))) | tee $(PINS_CHECKS)/$(level).log || status=1;) \
	if [ $$status != 0 ]; then echo "check-pins: FAIL, see the misses above"; exit 1; fi
	@echo "check-pins: PASS, the outlines, pins and straps of tcs_partition and tcs_top hold to $(PINS_PLAN)"

# Failing cases
# Each case spoils a copy of a level's good DEF with tests/cases/pins_spoil.py.
# The check must then print exactly one miss, the case's line (an extended
# regular expression), or fail on the unreadable DEF. The good DEFs must pass.
# The top's cases wait for its final DEF.
PINS_CASE := tests/cases/pins_spoil.py
PINS_SELFTEST := $(PINS_CHECKS)/selftest
PINS_SELFTEST_LEVELS ?= $(strip tcs_partition $(if $(wildcard $(PINS_DEF_tcs_top)),tcs_top))

pins_cases_tcs_partition := partition_good data_west controls_swapped layer_changed pin_removed die_grown \
  def_truncated def_missing
pins_spoil_data_west := move-pin-to 'packed_cells[167]' 351.84
pins_line_data_west := tcs_partition: data pin packed_cells\[167\] at x = 351.84 um is west of the middle \(352.32 um\)
pins_spoil_controls_swapped := swap-pins core_clk core_rst_n
pins_line_controls_swapped := tcs_partition: control pins out of order: core_rst_n core_clk, plan has core_clk core_rst_n
pins_spoil_layer_changed := pin-layer 'link_data[5]' Metal3
pins_line_layer_changed := tcs_partition: pin link_data\[5\] is on Metal3, plan has Metal2
pins_spoil_pin_removed := remove-pin 'scan_out[3]'
pins_line_pin_removed := tcs_partition: pin scan_out\[3\] is missing
pins_spoil_die_grown := grow-die 0.48
pins_line_die_grown := tcs_partition: die is 0.00 0.00 705.12 945.00 um, plan has 0.00 0.00 704.64 945.00 um
pins_spoil_def_truncated := truncate 0.125
pins_line_def_truncated := FAIL tcs_partition, .*/def_truncated.def ends before END DESIGN

pins_cases_tcs_top := top_good link_moved strap_moved strap_shortened
pins_spoil_link_moved := move-pin 'link_data[130]' 1.44 0
pins_line_link_moved := tcs_top: pin link_data\[130\] is 1.44 um from u_partition_1 link_data\[2\], over 1.00 um
pins_spoil_strap_moved := move-strap VSS TopMetal2 12 4.0
pins_line_strap_moved := tcs_top: VSS straps are not every 50.40 um: 54.40 um from y = [0-9.]+ to [0-9.]+ um, 46.40 um from y = [0-9.]+ to [0-9.]+ um
pins_spoil_strap_shortened := shorten-strap VDD TopMetal2 12 100
pins_line_strap_shortened := tcs_top: VDD strap at y = [0-9.]+ um runs from x = 0.00 to 2839.04 um, plan has 0.00 to 2939.04 um

# Case: $(1) level, $(2) name
define pins_case
	@def=$(PINS_SELFTEST)/$(2).def; \
	case $(2) in \
	  *_good) def=$(PINS_DEF_$(1));; \
	  def_missing) ;; \
	  *) $(PYTHON_EXE) $(PINS_CASE) $(PINS_DEF_$(1)) $$def $(pins_spoil_$(2)) \
	       || { echo "check-pins-selftest: FAIL, no spoiled copy for $(2)"; exit 1; };; \
	esac; \
	log=$(PINS_SELFTEST)/$(2).log; \
	status=0; $(call pins_check,$(1),$$def) > $$log 2>&1 || status=$$?; \
	echo "$(2):"; sed "s/^/  /" $$log; \
	case $(2) in \
	  *_good) expected=0; line="$(1) holds to $(PINS_PLAN) .*"; misses=0;; \
	  def_missing) expected=1; line="FAIL $(1), .*/def_missing.def is missing"; misses=0;; \
	  def_*) expected=1; line='$(pins_line_$(2))'; misses=0;; \
	  *) expected=1; line='$(pins_line_$(2))'; misses=1;; \
	esac; \
	if [ $$status != $$expected ]; then echo "check-pins-selftest: FAIL, the check exited $$status on $(2)"; exit 1; fi; \
	if ! grep -qE -- "^check-pins: $$line\$$" $$log; then echo "check-pins-selftest: FAIL, no line '$$line' for $(2)"; exit 1; fi; \
	if [ "$$(grep -c '^check-pins: $(1): ' $$log)" != $$misses ]; then \
	  echo "check-pins-selftest: FAIL, $(2) did not give exactly $$misses miss$$([ $$misses = 1 ] || echo es)"; exit 1; \
	fi

endef

pins_selftest_cases = $(foreach level,$(PINS_SELFTEST_LEVELS),$(pins_cases_$(level)))

check-pins-selftest:
	rm -rf $(PINS_SELFTEST)
	@mkdir -p $(PINS_SELFTEST)
	$(foreach level,$(PINS_SELFTEST_LEVELS),$(foreach case,$(pins_cases_$(level)),$(call pins_case,$(level),$(case))))
	@echo "check-pins-selftest: PASS, the check failed on $(words $(filter-out %_good,$(pins_selftest_cases))) spoiled layouts with their own lines and passed the good layouts of $(PINS_SELFTEST_LEVELS)$(if $(filter tcs_top,$(PINS_SELFTEST_LEVELS)),, (the top's cases run once $(PINS_DEF_tcs_top) exists))"
