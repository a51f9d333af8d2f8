# Rebuilt base against release 1.2's layouts, and the masks of a metal-only change

.PHONY: base-digests check-base check-base-selftest check-masks check-masks-selftest
BASE_DIGESTS := runs/release-1.2.digests
BASE_COMMIT := 58083d3
BASE_LAYOUTS ?= $(LAYOUT_BUILD)
BASE_CHECKS := build/checks/base
base_levels = tcs_partition=$(1)/tcs_partition/final tcs_top=$(1)/tcs_top/final

# Digests of the release layouts. Run once on a clean build of BASE_COMMIT,
# named by RELEASE_BUILD, and commit the file.
base-digests:
	@test -n "$(RELEASE_BUILD)" || { echo "base-digests: RELEASE_BUILD must name the build folder of $(BASE_COMMIT)"; exit 1; }
	$(PYTHON_EXE) scripts/layout_digest.py --commit $(BASE_COMMIT) --out $(BASE_DIGESTS) $(call base_levels,$(RELEASE_BUILD))
	@cat $(BASE_DIGESTS)

# The GDS carries write dates and the DEF header may carry the writer's
# version, so the DEF is compared without its header and the GDS by cell,
# layer and shape.
check-base:
	$(PYTHON_EXE) scripts/layout_digest.py --check $(BASE_DIGESTS) $(call base_levels,$(BASE_LAYOUTS))

# Failing cases
# The reference is the partition's own layout, so that only the case's
# change can fail the check. A GDS written back unchanged must pass.
BASE_CASE := tests/cases/base_layout_changed.py
BASE_SELFTEST := $(BASE_CHECKS)/selftest
BASE_CASES := rewritten gds_shape_moved def_component_moved gds_truncated def_missing
base_case_rewritten := PASS
base_case_gds_shape_moved := FAIL tcs_partition GDS differs
base_case_def_component_moved := FAIL tcs_partition DEF differs
base_case_gds_truncated := FAIL tcs_partition GDS, .* cannot be read
base_case_def_missing := FAIL tcs_partition DEF, .* is missing

check-base-selftest:
	rm -rf $(BASE_SELFTEST)
	@mkdir -p $(BASE_SELFTEST)
	$(PYTHON_EXE) scripts/layout_digest.py tcs_partition=$(BASE_LAYOUTS)/tcs_partition/final > $(BASE_SELFTEST)/reference.digests
	$(PYTHON_EXE) $(BASE_CASE) $(BASE_LAYOUTS)/tcs_partition/final $(BASE_SELFTEST)
	@for case in $(BASE_CASES); do \
	  status=0; \
	  $(PYTHON_EXE) scripts/layout_digest.py --check $(BASE_SELFTEST)/reference.digests \
	    tcs_partition=$(BASE_SELFTEST)/$$case > $(BASE_SELFTEST)/$$case.log 2>&1 || status=$$?; \
	  echo "$$case:"; { grep "^check-base: " $(BASE_SELFTEST)/$$case.log || true; } | sed "s/^/  /"; \
	  if [ $$case = rewritten ]; then expected=0; else expected=1; fi; \
	  if [ $$status != $$expected ]; then echo "$@: FAIL, the check exited $$status on $$case"; exit 1; fi; \
	done
	@$(foreach case,$(BASE_CASES),grep -q "^check-base: $(base_case_$(case))" $(BASE_SELFTEST)/$(case).log || \
	  { echo "$@: FAIL, no line '$(base_case_$(case))' for $(case)"; exit 1; };)
	@for case in $(filter-out rewritten,$(BASE_CASES)); do \
	  test "$$(grep -c '^check-base: FAIL tcs_partition' $(BASE_SELFTEST)/$$case.log)" = 1 || \
	    { echo "$@: FAIL, $$case failed on more than its own change"; exit 1; }; \
	done
	@echo "$@: PASS, the check failed on a moved GDS shape, a moved DEF component, a cut GDS and a missing DEF, and passed a rewritten GDS"

# Masks
# The changed top is compared with its base by cell and layer. Only Metal1 to
# TopMetal2 and their vias may differ, and no cell or placement may change.
MASKS_BASE ?= $(LAYOUT_BUILD)/tcs_top/final/final.gds
MASKS_CHANGED ?= build/metal_eco/tcs_top/final/final.gds
MASKS := build/checks/masks

check-masks:
	@mkdir -p $(MASKS)
	$(PYTHON_EXE) scripts/compare_masks.py $(MASKS_BASE) $(MASKS_CHANGED) --report $(MASKS)/masks.rpt

# Failing cases on copies of the base, and one Metal2 change that must pass
MASKS_CASE := tests/cases/masks_base_changed.py
MASKS_SELFTEST := $(MASKS)/selftest
MASKS_CASES := cont_moved gatpoly_moved instance_moved metal_moved
masks_case_cont_moved := FAIL, Cont.drawing 6/0 differs
masks_case_gatpoly_moved := FAIL, GatPoly.drawing 5/0 differs
masks_case_instance_moved := FAIL, placements in tcs_top differ: 1 added, 1 removed
masks_case_metal_moved := layers that differ: Metal2.drawing(10/0)$$

check-masks-selftest:
	rm -rf $(MASKS_SELFTEST)
	@mkdir -p $(MASKS_SELFTEST)
	$(PYTHON_EXE) $(MASKS_CASE) $(MASKS_BASE) $(MASKS_SELFTEST)
	@for case in $(MASKS_CASES); do \
	  status=0; \
	  $(PYTHON_EXE) scripts/compare_masks.py $(MASKS_BASE) $(MASKS_SELFTEST)/$$case.gds \
	    > $(MASKS_SELFTEST)/$$case.log 2>&1 || status=$$?; \
	  echo "$$case:"; { grep "^masks: " $(MASKS_SELFTEST)/$$case.log || true; } | sed "s/^/  /"; \
	  if [ $$case = metal_moved ]; then expected=0; else expected=1; fi; \
	  if [ $$status != $$expected ]; then echo "$@: FAIL, the comparison exited $$status on $$case"; exit 1; fi; \
	done
	@$(foreach case,$(MASKS_CASES),grep -q "^masks: $(masks_case_$(case))" $(MASKS_SELFTEST)/$(case).log || \
	  { echo "$@: FAIL, no line '$(masks_case_$(case))' for $(case)"; exit 1; };)
	@echo "$@: PASS, the comparison failed on a moved Cont shape, a moved GatPoly shape and a moved instance, and passed a moved Metal2 shape"
