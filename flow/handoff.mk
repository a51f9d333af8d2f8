# Hand-off views of tcs_top for chip integration

HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_CHECK ?= build/handoff_check
HANDOFF_THREADS ?= 4
HANDOFF_SIGNOFF_TOP ?= build/signoff/tcs_top
HANDOFF_SIGNOFF_PARTITION ?= build/signoff/tcs_partition
HANDOFF_SRAM_MASTER := RM_IHPSG13_1P_64x64_c2_bm_bist

handoff_top := $(LAYOUT_BUILD)/tcs_top/final
handoff_partition := $(LAYOUT_BUILD)/tcs_partition/final

# Corners by short name and by the name of their libraries and parasitics
handoff_corner_slow := slow_1p08V_125C
handoff_corner_typ := typ_1p20V_25C
handoff_corner_fast := fast_1p32V_m40C

# Parasitics come from the sign-off runs, which extracted them for the
# layouts that they signed off. Slow and fast must be there, typical is
# taken where the run wrote it.
handoff_spef_corners = slow fast $(if $(wildcard $(1)/parasitics/$(handoff_corner_typ).spef),typ)
handoff_top_corners := $(call handoff_spef_corners,$(HANDOFF_SIGNOFF_TOP))
handoff_partition_corners := $(call handoff_spef_corners,$(HANDOFF_SIGNOFF_PARTITION))

# The timing view of a corner reads the top's parasitics of that corner. A
# typical view without a typical sign-off extraction reads the flow's own,
# which is nominal too.
handoff_top_spef = $(if $(filter $(1),$(handoff_top_corners)),$(HANDOFF)/tcs_top_$(1).spef,$(handoff_top)/final.spef)

HANDOFF_FILES := $(HANDOFF)/tcs_top.gds $(HANDOFF)/tcs_top.lef \
	$(foreach corner,slow typ fast,$(HANDOFF)/tcs_top_$(corner).lib) \
	$(foreach corner,slow fast,$(HANDOFF)/tcs_top_shift_$(corner).lib) \
	$(HANDOFF)/tcs_top.v $(HANDOFF)/tcs_partition.v \
	$(foreach corner,$(handoff_top_corners),$(HANDOFF)/tcs_top_$(corner).spef) \
	$(foreach corner,$(handoff_partition_corners),$(HANDOFF)/tcs_partition_$(corner).spef) \
	$(HANDOFF)/tcs_top.func.sdc $(HANDOFF)/tcs_top.shift.sdc

# Layout session of the final top: $(1) log, $(2) environment, $(3) script
define handoff_layout
@test -n "$(PNR)" || { echo "PNR is not set"; exit 1; }
@mkdir -p $(dir $(1))
LEVEL=tcs_top LAYOUT_DIR=$(LAYOUT_BUILD)/tcs_top SRAM_DIR=$(LAYOUT_SRAM) PARTITION_VIEWS=$(LAYOUT_VIEWS) $(2) \
	$(PNR) -no_init -threads $(HANDOFF_THREADS) -exit $(3) > $(1) 2>&1 || { tail -5 $(1); echo "$(3) failed, see $(1)"; exit 1; }
@grep "^handoff-" $(1) || true
endef

.PHONY: handoff handoff-check handoff-check-selftest handoff-views-selftest
handoff: $(HANDOFF)/MANIFEST

