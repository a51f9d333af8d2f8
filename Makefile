# rize-tcs build: SRAM release, synthesis, layout, equivalence, sign-off and CI

SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := synth

LEVELS := tcs_partition tcs_top
SRAM := build/sram
PARTITION_VIEW_LIB := build/tcs_partition/views/tcs_partition_slow.lib

json_files = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(1))
rtl_tcs_top := $(call json_files,design.json)
rtl_tcs_partition := $(call json_files,designs/tcs_partition.json)

# The layout reads the functional constraints of each level.
LAYOUT_SDC_SUFFIX := .func.sdc

include tools/tools.mk
include flow/layout.mk
include flow/handoff.mk
include flow/metal_eco.mk
-include scripts/checks.mk
-include scripts/scan.mk
-include scripts/power.mk
-include scripts/power_rate.mk
-include scripts/layout_checks.mk
-include scripts/spares.mk
-include scripts/feed_points.mk
-include scripts/register_groups.mk
-include scripts/gates.mk
-include scripts/transitions.mk
-include scripts/masks.mk
-include scripts/pins.mk
-include scripts/timing_groups.mk
-include scripts/survivors.mk

# Content stamps
# A stage depends on a stamp file that holds the checksums of its inputs. The
# stamp is remade on every call but rewritten only when a checksum changes, so
# a stage is redone when an input's content changes and not for its date.
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# SRAM release
.PHONY: sram check-release check-release-selftest
sram: $(SRAM)/MANIFEST

$(SRAM)/MANIFEST: $(SRAM)/inputs.sum
	scripts/sram_release.sh $(SRAM)

