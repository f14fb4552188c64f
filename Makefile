# Ialomita-DMX build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

TOP := dmx_top
BUILD := build
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# Revision A is the frozen base design. Revision B builds from a patched copy
# of rtl/ and tb/ with its own design description and build folders.
# GRADE=160 builds the 160 MHz speed grade of revision A, from the same
# sources with its own design description, constraints and build folders.
REVISION ?= A
GRADE ?=
SDC_STEM := constraints/$(TOP)
ifneq ($(GRADE),)
ifneq ($(GRADE),160)
$(error GRADE is empty or 160, not $(GRADE))
endif
ifneq ($(REVISION),A)
$(error the 160 MHz grade is a grade of revision A, so REVISION must stay A)
endif
DESIGN := designs/$(TOP)_160.json
REV_BUILD := $(BUILD)/g160
SIGNOFF_CONFIG := signoff/$(TOP)_160.toml
SDC_STEM := constraints/$(TOP)_160
PNR_DIR := $(REV_BUILD)/pnr
PNR_NETLIST := $(REV_BUILD)/syn/$(TOP).synth.v
PNR_SDC_FILES := $(SDC_STEM).func.sdc $(SDC_STEM).common.sdc
PNR_SHIFT_SDC := $(SDC_STEM).shift.sdc
PNR_GRADE_SETTINGS := flow/settings_160.tcl
PATHS_DIR := $(REV_BUILD)/paths
else ifeq ($(REVISION),A)
DESIGN := design.json
REV_BUILD := $(BUILD)
SIGNOFF_CONFIG := signoff/$(TOP).toml
else ifeq ($(REVISION),B)
DESIGN := designs/$(TOP)_eco.json
REV_BUILD := $(BUILD)/rev_b
SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
else
$(error REVISION is A or B, not $(REVISION))
endif

# LAYOUT=compact lays revision A's synthesized netlist out anew in the
# compact derivative's smaller outline, and with REVISION=B makes revision B
# on that base. Synthesis, lint and bench are those of the revision.
LAYOUT ?=
ifneq ($(LAYOUT),)
ifneq ($(LAYOUT),compact)
$(error LAYOUT is empty or compact, not $(LAYOUT))
endif
ifneq ($(GRADE),)
$(error the compact derivative is laid out from revision A, not from a grade)
endif
LAYOUT_BUILD := $(BUILD)/compact
PNR_DIR := $(LAYOUT_BUILD)/pnr
PNR_NETLIST := $(BUILD)/syn/$(TOP).synth.v
PNR_GRADE_SETTINGS := flow/settings_compact.tcl
ECO_DIR := $(LAYOUT_BUILD)/eco
PATHS_DIR := $(LAYOUT_BUILD)/paths_$(REVISION)
OWN_DIR := $(LAYOUT_BUILD)/own_$(REVISION)
HANDOFF_NAMES := compact_A compact_B
BASE_MANIFEST := eco/compact_base.sha256
BASE_TITLE := the compact derivative's revision A layout, the start of its revision B ECO
ECO_MANIFEST := eco/compact_revision_b.sha256
ECO_TITLE := the compact derivative's metal-only revision B layout
SIGNOFF_CONFIG := signoff/$(TOP)_compact$(if $(filter B,$(REVISION)),_eco).toml
endif

include tools/tools.mk
include tools/spares.mk
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
include flow/eco.mk
endif
include scripts/paths.mk

# Design description of the chosen revision
design = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN)"))$(1); print(" ".join(value) if isinstance(value, list) else value)')
RTL_FILES := $(call design,["files"])
BENCH_TOP := $(call design,["bench"]["top"])
BENCH_FILES := $(call design,["bench"]["files"])
PERIOD_NS := $(call design,["clocks"][0]["period_ns"])
ifeq ($(RTL_FILES),)
$(error $(DESIGN) names no RTL files)
endif

FUNC_SDC := $(SDC_STEM).func.sdc
SHIFT_SDC := $(SDC_STEM).shift.sdc
COMMON_SDC := $(SDC_STEM).common.sdc

# Kit models for simulation and lint
SRAM_MODELS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# Content stamps: $(1) stamp, $(2) input files, $(3) a command whose output also counts.
# The stamp is rewritten only when the hashes change, so a stage reruns on new content and never on a new date alone.
# Its scratch file carries the shell's process number, because CI runs makes side by side.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); $(3); } > $(1).$$$$.new; \
	if cmp -s $(1).$$$$.new $(1); then rm $(1).$$$$.new; else mv $(1).$$$$.new $(1); echo "stamp: inputs of $(1) changed"; fi