# Sign-off runs
# Each record is remade on every call and rewritten only when it changes, so
# a run's folder can be switched on the command line.
$(HANDOFF_WORK)/signoff_tcs_top.tsv: handoff_run := $(HANDOFF_SIGNOFF_TOP)
$(HANDOFF_WORK)/signoff_tcs_partition.tsv: handoff_run := $(HANDOFF_SIGNOFF_PARTITION)
$(HANDOFF_WORK)/signoff_%.tsv: $(LAYOUT_BUILD)/%/final/final.odb scripts/handoff_signoff.py FORCE
	@mkdir -p $(@D)
	python3 scripts/handoff_signoff.py --level $* --run $(handoff_run) --def $(LAYOUT_BUILD)/$*/final/final.def \
		--corners "$(handoff_corner_slow) $(handoff_corner_fast)" --out $@.new \
		|| { echo "Another run's folder can be named in HANDOFF_SIGNOFF_TOP or HANDOFF_SIGNOFF_PARTITION."; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define handoff_spef
$(HANDOFF)/$(1)_$(2).spef: $(HANDOFF_WORK)/signoff_$(1).tsv $(3)/parasitics/$(handoff_corner_$(2)).spef
	@mkdir -p $$(@D)
	cp $(3)/parasitics/$(handoff_corner_$(2)).spef $$@
endef
$(foreach corner,$(handoff_top_corners),$(eval $(call handoff_spef,tcs_top,$(corner),$(HANDOFF_SIGNOFF_TOP))))
$(foreach corner,$(handoff_partition_corners),$(eval $(call handoff_spef,tcs_partition,$(corner),$(HANDOFF_SIGNOFF_PARTITION))))

# GDS
# The top's GDS already holds the partitions and SRAMs. It is written after
# the final database, so an older one is from an earlier layout.
$(HANDOFF)/tcs_top.gds: $(handoff_top)/final.odb $(handoff_partition)/final.odb scripts/handoff_gds.py
	@mkdir -p $(@D)
	@test $(handoff_top)/final.gds -nt $(handoff_top)/final.odb || { echo "$(handoff_top)/final.gds is older than its database"; exit 1; }
	$(PYTHON_EXE) scripts/handoff_gds.py --gds $(handoff_top)/final.gds --top-def $(handoff_top)/final.def \
		--partition-def $(handoff_partition)/final.def --sram $(HANDOFF_SRAM_MASTER)
	cp $(handoff_top)/final.gds $@

# Netlists, with as many partitions and SRAMs as the DEFs place
$(HANDOFF)/tcs_top.v: $(handoff_top)/final.odb
	@mkdir -p $(@D)
	grep -q "^module tcs_top " $(handoff_top)/final.v
	test "$$(grep -c '^ *tcs_partition ' $(handoff_top)/final.v)" = "$$(grep -c '^ *- [^ ]* tcs_partition ' $(handoff_top)/final.def)"
	cp $(handoff_top)/final.v $@

$(HANDOFF)/tcs_partition.v: $(handoff_partition)/final.odb
	@mkdir -p $(@D)
	grep -q "^module tcs_partition " $(handoff_partition)/final.v
	test "$$(grep -c '^ *$(HANDOFF_SRAM_MASTER) ' $(handoff_partition)/final.v)" = "$$(grep -c '^ *- [^ ]* $(HANDOFF_SRAM_MASTER) ' $(handoff_partition)/final.def)"
	cp $(handoff_partition)/final.v $@

# Abstract, checked against the DEF before it is handed off
$(HANDOFF)/tcs_top.lef: $(handoff_top)/final.odb flow/handoff_views.tcl scripts/handoff_lef.py $(LAYOUT_VIEWS)/tcs_partition.lef $(LAYOUT_VIEWS)/tcs_partition_slow.lib
	$(call handoff_layout,$(HANDOFF_WORK)/lef.log,VIEW=lef VIEW_FILE=$(HANDOFF_WORK)/tcs_top.lef,flow/handoff_views.tcl)
	python3 scripts/handoff_lef.py --lef $(HANDOFF_WORK)/tcs_top.lef --def $(handoff_top)/final.def
	@mkdir -p $(@D)
	cp $(HANDOFF_WORK)/tcs_top.lef $@

# Timing views, one corner a session, from an SDC without set_driving_cell
$(HANDOFF_WORK)/views.sdc: $(LAYOUT_CONSTRAINTS)/tcs_top$(LAYOUT_SDC_SUFFIX)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

define handoff_view
$(HANDOFF)/tcs_top_$(1).lib: $(handoff_top)/final.odb flow/handoff_views.tcl $(HANDOFF_WORK)/views.sdc $(LAYOUT_VIEWS)/tcs_partition_$(1).lib $(call handoff_top_spef,$(1))
	$$(call handoff_layout,$(HANDOFF_WORK)/$(1).log,VIEW=$(1) VIEW_FILE=$(HANDOFF_WORK)/tcs_top_$(1).lib SDC=$(HANDOFF_WORK)/views.sdc SPEF=$(call handoff_top_spef,$(1)),flow/handoff_views.tcl)
	@mkdir -p $$(@D)
	cp $(HANDOFF_WORK)/tcs_top_$(1).lib $$@
endef
$(foreach corner,slow typ fast,$(eval $(call handoff_view,$(corner))))

# Shift-mode views at slow and fast, one corner a session, on the partition's
# shift-mode views
$(HANDOFF_WORK)/views_shift.sdc: $(LAYOUT_CONSTRAINTS)/tcs_top$(LAYOUT_SHIFT_SDC_SUFFIX)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

define handoff_shift_view
$(HANDOFF)/tcs_top_shift_$(1).lib: $(handoff_top)/final.odb flow/handoff_views.tcl $(HANDOFF_WORK)/views_shift.sdc $(LAYOUT_VIEWS)/tcs_partition_shift_$(1).lib $(call handoff_top_spef,$(1))
	$$(call handoff_layout,$(HANDOFF_WORK)/shift_$(1).log,VIEW=shift_$(1) VIEW_FILE=$(HANDOFF_WORK)/tcs_top_shift_$(1).lib SDC=$(HANDOFF_WORK)/views_shift.sdc SPEF=$(call handoff_top_spef,$(1)),flow/handoff_views.tcl)
	@mkdir -p $$(@D)
	cp $(HANDOFF_WORK)/tcs_top_shift_$(1).lib $$@
endef
$(foreach corner,slow fast,$(eval $(call handoff_shift_view,$(corner))))

# Clock arrivals at the reference registers of the port budgets
define handoff_arrival
$(HANDOFF_WORK)/arrival_$(1)_$(2).tsv: $(handoff_top)/final.odb flow/handoff_arrival.tcl $(LAYOUT_CONSTRAINTS)/tcs_top.$(1).sdc $(call handoff_top_spef,$(2))
	$$(call handoff_layout,$(HANDOFF_WORK)/arrival_$(1)_$(2).log,MODE=$(1) CORNER=$(2) SDC=$(LAYOUT_CONSTRAINTS)/tcs_top.$(1).sdc SPEF=$(call handoff_top_spef,$(2)) ARRIVAL_FILE=$$@.new,flow/handoff_arrival.tcl)
	mv $$@.new $$@
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call handoff_arrival,$(mode),$(corner)))))