$(eval $(call content_stamp,$(SRAM)/inputs.sum,scripts/sram_release.sh $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/*/*)))

check-release: $(SRAM)/MANIFEST
	scripts/check_release.sh $(SRAM)

# The check must fail on a release that still holds the withdrawn macro.
WITHDRAWN := RM_IHPSG13_2P_256x32_c2_bm_bist
SELFTEST := $(SRAM)/selftest
check-release-selftest: $(SRAM)/MANIFEST
	rm -rf $(SELFTEST)
	for view in lef lib gds verilog cdl; do \
	  mkdir -p $(SELFTEST)/$$view; \
	  cp $(SRAM)/$$view/* $(SELFTEST)/$$view/; \
	  cp $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/$$view/$(WITHDRAWN)* $(SELFTEST)/$$view/; \
	done
	cp $(SRAM)/MANIFEST $(SELFTEST)/MANIFEST
	if scripts/check_release.sh $(SELFTEST) > $(SELFTEST)/check.log 2>&1; then \
	  cat $(SELFTEST)/check.log; echo "check-release-selftest: FAIL, the check passed a bad release"; exit 1; \
	fi
	cat $(SELFTEST)/check.log
	grep -q "withdrawn_macro links against" $(SELFTEST)/check.log
	@echo "check-release-selftest: PASS, the check failed on a release that holds $(WITHDRAWN)"

# Synthesis
.PHONY: synth
synth: $(foreach level,$(LEVELS),build/$(level)/synth/synth.v)

synth_inputs = $(rtl_$(1)) constraints/$(1).func.sdc tools/synth.tcl $(SRAM)/MANIFEST
$(eval $(call content_stamp,build/tcs_partition/synth/inputs.sum,$(call synth_inputs,tcs_partition)))
$(eval $(call content_stamp,build/tcs_top/synth/inputs.sum,$(call synth_inputs,tcs_top) $(wildcard $(PARTITION_VIEW_LIB))))

# Equivalence
# The last netlist of the CI flow is the partition's after detailed placement,
# with its scan chains stitched and its repair buffers in.
.PHONY: equivalence
EQUIV_NETLIST_tcs_partition := build/tcs_partition/place/place.v
equivalence: build/equivalence/tcs_partition/result.txt

$(eval $(call content_stamp,build/equivalence/tcs_partition/inputs.sum,$(EQUIV_NETLIST_tcs_partition) $(rtl_tcs_partition) tools/equiv.sh $(SRAM)/MANIFEST))
$(EQUIV_NETLIST_tcs_partition): build/tcs_partition/place/place.odb

# Reference of the function
# Releases 1.4 and 1.5 keep release 1.3's function, which is release 1.2's
# RTL with 1.3's wrap patch. Main adds one change to it, the lane load through
# the held enable, which is the RTL diff of 246f769. The reference is built
# from those commits, must equal rtl/ file for file, and the partition's final
# netlist is proven against it. The top's netlist is proven against rtl/ by
# the sign-off command.
REFERENCE_RTL := 58083d3
REFERENCE_PATCH := d0a922c:eco/crossing_wrap.patch
REFERENCE_CHANGE := 246f769
REFERENCE := build/reference
REFERENCE_CANDIDATE ?= rtl
.PHONY: check-reference check-reference-selftest
check-reference: build/tcs_partition/final/final.v
	rm -rf $(REFERENCE)
	mkdir -p $(REFERENCE)/tree
	git archive $(REFERENCE_RTL) rtl | tar -x -C $(REFERENCE)/tree
	git show $(REFERENCE_PATCH) | patch --no-backup-if-mismatch -p1 -d $(REFERENCE)/tree
	git diff $(REFERENCE_CHANGE)~1 $(REFERENCE_CHANGE) -- rtl | patch --no-backup-if-mismatch -p1 -d $(REFERENCE)/tree
	diff -r $(REFERENCE)/tree/rtl $(REFERENCE_CANDIDATE) || { echo "check-reference: FAIL, $(REFERENCE_CANDIDATE) differs from the reference"; exit 1; }
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh tcs_partition build/tcs_partition/final/final.v $(REFERENCE)/equivalence $(TOOL_THREADS) \
	  $(addprefix $(REFERENCE)/tree/,$(rtl_tcs_partition))
	@echo "check-reference: PASS, rtl/ equals $(REFERENCE_RTL)'s RTL with $(REFERENCE_PATCH) and $(REFERENCE_CHANGE)'s RTL change, and the partition's final netlist is equal to it"

# The comparison must fail on a copy of rtl/ with one case applied.
REFERENCE_CASE := tests/cases/lane_strobe_no_reset.patch
check-reference-selftest: build/tcs_partition/final/final.v
	rm -rf build/reference_selftest
	mkdir -p build/reference_selftest
	cp -r rtl build/reference_selftest/
	patch --no-backup-if-mismatch -p1 -d build/reference_selftest < $(REFERENCE_CASE)
	if $(MAKE) --no-print-directory check-reference REFERENCE=build/reference_selftest/reference \
	    REFERENCE_CANDIDATE=build/reference_selftest/rtl > build/reference_selftest/check.log 2>&1; then \
	  echo "$@: FAIL, the check passed $(REFERENCE_CASE)"; exit 1; \
	fi
	grep "^check-reference: FAIL, build/reference_selftest/rtl differs" build/reference_selftest/check.log
	@echo "$@: PASS, the check failed on rtl/ with $(REFERENCE_CASE)"

# Sign-off
# The whole run rebuilds every level to GDS first. The top's feed points, the
# outlines and pins against the pin plan, and the floorplan and scan targets
# are checked at both levels. The partition is signed off before the top,
# because the top's DRC and LVS take the partition as a black box only once a
# run has passed them on the same GDS. The own checks that need no sign-off
# report run beside the top's sign-off. A failure of one step does not stop
# the others, so one run lists every open item.
.PHONY: signoff signoff-early signoff-1.3
SIGNOFF_THREADS ?= 8
SIGNOFF_TOP_THREADS ?= 8
SIGNOFF_OPTIONS ?=
SIGNOFF_PARTITION := signoff/tcs_partition_compact.toml
SIGNOFF_TOP := signoff/tcs_top_compact.toml
signoff: synth
	$(MAKE) final LEVEL=tcs_partition
	$(MAKE) partition_views
	$(MAKE) final LEVEL=tcs_top
	status=0; \
	$(MAKE) -k check-feed-points check-feed-points-selftest || status=1; \
	$(MAKE) -k check-pins check-pins-selftest || status=1; \
	$(MAKE) -k check_floorplan check_floorplan_selftest LEVEL=tcs_partition || status=1; \
	$(MAKE) -k check_floorplan check_floorplan_selftest LEVEL=tcs_top || status=1; \
	signoff run $(SIGNOFF_PARTITION) -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	signoff run $(SIGNOFF_TOP) -j $(SIGNOFF_TOP_THREADS) $(SIGNOFF_OPTIONS) > build/signoff_top.log 2>&1 & top=$$!; \
	$(MAKE) check-reference check-reference-selftest || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) check-scan check-scan-selftest SCAN_STAGE=final || status=1; \
	$(MAKE) check-idle-power check-idle-power-selftest POWER_STAGE=final || status=1; \
	$(MAKE) layout-checks || status=1; \
	$(MAKE) timing-groups || status=1; \
	$(MAKE) check-spares check-spares-selftest spare-list || status=1; \
	wait $$top || status=1; \
	cat build/signoff_top.log; \
	$(MAKE) check-transitions check-transitions-selftest || status=1; \
	$(MAKE) handoff handoff-check handoff-check-selftest handoff-views-selftest || status=1; \
	exit $$status

# Release bars: the sign-off command's release run of both configurations,
# each into a folder of its own, on the layouts and sign-off runs that make
# signoff left. Both run even when the first fails.
.PHONY: signoff-release
SIGNOFF_RELEASE := build/signoff/release
signoff-release:
	status=0; \
	signoff run $(SIGNOFF_PARTITION) --release --out $(SIGNOFF_RELEASE)_partition_compact -j $(SIGNOFF_THREADS) > build/signoff_release_partition.log 2>&1 & partition=$$!; \
	signoff run $(SIGNOFF_TOP) --release --out $(SIGNOFF_RELEASE)_top_compact -j $(SIGNOFF_TOP_THREADS) > build/signoff_release_top.log 2>&1 & top=$$!; \
	wait $$partition || status=1; wait $$top || status=1; \
	tail -n 1 build/signoff_release_partition.log build/signoff_release_top.log; \
	exit $$status

# Earlier releases are built only from their own commits, each in a worktree
# under build/ where no lock is visible. The commit's own make signoff runs
# there with the options given. Release 1.3 is the 137 MHz grade and release
# 1.4 the 160 MHz grade in the 1.2 outline. 1.4's own signoff-release target
# has the fault that e6e1cf5 fixed, so only its make signoff is run.
.PHONY: signoff-1.3 signoff-1.4
define earlier_release
signoff-$(1):
	rm -rf build/release-$(1)
	git worktree prune
	git worktree add --detach build/release-$(1) $(2)
	test "$$$$(git -C build/release-$(1) rev-parse --short=7 HEAD)" = $(2)
	$$(MAKE) -C build/release-$(1) signoff SIGNOFF_OPTIONS="$$(SIGNOFF_OPTIONS)"
endef
$(eval $(call earlier_release,1.3,d0a922c))
$(eval $(call earlier_release,1.4,3b83845))

EARLY_tcs_partition := build/tcs_partition/place/place.def
EARLY_tcs_top := build/tcs_top/synth/synth.v
signoff-early: $(EARLY_tcs_partition) $(EARLY_tcs_top)
	signoff run $(SIGNOFF_PARTITION) --early $(EARLY_tcs_partition) --out build/signoff/ci_early_partition -j $(TOOL_THREADS)
	signoff run $(SIGNOFF_TOP) --early $(EARLY_tcs_top) --out build/signoff/ci_early_top -j $(TOOL_THREADS)

$(EARLY_tcs_partition): build/tcs_partition/place/place.odb

# CI
# The function checks of both levels run side by side, since the mutants
# take most of CI's time.
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_THREADS ?= 6
CI_STEPS := tools-present sram check-release check-release-selftest function layout-partition equivalence signoff-early floorplan-check floorplan-check-selftest scan-shift own-checks

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	  echo "=== $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The function checks read the SRAM model from the release.
ci-function: sram
	signoff run $(SIGNOFF_PARTITION) --only $(CI_CHECKS) --out build/signoff/ci_partition -j $(CI_THREADS) > build/signoff_ci_partition.log 2>&1 & partition=$$!; \
	signoff run $(SIGNOFF_TOP) --only $(CI_CHECKS) --out build/signoff/ci_top -j $(CI_THREADS) > build/signoff_ci_top.log 2>&1 & top=$$!; \
	status=0; wait $$partition || status=1; wait $$top || status=1; \
	cat build/signoff_ci_partition.log build/signoff_ci_top.log; \
	exit $$status
ci-tools-present: tools-present
ci-sram: sram
ci-check-release: check-release
ci-check-release-selftest: check-release-selftest
ci-layout-partition:
	$(MAKE) place LEVEL=tcs_partition
ci-equivalence: equivalence
ci-signoff-early: signoff-early
ci-floorplan-check:
	$(MAKE) check_floorplan LEVEL=tcs_partition
ci-floorplan-check-selftest:
	$(MAKE) check_floorplan_selftest LEVEL=tcs_partition
ci-own-checks: own-checks
ci-scan-shift:
	$(MAKE) check-scan-partition check-scan-selftest-partition

# Clean
.PHONY: clean
clean:
	rm -rf build/sram build/tcs_partition build/tcs_top build/equivalence build/signoff build/checks

# Pictures for the documents, from the placed layouts (needs ImageMagick)
.PHONY: doc-pictures
doc-pictures: build/tcs_top/picture/layout.png build/tcs_partition/picture/layout.png
	convert build/tcs_top/picture/layout.png -resize 700x -colors 64 doc/layout.png
	convert build/tcs_partition/picture/layout.png -resize 400x -colors 64 doc/partition.png