endef

# Patched sources of revision B: the RTL patch first, then every other patch in name order.
# The copy is redone when rtl/, tb/ or a patch changes, and a patch that does not apply exactly fails it.
SRC_DIR := $(BUILD)/rev_b/src
ECO_PATCHES := eco/revision_b.patch $(filter-out eco/revision_b.patch,$(sort $(wildcard eco/*.patch)))
ifeq ($(REVISION),B)
SOURCES := $(SRC_DIR)/patched.sha256
else
SOURCES :=
endif

$(SRC_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(sort $(wildcard rtl/* tb/*)) $(ECO_PATCHES),echo $(ECO_PATCHES); patch --version | sed -n 1p)

$(SRC_DIR)/patched.sha256: $(SRC_DIR)/inputs.sha256
	rm -rf $(SRC_DIR)/rtl $(SRC_DIR)/tb
	cp -r rtl tb $(SRC_DIR)/
	for file in $(ECO_PATCHES); do \
	    echo "sources: applying $$file"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(SRC_DIR) -i $(CURDIR)/$$file; \
	done
	cp $< $@

.PHONY: help synth equiv lint bench bench-sim power-up sources readme-picture ci clean FORCE

help:
	@echo "make synth    synthesize $(TOP) at the slow corner into $(REV_BUILD)/syn"
	@echo "make equiv    prove a netlist equal to the RTL (NETLIST=..., default the synthesized one)"
	@echo "make lint     lint the RTL"
	@echo "make bench    run every bench run of $(DESIGN) in Verilator"
	@echo "make bench-sim  run the bench in the four-state simulator (PLUSARGS=...)"
	@echo "make power-up  four-state power-up: hreadyout high from the assertion of fab_rst_n"
	@echo "make sources  patch a copy of rtl/ and tb/ for revision B into $(SRC_DIR)"
	@echo "make ci       what CI runs"
	@echo "make signoff  rebuild to GDS, then the sign-off command and the own checks (SIGNOFF_ARGS=--record)"
	@echo "make handoff  hand-off views of the routed block into build/handoff"
	@echo "REVISION=B    synth, equiv, lint and bench of revision B, from designs/$(TOP)_eco.json into $(BUILD)/rev_b"

sources: $(SRC_DIR)/patched.sha256

# Synthesis
SYN_DIR := $(REV_BUILD)/syn
SYN_NETLIST := $(SYN_DIR)/$(TOP).synth.v

$(SYN_DIR)/inputs.sha256: $(SOURCES) FORCE
	$(call stamp,$@,$(RTL_FILES) $(FUNC_SDC) $(COMMON_SDC) tools/synth.tcl tools/tools.mk,echo $(RTL_FILES); $(SYNTH_TOOL) --version)

$(SYN_NETLIST): $(SYN_DIR)/inputs.sha256
	rm -rf $(SYN_DIR)/stages
	$(call synthesize,$(FUNC_SDC),$(SYN_DIR),$(RTL_FILES))

synth: $(SYN_NETLIST)
	@cat $(SYN_DIR)/counts.txt

# Equivalence of a netlist with the RTL
NETLIST ?= $(SYN_NETLIST)
EQ_DIR := $(REV_BUILD)/eq
EQUIV_TOP := $(TOP)
EQUIV_CLOCKS := clk fab_clk
EQUIV_HOLD := scan_en=0
EQUIV_REMOVE := scan_out
EQUIV_BUDGET_S := 1800
EQUIV_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

$(EQ_DIR)/inputs.sha256: $(SYN_NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) $(RTL_FILES) $(SYN_DIR)/stages/hints.lec tools/eqcheck/*,$(EQUIV_TOOL) --version; echo $(NETLIST))

$(EQ_DIR)/proved.sha256: $(EQ_DIR)/inputs.sha256
	$(call prove_equal,$(NETLIST),$(EQ_DIR)/run,$(SYN_DIR)/stages,$(RTL_FILES))
	cp $< $@

equiv: $(EQ_DIR)/proved.sha256

# Prove a grade's netlist against revision A's RTL, with the grade's register
# copies merged into the registers that they copy
BASE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
GRADE_COPY := select_first_high
GRADE_ORIGINAL := select_first

.PHONY: equiv-base
equiv-base: $(SYN_NETLIST)
	@test -n "$(GRADE)" || { echo "equiv-base: only a grade is proved against revision A"; exit 1; }
	mkdir -p $(REV_BUILD)/eq_base
	python3 scripts/merge_register_copies.py --netlist $(SYN_NETLIST) --copy $(GRADE_COPY) \
	    --original $(GRADE_ORIGINAL) --out $(REV_BUILD)/eq_base/merged.v
	$(call prove_equal,$(REV_BUILD)/eq_base/merged.v,$(REV_BUILD)/eq_base/run,$(SYN_DIR)/stages,$(BASE_RTL_FILES))

# Lint: the synthesis tool's rules, then Verilator's warnings on the RTL alone
LINT_DIR := $(REV_BUILD)/lint

lint: $(SOURCES)
	mkdir -p $(LINT_DIR)
	$(call lint_rtl,$(TOP),$(RTL_FILES),$(SRAM_MODELS))
	verilator --lint-only -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module $(TOP) \
	    $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) 2>&1 | tee $(LINT_DIR)/verilator.log
	@! grep -E '^%(Warning|Error)' $(LINT_DIR)/verilator.log | grep -v -F '$(KIT)/'
	@echo "lint: PASS"

# Bench: each run of the design description in Verilator, as sign-off builds it
BENCH_DIR := $(REV_BUILD)/bench

$(BENCH_DIR)/inputs.sha256: $(SOURCES) FORCE
	$(call stamp,$@,$(RTL_FILES) $(BENCH_FILES),echo $(RTL_FILES) $(BENCH_FILES); verilator --version)

$(BENCH_DIR)/obj/bench: $(BENCH_DIR)/inputs.sha256
	rm -rf $(BENCH_DIR)/obj
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= \
	    --x-initial unique --x-assign unique --output-split-cfuncs 1000 -j $(TOOL_THREADS) \
	    -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 -MAKEFLAGS OPT_SLOW=-O0 --top-module $(BENCH_TOP) \
	    --Mdir $(BENCH_DIR)/obj -o bench $(RTL_FILES) $(BENCH_FILES) $(SRAM_MODELS) $(CELL_MODELS) \
	    > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_DIR)/obj/bench
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@failed=0; number=0; \
	while read -r plusargs; do \
	    number=$$((number + 1)); \
	    echo "bench: run $$number: $$plusargs"; \
	    if $(BENCH_DIR)/obj/bench +verilator+seed+1 $$plusargs +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/run$$number.log 2>&1 \
	        && grep -v -e '^- ' -e '^FIGURE ' $(BENCH_DIR)/run$$number.log | tail -1 | grep -qx 'BENCH PASS' \
	        && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/run$$number.log; then \
	        echo "bench: run $$number passed"; \
	    else \
	        tail -10 $(BENCH_DIR)/run$$number.log; echo "bench: run $$number FAILED"; failed=$$((failed + 1)); \
	    fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "$$((number - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# Four-state run of the bench in the simulator: make bench-sim PLUSARGS='+test=...'
# SYNC_MODEL=FILE replaces the synchronizer module, such as tests/crossing/sync_bit_late.sv
SYNC_MODEL ?=
SIM_RTL_FILES := $(if $(SYNC_MODEL),$(filter-out %/sync_bit.sv,$(RTL_FILES)) $(SYNC_MODEL),$(RTL_FILES))

bench-sim: $(SOURCES)
	$(call simulate,$(BENCH_TOP),$(SIM_RTL_FILES) $(BENCH_FILES) $(SRAM_MODELS) $(CELL_MODELS),$(PLUSARGS))

# Four-state power-up of the bus port: hreadyout high from the assertion of fab_rst_n
POWER_UP_DIR := $(REV_BUILD)/power_up

power-up: $(SOURCES)
	@mkdir -p $(POWER_UP_DIR)
	@if $(call simulate,power_up_tb,-DFUNCTIONAL $(RTL_FILES) tests/power_up/power_up_tb.sv $(SRAM_MODELS) $(CELL_MODELS),) \
	    > $(POWER_UP_DIR)/run.log 2>&1; then status=0; else status=$$?; fi; \
	grep '^power_up: ' $(POWER_UP_DIR)/run.log || true; \
	if [ $$status -eq 0 ] && grep -qx 'POWER-UP PASS' $(POWER_UP_DIR)/run.log; then \
	    echo "power-up: PASS"; \
	else \
	    grep -v '^power_up: ' $(POWER_UP_DIR)/run.log | tail -5; echo "power-up: FAIL (exit $$status, log $(POWER_UP_DIR)/run.log)"; exit 1; \
	fi

# Small picture of the routed layout for the README
readme-picture: $(PNR_DIR)/dmx_top.final.png
	convert $(PNR_DIR)/dmx_top.final.png -resize 480x -colors 64 doc/layout_routed.png

# Whole sign-off: rebuild to GDS, run the sign-off command, then the own checks.
# Both always run, and either failing fails the target.
SIGNOFF_JOBS ?= 14
SIGNOFF_ARGS ?=

# The command runs in a make of its own, so that make -n only prints it.
.PHONY: signoff signoff-command
signoff-command: synth pnr-gds $(if $(filter B,$(REVISION)),eco) handoff bench
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The latency target compares the workload runs of both revisions
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory bench REVISION=A GRADE= || status=1; \
	$(MAKE) --no-print-directory bench REVISION=B GRADE= || status=1; \
	$(if $(GRADE),$(MAKE) --no-print-directory bench GRADE=$(GRADE) || status=1;) \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: command and own checks passed"; else echo "signoff: FAILED"; fi; \
	exit $$status

# What CI runs: the checks on the sources, then the flow through placement
ci:
	tests/ci.sh

clean:
	rm -rf $(strip $(SYN_DIR) $(EQ_DIR) $(LINT_DIR) $(BENCH_DIR) $(if $(SOURCES),$(SRC_DIR)))

FORCE:

# Own checks: scan shift, unknown control outputs, layout targets and supply feed points
OWN_DIR ?= $(REV_BUILD)/own
FINAL_DIR := $(if $(filter B,$(REVISION)),$(ECO_DIR),$(PNR_DIR))
FINAL_DEF := $(FINAL_DIR)/dmx_top.final.def
FINAL_NETLIST := $(FINAL_DIR)/dmx_top.final.v
FINAL_SPEF := $(FINAL_DIR)/dmx_top.final.spef
OWN_ROUTED := $(wildcard $(FINAL_DEF))
OWN_LAYOUT ?= $(if $(OWN_ROUTED),$(FINAL_DEF),$(PNR_DIR)/6_dplace.def)
OWN_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PNR_DIR)/6_dplace.v)
OWN_SPEF ?= $(if $(OWN_ROUTED),$(wildcard $(FINAL_SPEF)),none)
OWN_FINAL_DEF ?= $(FINAL_DEF)
# A grade's latency is compared with revision A's, revision A's with revision B's
ifneq ($(GRADE),)
OWN_BENCH_LOG ?= $(REV_BUILD)/bench/run1.log
OWN_REVISION_B_LOG ?= $(BUILD)/bench/run1.log
OWN_NAMES := --bench-name "the $(GRADE) MHz grade" --other-name "revision A"
else
OWN_BENCH_LOG ?= $(BUILD)/bench/run1.log
OWN_REVISION_B_LOG ?= $(BUILD)/rev_b/bench/run1.log
OWN_NAMES :=
endif
OWN_SCAN_DIR ?= $(OWN_DIR)/scan
OWN_XCHECK_DIR ?= $(OWN_DIR)/xcheck
OWN_XCHECK_NETLIST ?= $(SYN_NETLIST)
OWN_XCHECK_RTL ?= yes
OWN_TARGETS_DIR ?= $(OWN_DIR)/targets
OWN_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
OWN_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
OWN_CORNERS := slow_1p08V_125C:slow_1p08V_125C fast_1p32V_m40C:fast_1p32V_m55C

.PHONY: own-checks own-scan own-xcheck own-targets own-power-sources own-power-check own-cases

own-checks:
	@failed=0; \
	for target in own-scan own-xcheck own-targets own-power-check; do \
	    $(MAKE) --no-print-directory $$target || { failed=$$((failed + 1)); echo "own checks: $$target FAILED"; }; \
	done; \
	echo "own checks: $$failed of 4 failed"; \
	test $$failed -eq 0

# Shift a pattern through every chain of the stitched netlist
own-scan:
	python3 scripts/scan_shift.py --netlist $(OWN_NETLIST) --liberty $(OWN_LIBERTY) \
	    --models $(SRAM_MODELS) scripts/sg13g2_slgcp_1.v --bench scripts/scan_shift_tb.sv \
	    --out $(OWN_SCAN_DIR) --threads $(TOOL_THREADS)

# Four-state run of the RTL and a netlist; no control output may be unknown after reset
define own_xcheck_run
	@echo "xcheck: $(1)"
	@if $(call simulate,control_x_tb,-DFUNCTIONAL $(2) scripts/control_x_tb.sv $(SRAM_MODELS) $(CELL_MODELS),) \
	    > $(OWN_XCHECK_DIR)/$(1).log 2>&1; then status=0; else status=$$?; fi; \
	grep -E ' is [xz]$$|unknown in|^watched|XCHECK' $(OWN_XCHECK_DIR)/$(1).log || true; \
	if [ $$status -eq 0 ] && grep -qx 'XCHECK PASS' $(OWN_XCHECK_DIR)/$(1).log; then \
	    echo "xcheck: $(1) PASS"; \
	else \
	    echo "xcheck: $(1) FAIL (exit $$status, log $(OWN_XCHECK_DIR)/$(1).log)"; echo $(1) >> $(OWN_XCHECK_DIR)/failed; \
	fi
endef

own-xcheck: $(OWN_XCHECK_NETLIST)
	@rm -rf $(OWN_XCHECK_DIR)
	@mkdir -p $(OWN_XCHECK_DIR)
	$(if $(filter yes,$(OWN_XCHECK_RTL)),$(call own_xcheck_run,rtl,$(RTL_FILES)))
	$(call own_xcheck_run,netlist,$(OWN_XCHECK_NETLIST))
	@if [ -s $(OWN_XCHECK_DIR)/failed ]; then echo "xcheck: FAIL"; exit 1; fi
	@echo "xcheck: PASS"

# Measure the targets that sign-off does not, with the clocks timed at both corners
own-targets:
	@mkdir -p $(OWN_TARGETS_DIR)
	@for pair in $(OWN_CORNERS); do \
	    corner=$${pair%%:*}; \
	    echo "targets: clock session at $$corner on $(OWN_LAYOUT)"; \
	    CLOCK_DEF=$(OWN_LAYOUT) CLOCK_CORNER=$$corner CLOCK_SRAM_CORNER=$${pair##*:} CLOCK_SDC=$(FUNC_SDC) \
	    CLOCK_SPEF=$(OWN_SPEF) CLOCK_REPORT=$(OWN_TARGETS_DIR)/clocks_$$corner.txt \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	        $(PNR_TOOL) scripts/clock_report.tcl > $(OWN_TARGETS_DIR)/clocks_$$corner.log 2>&1 \
	        || { rm -f $(OWN_TARGETS_DIR)/clocks_$$corner.txt; tail -3 $(OWN_TARGETS_DIR)/clocks_$$corner.log; }; \
	done
	python3 scripts/measure_targets.py --settings flow/settings.tcl $(PNR_GRADE_SETTINGS) --floorplan $(PNR_DIR)/1_floorplan.def \
	    --layout $(OWN_LAYOUT) --lef $(OWN_LEF) --floorplan-check flow/check_floorplan.py \
	    --clock-reports $(foreach pair,$(OWN_CORNERS),$(OWN_TARGETS_DIR)/clocks_$(firstword $(subst :, ,$(pair))).txt) \
	    --bench-log $(OWN_BENCH_LOG) $(if $(OWN_REVISION_B_LOG),--revision-b-log $(OWN_REVISION_B_LOG)) $(OWN_NAMES)

# Write the sign-off feed points from the final layout, or check that they match it
own-power-sources:
	python3 scripts/power_sources.py --def $(OWN_FINAL_DEF) --config $(SIGNOFF_CONFIG)

own-power-check:
	python3 scripts/power_sources.py --def $(OWN_FINAL_DEF) --config $(SIGNOFF_CONFIG) --check

# Each own check must fail on its bad inputs
own-cases:
	python3 tests/own/run_cases.py --netlist $(OWN_NETLIST) --synth $(SYN_NETLIST) --layout $(OWN_LAYOUT) \
	    --liberty $(OWN_LIBERTY) --out $(OWN_DIR)/cases