# Stand-alone constraints of each mode
$(HANDOFF)/tcs_top.%.sdc: $(LAYOUT_CONSTRAINTS)/tcs_top.%.sdc $(HANDOFF_WORK)/arrival_%_slow.tsv $(HANDOFF_WORK)/arrival_%_fast.tsv scripts/handoff_sdc.py
	@mkdir -p $(@D)
	python3 scripts/handoff_sdc.py --sdc $< --slow $(HANDOFF_WORK)/arrival_$*_slow.tsv --fast $(HANDOFF_WORK)/arrival_$*_fast.tsv --out $@

# Manifest, remade on every call for the commit
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) $(HANDOFF_WORK)/signoff_tcs_top.tsv $(HANDOFF_WORK)/signoff_tcs_partition.tsv scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --files $(HANDOFF_FILES) --out $@ \
		--runs $(HANDOFF_WORK)/signoff_tcs_top.tsv $(HANDOFF_WORK)/signoff_tcs_partition.tsv \
		$(foreach corner,slow typ fast,--source "tcs_top_$(corner).lib=$(call handoff_top_spef,$(corner)) and $(LAYOUT_VIEWS)/tcs_partition_$(corner).lib") \
		$(foreach corner,slow fast,--source "tcs_top_shift_$(corner).lib=$(call handoff_top_spef,$(corner)) and $(LAYOUT_VIEWS)/tcs_partition_shift_$(corner).lib")

# Integration check
# The views are loaded as chip integration loads them: the abstract and one
# corner's timing view under a wrapper netlist, with the hand-off SDC. The
# functional views' port slacks are compared with those of the routed top
# under its own SDC and parasitics, the shift-mode views' with those of the
# flat design (below), setup at the slow corner and hold at the fast one.
#
# A view slack may differ from the routed top's by at most the clock
# uncertainty of the check (setup 0.25 ns, hold 0.05 ns). The hand-off SDC
# keeps that uncertainty on every port path, so a chip that meets the views'
# timing also meets the routed top's timing without it. Outputs may fall
# short by more, by up to their reference register's early/late spread, since
# a reference pin gets the common-path credit with the launching register
# and a plain output delay cannot.
HANDOFF_SETUP_BOUND := 0.25
HANDOFF_HOLD_BOUND := 0.05

$(HANDOFF_CHECK)/wrapper.v: $(HANDOFF)/tcs_top.v scripts/handoff_wrapper.py
	@mkdir -p $(@D)
	python3 scripts/handoff_wrapper.py --netlist $< --out $@

