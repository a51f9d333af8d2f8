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
		$(foreach corner,slow typ fast,--source "tcs_top_$(corner).lib=$(call handoff_top_spef,$(corner)) and $(LAYOUT_VIEWS)/tcs_partition_$(corner).lib")

# Integration check
# The views are loaded as chip integration loads them: the abstract and one
# corner's timing view under a wrapper netlist, with the hand-off SDC. Their
# port slacks are compared with those of the routed top under its own SDC
# and parasitics, setup at the slow corner and hold at the fast one.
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

# Slack session: $(1) table, $(2) side, $(3) corner, $(4) timing view
handoff_slacks = $(call handoff_layout,$(basename $(1)).log,SIDE=$(2) CORNER=$(3) SLACK_FILE=$(1).new \
	$(if $(filter view,$(2)),BLOCK_LEF=$(HANDOFF)/tcs_top.lef BLOCK_LIB=$(4) WRAPPER=$(HANDOFF_CHECK)/wrapper.v SDC=$(HANDOFF)/tcs_top.func.sdc,\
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

handoff-check: $(HANDOFF_CHECK)/view_slow.tsv $(handoff_check_inputs)
	$(call handoff_compare,$(HANDOFF_CHECK)/view_slow.tsv,$(HANDOFF)/tcs_top_slow.lib,$(HANDOFF_CHECK)/report.txt)

# The check must fail on a slow view that has lost the crossing_strobe pin.
HANDOFF_PORT_CASE := tests/cases/handoff_port_removed.py
handoff-check-selftest: $(HANDOFF)/tcs_top_slow.lib $(HANDOFF)/tcs_top.lef $(HANDOFF)/tcs_top.func.sdc $(HANDOFF_CHECK)/wrapper.v $(handoff_check_inputs)
	rm -rf $(HANDOFF_CHECK)/selftest
	mkdir -p $(HANDOFF_CHECK)/selftest
	python3 $(HANDOFF_PORT_CASE) $(HANDOFF)/tcs_top_slow.lib $(HANDOFF_CHECK)/selftest/tcs_top_slow.lib
	$(call handoff_slacks,$(HANDOFF_CHECK)/selftest/view_slow.tsv,view,slow,$(HANDOFF_CHECK)/selftest/tcs_top_slow.lib)
	mv $(HANDOFF_CHECK)/selftest/view_slow.tsv.new $(HANDOFF_CHECK)/selftest/view_slow.tsv
	@if $(call handoff_compare,$(HANDOFF_CHECK)/selftest/view_slow.tsv,$(HANDOFF_CHECK)/selftest/tcs_top_slow.lib,$(HANDOFF_CHECK)/selftest/report.txt) > /dev/null \
	    || ! grep -q "^FAIL setup slow: crossing_strobe is missing from the views" $(HANDOFF_CHECK)/selftest/report.txt; then \
	  tail -3 $(HANDOFF_CHECK)/selftest/report.txt; echo "$@: FAIL, the check did not fail on $(HANDOFF_PORT_CASE)"; exit 1; \
	fi
	@grep "^FAIL\|^handoff-check" $(HANDOFF_CHECK)/selftest/report.txt
	@echo "$@: PASS, the check failed on $(HANDOFF_PORT_CASE)"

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
