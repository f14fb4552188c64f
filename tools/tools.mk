# Tool commands

# Thread count for every tool run
TOOL_THREADS := 4

# Synthesis, lint and RTL reference
SYNTH_TOOL := gatesyn
LINT_TOOL := $(SYNTH_TOOL) lint --rules chip

# Place and route: takes an OpenROAD Tcl script as its last word
PNR_TOOL := laypnr -exit -no_splash -threads $(TOOL_THREADS)

# Four-state simulation: compiles and runs in one call
SIM_TOOL := poppy sim --threads $(TOOL_THREADS)

# Equivalence checking
EQUIV_TOOL := eqcheck

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Synthesize: $(1) SDC, $(2) output folder, $(3) RTL files
define synthesize
	set -o pipefail; SYNTH_SDC=$(1) SYNTH_OUT=$(2) SYNTH_THREADS=$(TOOL_THREADS) RTL_FILES="$(3)" \
	    $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl 2>&1 | tee $(2)/synth.log
endef

# Prove a netlist against the RTL: $(1) netlist, $(2) run folder, $(3) synthesis stages, $(4) RTL files
define prove_equal
	SYNTH_TOOL="$(SYNTH_TOOL)" EQUIV_TOOL="$(EQUIV_TOOL)" EQUIV_THREADS=$(TOOL_THREADS) \
	    EQUIV_TOP="$(EQUIV_TOP)" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_LIBERTY="$(EQUIV_LIBERTY)" \
	    EQUIV_REMOVE="$(EQUIV_REMOVE)" EQUIV_HOLD="$(EQUIV_HOLD)" EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	    $(TOOLS_DIR)/eqcheck/run.sh $(1) $(2) $(3) $(4)
endef

# Lint the RTL: $(1) top, $(2) RTL files, $(3) trusted models of macros
define lint_rtl
	$(LINT_TOOL) --top $(1) --threads $(TOOL_THREADS) --empty-blackboxes \
	    --ours $(TOOLS_DIR)/lint/kit_cells.sv $(foreach model,$(3),--ours $(model)) $(2)
endef

# Run the bench in the simulator: $(1) bench top, $(2) files, $(3) plusargs
define simulate
	$(SIM_TOOL) --top $(1) $(2) $(3)
endef