# Slack session: $(1) table, $(2) side, $(3) corner, $(4) timing view, $(5)
# mode of the views' SDC (func if not given)
handoff_slacks = $(call handoff_layout,$(basename $(1)).log,SIDE=$(2) CORNER=$(3) SLACK_FILE=$(1).new \
	$(if $(filter view,$(2)),BLOCK_LEF=$(HANDOFF)/tcs_top.lef BLOCK_LIB=$(4) WRAPPER=$(HANDOFF_CHECK)/wrapper.v SDC=$(HANDOFF)/tcs_top.$(or $(5),func).sdc,\
	SPEF=$(HANDOFF)/tcs_top_$(3).spef SDC=$(LAYOUT_CONSTRAINTS)/tcs_top.func.sdc),flow/handoff_check.tcl)

$(HANDOFF_CHECK)/view_%.tsv: $(HANDOFF)/tcs_top.lef $(HANDOFF)/tcs_top_%.lib $(HANDOFF)/tcs_top.func.sdc $(HANDOFF_CHECK)/wrapper.v flow/handoff_check.tcl
	$(call handoff_slacks,$@,view,$*,$(HANDOFF)/tcs_top_$*.lib)
	mv $@.new $@

$(HANDOFF_CHECK)/layout_%.tsv: $(handoff_top)/final.odb $(HANDOFF)/tcs_top_%.spef $(LAYOUT_CONSTRAINTS)/tcs_top.func.sdc flow/handoff_check.tcl
	$(call handoff_slacks,$@,layout,$*)
	mv $@.new $@

handoff_compare = python3 scripts/handoff_compare.py --view-slow $(1) --layout-slow $(HANDOFF_CHECK)/layout_slow.tsv \
	--view-fast $(HANDOFF_CHECK)/view_fast.tsv --layout-fast $(HANDOFF_CHECK)/layout_fast.tsv \
	--arrival-slow $(HANDOFF_WORK)/arrival_func_slow.tsv --arrival-fast $(HANDOFF_WORK)/arrival_func_fast.tsv \
	--setup-bound $(HANDOFF_SETUP_BOUND) --hold-bound $(HANDOFF_HOLD_BOUND) \
	--loaded "abstract=$(HANDOFF)/tcs_top.lef" \
	--loaded "timing views=$(2) (setup), $(HANDOFF)/tcs_top_fast.lib (hold)" \
	--loaded "constraints=$(HANDOFF)/tcs_top.func.sdc" \
	--loaded "wrapper=$(HANDOFF_CHECK)/wrapper.v" \
	--loaded "routed top=$(handoff_top)/final.odb, $(HANDOFF)/tcs_top_slow.spef and _fast.spef, $(LAYOUT_CONSTRAINTS)/tcs_top.func.sdc" \
	--report $(3)

handoff_check_inputs := $(HANDOFF_CHECK)/layout_slow.tsv $(HANDOFF_CHECK)/layout_fast.tsv $(HANDOFF_CHECK)/view_fast.tsv \
	$(HANDOFF_WORK)/arrival_func_slow.tsv $(HANDOFF_WORK)/arrival_func_fast.tsv scripts/handoff_compare.py

# Shift mode
# The shift-mode views are compared with the flat design, which reads no
# timing view of either level: both routed netlists, the partition's in all
# four instances, with the hand-off parasitics of the corner and the nets
# across the partition edges joined as the flat timing check joins them.
# Both sides read the hand-off shift SDC, so the bounds above hold as they
# are and outputs get no common-path credit on either side.
$(HANDOFF_CHECK)/boundary_%.spef: $(HANDOFF)/tcs_top_%.spef $(HANDOFF)/tcs_partition_%.spef $(handoff_top)/final.odb scripts/stitch_spef.tcl
	@mkdir -p $(@D)
	tclsh scripts/stitch_spef.tcl $(HANDOFF)/tcs_top_$*.spef $(HANDOFF)/tcs_partition_$*.spef $@.new \
		$$(sed -n 's/^ *- \([^ ]*\) tcs_partition .*/\1/p' $(handoff_top)/final.def)
	mv $@.new $@

