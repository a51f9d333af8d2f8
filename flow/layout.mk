# Layout stages of both levels, each with its checkpoint under build/LEVEL/

LEVEL ?= tcs_partition
LAYOUT_THREADS ?= 8
LAYOUT_BUILD ?= build
LAYOUT_CONSTRAINTS ?= constraints
LAYOUT_SDC_SUFFIX ?= .sdc
LAYOUT_SHIFT_SDC_SUFFIX ?= .shift.sdc
LAYOUT_SRAM ?= $(if $(wildcard build/sram/lef),build/sram,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram)
LAYOUT_VIEWS = $(LAYOUT_BUILD)/tcs_partition/views

layout_scripts = flow/common.tcl flow/settings/%.tcl
layout_sdc = $(LAYOUT_CONSTRAINTS)/%$(LAYOUT_SDC_SUFFIX)
layout_shift_sdc = $(LAYOUT_CONSTRAINTS)/%$(LAYOUT_SHIFT_SDC_SUFFIX)

# The router is called through $(PNR) and the picture tool through
# $(OPENROAD), both from the tools' make include.
define layout_run
@test -n "$(PNR)" || { echo "PNR is not set"; exit 1; }
@mkdir -p $(@D)
LEVEL=$* LAYOUT_DIR=$(LAYOUT_BUILD)/$* SRAM_DIR=$(LAYOUT_SRAM) \
	NETLIST=$(LAYOUT_BUILD)/$*/synth/synth.v SDC=$(LAYOUT_CONSTRAINTS)/$*$(LAYOUT_SDC_SUFFIX) \
	SHIFT_SDC=$(LAYOUT_CONSTRAINTS)/$*$(LAYOUT_SHIFT_SDC_SUFFIX) PARTITION_VIEWS=$(LAYOUT_VIEWS) \
	$(PNR) -no_init -threads $(LAYOUT_THREADS) -exit -log $(basename $@).log $(1)
endef

$(LAYOUT_BUILD)/%/floorplan/floorplan.odb: $(LAYOUT_BUILD)/%/synth/synth.v $(layout_sdc) flow/floorplan.tcl $(layout_scripts)
	$(call layout_run,flow/floorplan.tcl)

$(LAYOUT_BUILD)/%/scan/scan.odb: $(LAYOUT_BUILD)/%/floorplan/floorplan.odb flow/scan_swap.tcl $(layout_scripts)
	$(call layout_run,flow/scan_swap.tcl)

$(LAYOUT_BUILD)/%/pdn/pdn.odb: $(LAYOUT_BUILD)/%/scan/scan.odb flow/pdn.tcl $(layout_scripts)
	$(call layout_run,flow/pdn.tcl)

$(LAYOUT_BUILD)/%/place/global.odb: $(LAYOUT_BUILD)/%/pdn/pdn.odb flow/global_place.tcl $(layout_scripts)
	$(call layout_run,flow/global_place.tcl)

$(LAYOUT_BUILD)/%/place/stitch.odb: $(LAYOUT_BUILD)/%/place/global.odb flow/scan_stitch.tcl $(layout_scripts)
	$(call layout_run,flow/scan_stitch.tcl)

# Spare cells after the chains, legalized with the rest by detailed placement
$(LAYOUT_BUILD)/%/place/spares.odb: $(LAYOUT_BUILD)/%/place/stitch.odb flow/spares.tcl flow/settings/spares.tcl $(layout_scripts)
	$(call layout_run,flow/spares.tcl)

$(LAYOUT_BUILD)/%/place/place.odb: $(LAYOUT_BUILD)/%/place/spares.odb flow/detail_place.tcl $(layout_scripts)
	$(call layout_run,flow/detail_place.tcl)

$(LAYOUT_BUILD)/%/cts/cts.odb: $(LAYOUT_BUILD)/%/place/place.odb flow/cts.tcl $(layout_scripts) $(layout_shift_sdc)
	$(call layout_run,flow/cts.tcl)

# The route stage stops after its global route, with that checkpoint, when
# the route overflows or timing is far from met.
$(LAYOUT_BUILD)/%/route/route.odb: $(LAYOUT_BUILD)/%/cts/cts.odb flow/route.tcl $(layout_scripts) $(layout_shift_sdc)
	$(call layout_run,flow/route.tcl)

# Hold and setup repair on the extracted route, routed again where it changed
$(LAYOUT_BUILD)/%/eco/eco.odb: $(LAYOUT_BUILD)/%/route/route.odb flow/eco.tcl $(layout_scripts) $(layout_shift_sdc)
	$(call layout_run,flow/eco.tcl)

