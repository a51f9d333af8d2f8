# Masks of a metal-only change against its base

.PHONY: check-masks check-masks-selftest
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