# Flat session in the static timing tool: $(1) table, $(2) corner
define handoff_flat
@mkdir -p $(dir $(1))
SIDE=flat CORNER=$(2) LEVEL=tcs_top SRAM_DIR=$(LAYOUT_SRAM) SLACK_FILE=$(1).new \
	PARTITION_NETLIST=$(HANDOFF)/tcs_partition.v TOP_NETLIST=$(HANDOFF)/tcs_top.v \
	PARTITION_SPEF=$(HANDOFF)/tcs_partition_$(2).spef TOP_SPEF=$(HANDOFF)/tcs_top_$(2).spef \
	BOUNDARY_SPEF=$(HANDOFF_CHECK)/boundary_$(2).spef SDC=$(HANDOFF)/tcs_top.shift.sdc \
	$(STA) -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff_check.tcl > $(basename $(1)).log 2>&1 \
	|| { tail -5 $(basename $(1)).log; echo "flat session failed, see $(basename $(1)).log"; exit 1; }
@grep "^handoff-" $(basename $(1)).log
endef

$(HANDOFF_CHECK)/flat_shift_%.tsv: $(HANDOFF)/tcs_top.v $(HANDOFF)/tcs_partition.v $(HANDOFF)/tcs_top_%.spef $(HANDOFF)/tcs_partition_%.spef \
		$(HANDOFF_CHECK)/boundary_%.spef $(HANDOFF)/tcs_top.shift.sdc flow/handoff_check.tcl scripts/flat_design.tcl
	$(call handoff_flat,$@,$*)
	mv $@.new $@

$(HANDOFF_CHECK)/view_shift_%.tsv: $(HANDOFF)/tcs_top.lef $(HANDOFF)/tcs_top_shift_%.lib $(HANDOFF)/tcs_top.shift.sdc $(HANDOFF_CHECK)/wrapper.v flow/handoff_check.tcl
	$(call handoff_slacks,$@,view,$*,$(HANDOFF)/tcs_top_shift_$*.lib,shift)
	mv $@.new $@

# Shift comparison: $(1) slow view table, $(2) fast view table, $(3) slow
# view, $(4) fast view, $(5) report
handoff_compare_shift = python3 scripts/handoff_compare.py --mode shift \
	--view-slow $(1) --layout-slow $(HANDOFF_CHECK)/flat_shift_slow.tsv \
	--view-fast $(2) --layout-fast $(HANDOFF_CHECK)/flat_shift_fast.tsv \
	--setup-bound $(HANDOFF_SETUP_BOUND) --hold-bound $(HANDOFF_HOLD_BOUND) \
	--loaded "abstract=$(HANDOFF)/tcs_top.lef" \
	--loaded "timing views=$(3) (setup), $(4) (hold)" \
	--loaded "constraints=$(HANDOFF)/tcs_top.shift.sdc" \
	--loaded "wrapper=$(HANDOFF_CHECK)/wrapper.v" \
	--loaded "flat design=$(HANDOFF)/tcs_top.v, tcs_partition.v, tcs_top_slow.spef, tcs_partition_slow.spef and the _fast ones" \
	--report $(5)

handoff_shift_inputs := $(HANDOFF_CHECK)/flat_shift_slow.tsv $(HANDOFF_CHECK)/flat_shift_fast.tsv scripts/handoff_compare.py

# Both comparisons run, so that one report does not hide the other.
handoff-check: $(HANDOFF_CHECK)/view_slow.tsv $(handoff_check_inputs) $(HANDOFF_CHECK)/view_shift_slow.tsv $(HANDOFF_CHECK)/view_shift_fast.tsv $(handoff_shift_inputs)
	status=0; \
	$(call handoff_compare,$(HANDOFF_CHECK)/view_slow.tsv,$(HANDOFF)/tcs_top_slow.lib,$(HANDOFF_CHECK)/report.txt) || status=1; \
	$(call handoff_compare_shift,$(HANDOFF_CHECK)/view_shift_slow.tsv,$(HANDOFF_CHECK)/view_shift_fast.tsv,$(HANDOFF)/tcs_top_shift_slow.lib,$(HANDOFF)/tcs_top_shift_fast.lib,$(HANDOFF_CHECK)/report_shift.txt) || status=1; \
	exit $$status

# Expected failure: $(1) comparison, $(2) its report, $(3) FAIL lines that it
# must hold, each in quotes, $(4) the case
define handoff_expect_failure
@if $(1) > /dev/null; then \
  tail -3 $(2); echo "$@: FAIL, the check passed $(4)"; exit 1; \