$(LAYOUT_BUILD)/%/final/final.odb: $(LAYOUT_BUILD)/%/eco/eco.odb flow/finish.tcl $(layout_scripts)
	$(call layout_run,flow/finish.tcl)

# The top reads the placed partition through its abstract and timing view.
$(LAYOUT_BUILD)/tcs_top/floorplan/floorplan.odb: $(LAYOUT_VIEWS)/tcs_partition.lef $(LAYOUT_VIEWS)/tcs_partition_slow.lib

# Views of the partition, one mode and corner a session
$(LAYOUT_VIEWS)/views.sdc: $(LAYOUT_CONSTRAINTS)/tcs_partition$(LAYOUT_SDC_SUFFIX)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# With scan_mode high both resets reach every register of the partition, so
# only the shift-mode views hold their recovery and removal arcs. The top's
# shift-mode views are built on these, at slow and fast.
$(LAYOUT_VIEWS)/views_shift.sdc: $(LAYOUT_CONSTRAINTS)/tcs_partition$(LAYOUT_SHIFT_SDC_SUFFIX)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# The views are written from the final partition by the finishing script:
# $(1) view, $(2) constraints
define views_run
LEVEL=tcs_partition LAYOUT_DIR=$(LAYOUT_BUILD)/tcs_partition SRAM_DIR=$(LAYOUT_SRAM) VIEW=$(1) \
	SDC=$(2) \
	$(PNR) -no_init -threads $(LAYOUT_THREADS) -exit -log $(LAYOUT_VIEWS)/$(1).log flow/finish.tcl
endef

$(LAYOUT_VIEWS)/tcs_partition.lef: $(LAYOUT_BUILD)/tcs_partition/final/final.odb flow/finish.tcl $(LAYOUT_VIEWS)/views.sdc
	$(call views_run,lef,$(LAYOUT_VIEWS)/views.sdc)

$(LAYOUT_VIEWS)/tcs_partition_%.lib: $(LAYOUT_BUILD)/tcs_partition/final/final.odb flow/finish.tcl $(LAYOUT_VIEWS)/views.sdc
	$(call views_run,$*,$(LAYOUT_VIEWS)/views.sdc)

$(LAYOUT_VIEWS)/tcs_partition_shift_%.lib: $(LAYOUT_BUILD)/tcs_partition/final/final.odb flow/finish.tcl $(LAYOUT_VIEWS)/views_shift.sdc
	$(call views_run,shift_$*,$(LAYOUT_VIEWS)/views_shift.sdc)

$(LAYOUT_VIEWS)/tcs_partition.gds: $(LAYOUT_BUILD)/tcs_partition/final/final.odb
	cp $(LAYOUT_BUILD)/tcs_partition/final/final.gds $@

# The top merges the partition's layout into its own GDS.
$(LAYOUT_BUILD)/tcs_top/final/final.odb: $(LAYOUT_VIEWS)/tcs_partition.gds

# Picture
$(LAYOUT_BUILD)/%/picture/layout.png: $(LAYOUT_BUILD)/%/place/place.odb flow/picture.tcl
	@mkdir -p $(@D)
	LEVEL=$* LAYOUT_DIR=$(LAYOUT_BUILD)/$* SRAM_DIR=$(LAYOUT_SRAM) PARTITION_VIEWS=$(LAYOUT_VIEWS) \
	PICTURE=$@ PICTURE_DEF=$(LAYOUT_BUILD)/$*/place/place.def QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -threads $(LAYOUT_THREADS) -exit -log $(@D)/picture.log flow/picture.tcl

# Congestion map of the last global route
.PHONY: congestion_map
congestion_map:
	LEVEL=$(LEVEL) LAYOUT_DIR=$(LAYOUT_BUILD)/$(LEVEL) SRAM_DIR=$(LAYOUT_SRAM) PARTITION_VIEWS=$(LAYOUT_VIEWS) \
	ROUTE_DB=$(LAYOUT_BUILD)/$(LEVEL)/route/global.odb REPORT=$(LAYOUT_BUILD)/$(LEVEL)/route/congestion_map.txt \
	$(PNR) -no_init -threads 1 -exit -log $(LAYOUT_BUILD)/$(LEVEL)/route/congestion_map.log scripts/congestion_map.tcl

