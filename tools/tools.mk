# Tools of the flow and their rules

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
OPENROAD ?= openroad
STA ?= sta

# Python with the KLayout module, for the GDS merge and checks
PYTHON_EXE ?= python3
export PYTHON_EXE

# Every tool that the flow and CI call must be installed
.PHONY: tools-present
tools-present:
	@for command in signoff $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV)) $(firstword $(OPENROAD)) $(firstword $(STA)) verilator; do \
	  command -v $$command > /dev/null || { echo "tools-present: $$command is not installed" >&2; exit 1; }; \
	done

# Simulator command and thread options for the project's own checks. The
# thread count bounds both the build and the run.
SIM_RUN = $(SIM) sim
SIM_THREADS ?= 2
SIM_THREAD_OPTIONS = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

SYNTH_THREADS ?= 8
TOOL_THREADS ?= 4

# Synthesis
# The top is built with tcs_partition as a black box, or with the partition's
# slow timing view once the layout has written one.
build/%/synth/synth.v: build/%/synth/inputs.sum
	@rm -rf $(@D)/stages $@
	PARTITION_LIB=$(if $(filter tcs_top,$*),$(wildcard $(PARTITION_VIEW_LIB))) \
	$(SYNTH) --run-record $(@D)/run.json tools/synth.tcl $* $(@D) $(SYNTH_THREADS) $(rtl_$*) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log
	@cat $(@D)/summary.txt

# Equivalence of the last netlist of the CI flow with the RTL
build/equivalence/%/result.txt: build/equivalence/%/inputs.sum
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh $* $(EQUIV_NETLIST_$*) $(@D) $(TOOL_THREADS) $(rtl_$*)