fi
@for item in $(3); do \
  grep -q "^FAIL $$item" $(2) || { tail -3 $(2); echo "$@: FAIL, the check missed on $(4): $$item"; exit 1; }; \
done
@grep "^FAIL\|^handoff-check" $(2)
endef

# The check must fail on a slow functional view that has lost the
# crossing_strobe pin, on shift-mode views that have lost it, and on a slow
# shift-mode view built on the partition's functional views, which bound
# core_rst_n by the functional maximum delay and lack its recovery arcs to
# the partition's registers.
HANDOFF_PORT_CASE := tests/cases/handoff_port_removed.py
HANDOFF_SHIFT_CASE := tests/cases/handoff_shift_on_functional.py
HANDOFF_SELFTEST := $(HANDOFF_CHECK)/selftest
handoff-check-selftest: $(HANDOFF)/tcs_top_slow.lib $(HANDOFF)/tcs_top.lef $(HANDOFF)/tcs_top.func.sdc $(HANDOFF_CHECK)/wrapper.v $(handoff_check_inputs) \
		$(HANDOFF)/tcs_top_shift_slow.lib $(HANDOFF)/tcs_top_shift_fast.lib $(HANDOFF)/tcs_top.shift.sdc $(HANDOFF_CHECK)/view_shift_fast.tsv $(handoff_shift_inputs) \
		$(handoff_top)/final.odb $(HANDOFF_WORK)/views_shift.sdc $(foreach corner,slow fast,$(LAYOUT_VIEWS)/tcs_partition_$(corner).lib)
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	python3 $(HANDOFF_PORT_CASE) $(HANDOFF)/tcs_top_slow.lib $(HANDOFF_SELFTEST)/tcs_top_slow.lib
	$(call handoff_slacks,$(HANDOFF_SELFTEST)/view_slow.tsv,view,slow,$(HANDOFF_SELFTEST)/tcs_top_slow.lib)
	mv $(HANDOFF_SELFTEST)/view_slow.tsv.new $(HANDOFF_SELFTEST)/view_slow.tsv
	$(call handoff_expect_failure,$(call handoff_compare,$(HANDOFF_SELFTEST)/view_slow.tsv,$(HANDOFF_SELFTEST)/tcs_top_slow.lib,$(HANDOFF_SELFTEST)/report.txt),\
		$(HANDOFF_SELFTEST)/report.txt,"setup slow: crossing_strobe is missing from the views",$(HANDOFF_PORT_CASE))

	for corner in slow fast; do \
	  python3 $(HANDOFF_PORT_CASE) $(HANDOFF)/tcs_top_shift_$$corner.lib $(HANDOFF_SELFTEST)/tcs_top_shift_$$corner.lib; \
	done
	$(call handoff_slacks,$(HANDOFF_SELFTEST)/view_shift_slow.tsv,view,slow,$(HANDOFF_SELFTEST)/tcs_top_shift_slow.lib,shift)
	mv $(HANDOFF_SELFTEST)/view_shift_slow.tsv.new $(HANDOFF_SELFTEST)/view_shift_slow.tsv
	$(call handoff_slacks,$(HANDOFF_SELFTEST)/view_shift_fast.tsv,view,fast,$(HANDOFF_SELFTEST)/tcs_top_shift_fast.lib,shift)
	mv $(HANDOFF_SELFTEST)/view_shift_fast.tsv.new $(HANDOFF_SELFTEST)/view_shift_fast.tsv
	$(call handoff_expect_failure,$(call handoff_compare_shift,$(HANDOFF_SELFTEST)/view_shift_slow.tsv,$(HANDOFF_SELFTEST)/view_shift_fast.tsv,\
		$(HANDOFF_SELFTEST)/tcs_top_shift_slow.lib,$(HANDOFF_SELFTEST)/tcs_top_shift_fast.lib,$(HANDOFF_SELFTEST)/report_shift.txt),\
		$(HANDOFF_SELFTEST)/report_shift.txt,"setup slow: crossing_strobe is missing from the views" "hold fast: crossing_strobe is missing from the views",\
		$(HANDOFF_PORT_CASE) on the shift-mode views)

	python3 $(HANDOFF_SHIFT_CASE) $(LAYOUT_VIEWS) $(HANDOFF_SELFTEST)/functional_views
	$(call handoff_layout,$(HANDOFF_SELFTEST)/functional_views/shift_slow.log,PARTITION_VIEWS=$(HANDOFF_SELFTEST)/functional_views VIEW=shift_slow \
		VIEW_FILE=$(HANDOFF_SELFTEST)/functional_views/tcs_top_shift_slow.lib SDC=$(HANDOFF_WORK)/views_shift.sdc SPEF=$(call handoff_top_spef,slow),flow/handoff_views.tcl)
	$(call handoff_slacks,$(HANDOFF_SELFTEST)/functional_views/view_shift_slow.tsv,view,slow,$(HANDOFF_SELFTEST)/functional_views/tcs_top_shift_slow.lib,shift)
	mv $(HANDOFF_SELFTEST)/functional_views/view_shift_slow.tsv.new $(HANDOFF_SELFTEST)/functional_views/view_shift_slow.tsv
	$(call handoff_expect_failure,$(call handoff_compare_shift,$(HANDOFF_SELFTEST)/functional_views/view_shift_slow.tsv,$(HANDOFF_CHECK)/view_shift_fast.tsv,\
		$(HANDOFF_SELFTEST)/functional_views/tcs_top_shift_slow.lib,$(HANDOFF)/tcs_top_shift_fast.lib,$(HANDOFF_SELFTEST)/functional_views/report_shift.txt),\
		$(HANDOFF_SELFTEST)/functional_views/report_shift.txt,"setup slow: core_rst_n differs by",$(HANDOFF_SHIFT_CASE))
	@echo "$@: PASS, the check failed on $(HANDOFF_PORT_CASE) in both modes and on $(HANDOFF_SHIFT_CASE)"