# Floorplan and scan targets
$(LAYOUT_BUILD)/%/check/floorplan.rpt: $(LAYOUT_BUILD)/%/floorplan/floorplan.odb $(LAYOUT_BUILD)/%/place/place.odb scripts/check_floorplan.tcl flow/settings/%.tcl
	@mkdir -p $(@D)
	LEVEL=$* LAYOUT_DIR=$(LAYOUT_BUILD)/$* SRAM_DIR=$(LAYOUT_SRAM) PARTITION_VIEWS=$(LAYOUT_VIEWS) \
	DEF=$(LAYOUT_BUILD)/$*/place/place.def FLOORPLAN_DEF=$(LAYOUT_BUILD)/$*/floorplan/floorplan.def \
	SETTINGS=flow/settings/$*.tcl REPORT=$@ \
	$(OPENROAD) -no_init -threads $(LAYOUT_THREADS) -exit -log $(@D)/floorplan.log scripts/check_floorplan.tcl

# Check of one spoiled input: $(1) level, $(2) case, $(3) line it must fail
# with. The case script spoils a copy of the placed layout, unless the case
# is a settings file ($(4)) or a floorplan DEF ($(5)) that stands in for the
# level's own. The top's cases read the partition's abstract.
define floorplan_case
$(if $(4)$(5),,SRAM_DIR=$(LAYOUT_SRAM) GOOD_DEF=$(LAYOUT_BUILD)/$(1)/place/place.def BAD_DEF=$(@D)/$(2).def \
	$(if $(filter tcs_top,$(1)),PARTITION_LEF=$(LAYOUT_VIEWS)/tcs_partition.lef) $(OPENROAD) -no_init -threads 1 -exit -log $(@D)/$(2).log tests/cases/$(2).tcl)
if LEVEL=$(1) SRAM_DIR=$(LAYOUT_SRAM) PARTITION_VIEWS=$(LAYOUT_VIEWS) \
   DEF=$(if $(4)$(5),$(LAYOUT_BUILD)/$(1)/place/place.def,$(@D)/$(2).def) \
   FLOORPLAN_DEF=$(or $(5),$(LAYOUT_BUILD)/$(1)/floorplan/floorplan.def) SETTINGS=$(or $(4),flow/settings/$(1).tcl) REPORT=$(@D)/$(2).rpt \
   $(OPENROAD) -no_init -threads 1 -exit -log $(@D)/$(2)_check.log scripts/check_floorplan.tcl; then \
  echo "the floorplan check passed $(2)"; exit 1; \
fi
grep "^FAIL $(3)" $(@D)/$(2).rpt || { echo "the floorplan check missed: $(3) on $(2)"; exit 1; }
endef
floorplan_chain_cases := tests/cases/floorplan_spare_in_chain.tcl tests/cases/floorplan_flop_out_of_chain.tcl

# The check must fail on a spoiled partition, the floorplan of a grown
# netlist, off-target settings, a spare flop stitched into a chain, a real
# flop left out of every chain, a data pin west of the middle, a control pin
# over column C's halo, and the compact floorplan against release 1.4's band.
floorplan_partition_cases := tests/cases/floorplan_bad.tcl tests/cases/floorplan_grown.tcl tests/cases/floorplan_bad_settings.tcl \
	tests/cases/floorplan_data_pin_west.tcl tests/cases/floorplan_pin_over_halo.tcl tests/cases/floorplan_release_1_4_band.tcl
$(LAYOUT_BUILD)/tcs_partition/check/selftest.rpt: $(LAYOUT_BUILD)/tcs_partition/place/place.odb scripts/check_floorplan.tcl flow/settings/tcs_partition.tcl $(floorplan_partition_cases) $(floorplan_chain_cases)
	@mkdir -p $(@D)
	SRAM_DIR=$(LAYOUT_SRAM) GOOD_DEF=$(LAYOUT_BUILD)/tcs_partition/place/place.def BAD_DEF=$(@D)/bad.def \
	$(OPENROAD) -no_init -exit -log $(@D)/bad.log tests/cases/floorplan_bad.tcl
	SRAM_DIR=$(LAYOUT_SRAM) GOOD_DEF=$(LAYOUT_BUILD)/tcs_partition/floorplan/floorplan.def BAD_DEF=$(@D)/grown.def \
	$(OPENROAD) -no_init -exit -log $(@D)/grown.log tests/cases/floorplan_grown.tcl
	if LEVEL=tcs_partition SRAM_DIR=$(LAYOUT_SRAM) DEF=$(@D)/bad.def FLOORPLAN_DEF=$(@D)/grown.def \
	   SETTINGS=tests/cases/floorplan_bad_settings.tcl REPORT=$@.new \
	   $(OPENROAD) -no_init -exit -log $(@D)/selftest.log scripts/check_floorplan.tcl; then \
	  echo "the floorplan check passed a spoiled partition"; exit 1; \
	fi
	for item in "die as in the settings" "core as in the settings" "keep-out" "top signal layer" \
	            "utilization setting" "floorplan utilization" "pins of A, B, C" "pin sides" "chain 1 on"; do \
	  grep -q "^FAIL $$item" $@.new || { echo "the floorplan check missed: $$item"; exit 1; }; \
	done
	$(call floorplan_case,tcs_partition,floorplan_spare_in_chain,spare in chain)
	$(call floorplan_case,tcs_partition,floorplan_flop_out_of_chain,chains hold every scan flop)
	$(call floorplan_case,tcs_partition,floorplan_data_pin_west,pin sides)
	$(call floorplan_case,tcs_partition,floorplan_pin_over_halo,pins clear of macros and halos)
	$(call floorplan_case,tcs_partition,floorplan_release_1_4_band,floorplan utilization 50 to 54%,tests/cases/floorplan_release_1_4_band.tcl)
	$(call floorplan_case,tcs_partition,floorplan_grown,floorplan utilization 58 to 64%,,$(@D)/grown.def)
	mv $@.new $@

