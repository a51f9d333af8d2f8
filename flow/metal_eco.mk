# Metal-only change on a routed base, its sign-off, and a base built from an
# earlier commit

ECO_BASE_COMMIT ?=
ECO_BASE_TREE = build/eco_base/$(ECO_BASE_COMMIT)
ECO_BASE ?= $(if $(ECO_BASE_COMMIT),$(ECO_BASE_TREE)/build/$(LEVEL),$(LAYOUT_BUILD)/$(LEVEL))
ECO_CHANGE ?= tests/eco/$(LEVEL).eco
ECO_DIR ?= build/metal_eco/$(LEVEL)
ECO_THREADS ?= 4
ECO_LAYERS ?= Metal2-Metal3
# The trial's sign-off configuration carries the grade's name in its file
# name too, since the lock check pairs a configuration with the locked
# limits of its file's name.
ECO_CONFIG ?= tests/eco/$(LEVEL)_compact.toml

# The top's base reads the partition views and SRAM release that were built
# beside it, where there are any.
ECO_PARTITION_VIEWS ?= $(ECO_BASE)/../tcs_partition/views
ECO_SRAM ?= $(if $(wildcard $(ECO_BASE)/../sram/lef),$(ECO_BASE)/../sram,$(LAYOUT_SRAM))

.PHONY: metal-eco metal-eco-signoff eco-base metal-eco-selftest

# The base is read and never remade from here, since a base rebuilt by a
# later flow would no longer be the one whose base layers were made. The
# stage runs on every call, and an earlier result is removed first.
metal-eco:
	@test -n "$(PNR)" || { echo "PNR is not set"; exit 1; }
	@for file in $(ECO_BASE)/final/final.odb $(ECO_BASE)/final/final.spef $(ECO_CHANGE) \
	  $(if $(filter tcs_top,$(LEVEL)),$(ECO_PARTITION_VIEWS)/tcs_partition.lef $(ECO_PARTITION_VIEWS)/tcs_partition.gds); do \
	  test -f $$file || { echo "metal-eco: $$file is missing"; exit 1; }; \
	done
	rm -rf $(ECO_DIR)/final $(ECO_DIR)/metal_eco.rpt
	@mkdir -p $(ECO_DIR)
	LEVEL=$(LEVEL) ECO_BASE=$(ECO_BASE) ECO_CHANGE=$(ECO_CHANGE) ECO_DIR=$(ECO_DIR) ECO_LAYERS=$(ECO_LAYERS) SRAM_DIR=$(ECO_SRAM) \
	SDC=$(LAYOUT_CONSTRAINTS)/$(LEVEL)$(LAYOUT_SDC_SUFFIX) PARTITION_VIEWS=$(ECO_PARTITION_VIEWS) \
	$(PNR) -no_init -threads $(ECO_THREADS) -exit -log $(ECO_DIR)/metal_eco.log flow/metal_eco.tcl
	@cat $(ECO_DIR)/metal_eco.rpt

metal-eco-signoff:
	@for file in $(ECO_DIR)/final/final.def $(ECO_DIR)/final/final.gds $(ECO_BASE)/final/final.def; do \
	  test -f $$file || { echo "metal-eco-signoff: $$file is missing"; exit 1; }; \
	done
	signoff run $(ECO_CONFIG) -D layout=$(ECO_DIR)/final -D eco_base=$(ECO_BASE)/final \
		$(if $(filter tcs_top,$(LEVEL)),-D partition_views=$(ECO_PARTITION_VIEWS)) \
		-j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) --out build/signoff/metal_eco_$(LEVEL)

# Base of a later release's change: the given commit in a worktree of its
# own, built there to its final layouts with the partition views, so that
# the change starts from that release's layers while this checkout's RTL
# differs.
eco-base:
	@test -n "$(ECO_BASE_COMMIT)" || { echo "eco-base: ECO_BASE_COMMIT is not set"; exit 1; }
	if [ ! -d $(ECO_BASE_TREE) ]; then git worktree add --detach $(ECO_BASE_TREE) $(ECO_BASE_COMMIT); fi
	test "$$(git -C $(ECO_BASE_TREE) rev-parse HEAD)" = "$$(git rev-parse $(ECO_BASE_COMMIT)^{commit})" || \
		{ echo "eco-base: $(ECO_BASE_TREE) holds another commit"; exit 1; }
	$(MAKE) -C $(ECO_BASE_TREE) sram
	$(MAKE) -C $(ECO_BASE_TREE) final LEVEL=tcs_partition LAYOUT_BUILD=build
	$(MAKE) -C $(ECO_BASE_TREE) partition_views LAYOUT_BUILD=build
	$(MAKE) -C $(ECO_BASE_TREE) final LEVEL=tcs_top LAYOUT_BUILD=build

# The stage must stop on a change that takes a cell other than a spare or a
# cell of the logic, leaves an input open, or gives a net a second driver.
# The cases name cells of the partition's base.
ECO_CASES_DIR ?= tests/cases
ECO_SELFTEST_DIR ?= build/metal_eco/selftest
eco_case_not_spare := is neither a spare nor in the netlist's logic
eco_case_input_open := spare_c00_inv_0/A is left open
eco_case_two_drivers := net _08111_ has 2 drivers after the change

metal-eco-selftest:
	@mkdir -p $(ECO_SELFTEST_DIR)
	@for case in not_spare input_open two_drivers; do \
	  if $(MAKE) --no-print-directory metal-eco LEVEL=tcs_partition ECO_CHANGE=$(ECO_CASES_DIR)/metal_eco_$$case.eco \
	       ECO_DIR=$(ECO_SELFTEST_DIR)/$$case > $(ECO_SELFTEST_DIR)/$$case.log 2>&1; then \
	    echo "metal-eco-selftest: the stage passed the bad change $$case"; exit 1; \
	  fi; \
	done
	@grep "^FAIL .*$(eco_case_not_spare)" $(ECO_SELFTEST_DIR)/not_spare/metal_eco.rpt
	@grep "^FAIL .*$(eco_case_input_open)" $(ECO_SELFTEST_DIR)/input_open/metal_eco.rpt
	@grep "^FAIL .*$(eco_case_two_drivers)" $(ECO_SELFTEST_DIR)/two_drivers/metal_eco.rpt
	@echo "metal-eco-selftest: PASS, the stage stopped on every bad change"

# Trial of the path at both levels on the current build's routed layouts:
# the stage, the level's sign-off with its frozen check, and the failing
# cases. Every part runs, so one call lists every failure.
.PHONY: metal-eco-trial
metal-eco-trial:
	status=0; \
	for level in tcs_partition tcs_top; do \
	  $(MAKE) --no-print-directory metal-eco metal-eco-signoff LEVEL=$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory metal-eco-selftest || status=1; \
	exit $$status