# The abstract check must fail on a moved pin and a lost strap pin, the GDS
# check on an empty SRAM.
HANDOFF_LEF_CASE := tests/cases/handoff_lef_broken.py
HANDOFF_GDS_CASE := tests/cases/handoff_gds_sram_empty.py
handoff-views-selftest: $(HANDOFF)/tcs_top.lef $(HANDOFF)/tcs_top.gds
	rm -rf $(HANDOFF_CHECK)/views_selftest
	mkdir -p $(HANDOFF_CHECK)/views_selftest
	python3 $(HANDOFF_LEF_CASE) $(HANDOFF)/tcs_top.lef $(HANDOFF_CHECK)/views_selftest/broken.lef
	@if python3 scripts/handoff_lef.py --lef $(HANDOFF_CHECK)/views_selftest/broken.lef --def $(handoff_top)/final.def \
	    > $(HANDOFF_CHECK)/views_selftest/lef.log 2>&1; then \
	  echo "$@: FAIL, the abstract check passed $(HANDOFF_LEF_CASE)"; exit 1; \
	fi
	@cat $(HANDOFF_CHECK)/views_selftest/lef.log
	@for item in "pin core_clk lacks 1 shapes" "no GROUND pin VSS with shapes on TopMetal2"; do \
	  grep -q "^handoff-lef: FAIL, $$item" $(HANDOFF_CHECK)/views_selftest/lef.log || { echo "$@: FAIL, the abstract check missed: $$item"; exit 1; }; \
	done
	$(PYTHON_EXE) $(HANDOFF_GDS_CASE) $(HANDOFF)/tcs_top.gds $(HANDOFF_CHECK)/views_selftest/sram_empty.gds $(HANDOFF_SRAM_MASTER)
	@if $(PYTHON_EXE) scripts/handoff_gds.py --gds $(HANDOFF_CHECK)/views_selftest/sram_empty.gds --top-def $(handoff_top)/final.def \
	    --partition-def $(handoff_partition)/final.def --sram $(HANDOFF_SRAM_MASTER) > $(HANDOFF_CHECK)/views_selftest/gds.log 2>&1; then \
	  echo "$@: FAIL, the GDS check passed $(HANDOFF_GDS_CASE)"; exit 1; \
	fi
	@cat $(HANDOFF_CHECK)/views_selftest/gds.log
	rm $(HANDOFF_CHECK)/views_selftest/sram_empty.gds
	@grep -q "^handoff-gds: FAIL, cells without layout in tcs_partition: $(HANDOFF_SRAM_MASTER)" $(HANDOFF_CHECK)/views_selftest/gds.log \
	  || { echo "$@: FAIL, the GDS check missed the empty SRAM"; exit 1; }
	@echo "$@: PASS, the abstract and GDS checks failed on $(HANDOFF_LEF_CASE) and $(HANDOFF_GDS_CASE)"