# At the top it must fail on an outline that differs from the settings and
# on the two chain cases.
$(LAYOUT_BUILD)/tcs_top/check/selftest.rpt: $(LAYOUT_BUILD)/tcs_top/place/place.odb scripts/check_floorplan.tcl tests/cases/floorplan_bad_top_settings.tcl $(floorplan_chain_cases)
	@mkdir -p $(@D)
	if LEVEL=tcs_top SRAM_DIR=$(LAYOUT_SRAM) PARTITION_VIEWS=$(LAYOUT_VIEWS) DEF=$(LAYOUT_BUILD)/tcs_top/place/place.def \
	   SETTINGS=tests/cases/floorplan_bad_top_settings.tcl REPORT=$@.new \
	   $(OPENROAD) -no_init -exit -log $(@D)/selftest.log scripts/check_floorplan.tcl; then \
	  echo "the floorplan check passed a top off its settings"; exit 1; \
	fi
	for item in "die as in the settings" "core as in the settings"; do \
	  grep -q "^FAIL $$item" $@.new || { echo "the floorplan check missed: $$item"; exit 1; }; \
	done
	$(call floorplan_case,tcs_top,floorplan_spare_in_chain,spare in chain)
	$(call floorplan_case,tcs_top,floorplan_flop_out_of_chain,chains hold every scan flop)
	mv $@.new $@

layout_stage = $(LAYOUT_BUILD)/$(LEVEL)/$(1)/$(2).odb

.PHONY: floorplan scan pdn global_place spares place cts route eco final layout_picture partition_views check_floorplan check_floorplan_selftest
floorplan: $(call layout_stage,floorplan,floorplan)
scan: $(call layout_stage,scan,scan)
pdn: $(call layout_stage,pdn,pdn)
global_place: $(call layout_stage,place,stitch)
spares: $(call layout_stage,place,spares)
place: $(call layout_stage,place,place)
cts: $(call layout_stage,cts,cts)
route: $(call layout_stage,route,route)
eco: $(call layout_stage,eco,eco)
final: $(call layout_stage,final,final)
layout_picture: $(LAYOUT_BUILD)/$(LEVEL)/picture/layout.png
partition_views: $(LAYOUT_VIEWS)/tcs_partition.lef $(LAYOUT_VIEWS)/tcs_partition.gds $(foreach corner,slow typ fast,$(LAYOUT_VIEWS)/tcs_partition_$(corner).lib) \
	$(foreach corner,slow fast,$(LAYOUT_VIEWS)/tcs_partition_shift_$(corner).lib)
check_floorplan: $(LAYOUT_BUILD)/$(LEVEL)/check/floorplan.rpt
check_floorplan_selftest: $(LAYOUT_BUILD)/$(LEVEL)/check/selftest.rpt

# Every checkpoint is kept, also those that only lead to the next stage.
layout_checkpoints = $(foreach level,tcs_partition tcs_top,$(foreach stage,floorplan/floorplan scan/scan pdn/pdn place/global place/stitch place/spares place/place cts/cts route/route eco/eco final/final,$(LAYOUT_BUILD)/$(level)/$(stage).odb))
.SECONDARY: $(layout_checkpoints) $(LAYOUT_VIEWS)/views.sdc $(LAYOUT_VIEWS)/views_shift.sdc
