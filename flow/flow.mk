# Layout flow

PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/syn/dmx_top.synth.v
PNR_SDC_FILES ?= constraints/dmx_top.func.sdc constraints/dmx_top.common.sdc
PNR_SDC := $(firstword $(PNR_SDC_FILES))
PNR_SHIFT_SDC ?= constraints/dmx_top.shift.sdc
PNR_HOOKS ?= tools/pnr/hooks.tcl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PNR_PICTURE ?= $(PNR_DIR)/6_dplace.png
PNR_PICTURE_WIDTH ?= 600

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PNR_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
PNR_KIT := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/setRC.tcl \
	$(foreach sram,$(PNR_SRAMS),$(SRAM_DIR)/lef/$(sram).lef $(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
# A speed grade adds a settings file of its own, read after settings.tcl
PNR_GRADE_SETTINGS ?=
PNR_COMMON := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/settings.tcl $(PNR_GRADE_SETTINGS) $(PNR_KIT) $(PNR_SDC_FILES)
PNR_FAST_KIT := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(PNR_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
PNR_ROUTE_COMMON := $(PNR_COMMON) $(PNR_HOOKS) $(PNR_SHIFT_SDC) $(PNR_FAST_KIT) $(PLATFORM_DIR)/IHP_rcx_patterns.rules
PNR_GDS_KIT := $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	$(foreach sram,$(PNR_SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# Run one stage: $(1) script, $(2) stage name
define pnr_stage
	@test -n "$(PNR_TOOL)" || { echo "flow.mk: PNR_TOOL is not set"; exit 1; }
	@mkdir -p $(PNR_DIR)/logs
	@echo "pnr: $(2)"
	PNR_OUT=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_SHIFT_SDC=$(PNR_SHIFT_SDC) PNR_HOOKS=$(PNR_HOOKS) \
	    PNR_GRADE_SETTINGS=$(PNR_GRADE_SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    /usr/bin/time -f "pnr: $(2) took %e s, %M kB" $(PNR_TOOL) $(1) 2>&1 | tee $(PNR_DIR)/logs/$(2).log
endef

.PHONY: pnr-floorplan pnr-gplace pnr-spares pnr-place pnr-cts pnr-groute pnr-route pnr-gds pnr-check pnr-picture \
	pnr-final-picture pnr-loop pnr-clean

pnr-floorplan: $(PNR_DIR)/1_floorplan.odb
pnr-gplace: $(PNR_DIR)/4_gplace.odb
pnr-spares: $(PNR_DIR)/4_spares.odb
pnr-place: $(PNR_DIR)/6_dplace.odb
pnr-cts: $(PNR_DIR)/7_cts.odb
pnr-groute: $(PNR_DIR)/8_groute.odb
pnr-route: $(PNR_DIR)/10_finish.odb
pnr-gds: $(PNR_DIR)/dmx_top.final.gds

# A stage reruns when the hash of one of its inputs changes, not its date.
# The stamp macro comes from the top Makefile.
$(PNR_DIR)/%.inputs: FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(firstword $(PNR_TOOL)) --version 2>&1 || true)

$(PNR_DIR)/1_floorplan.inputs: $(FLOW_DIR)/floorplan.tcl $(PNR_COMMON) $(PNR_NETLIST)
$(PNR_DIR)/2_scan.inputs: $(FLOW_DIR)/scan_swap.tcl $(PNR_COMMON) $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/3_pdn.inputs: $(FLOW_DIR)/pdn.tcl $(PNR_COMMON) $(PNR_DIR)/2_scan.odb
$(PNR_DIR)/4_gplace.inputs: $(FLOW_DIR)/global_place.tcl $(PNR_COMMON) $(PNR_DIR)/3_pdn.odb
$(PNR_DIR)/4_spares.inputs: $(FLOW_DIR)/spares.tcl $(PNR_COMMON) $(PNR_DIR)/4_gplace.odb
$(PNR_DIR)/5_stitch.inputs: $(FLOW_DIR)/scan_stitch.tcl $(PNR_COMMON) $(PNR_DIR)/4_spares.odb
$(PNR_DIR)/6_dplace.inputs: $(FLOW_DIR)/detail_place.tcl $(PNR_COMMON) $(PNR_DIR)/5_stitch.odb
$(PNR_DIR)/7_cts.inputs: $(FLOW_DIR)/cts.tcl $(PNR_ROUTE_COMMON) $(PNR_DIR)/6_dplace.odb
$(PNR_DIR)/8_groute.inputs: $(FLOW_DIR)/global_route.tcl $(PNR_ROUTE_COMMON) $(PNR_DIR)/7_cts.odb
$(PNR_DIR)/9_droute.inputs: $(FLOW_DIR)/detail_route.tcl $(PNR_ROUTE_COMMON) $(PNR_DIR)/8_groute.odb
$(PNR_DIR)/9_eco.inputs: $(FLOW_DIR)/eco_route.tcl $(PNR_ROUTE_COMMON) $(PNR_DIR)/9_droute.odb
$(PNR_DIR)/10_finish.inputs: $(FLOW_DIR)/finish.tcl $(PNR_ROUTE_COMMON) $(PNR_DIR)/9_eco.odb
$(PNR_DIR)/gds.inputs: $(FLOW_DIR)/gds.py $(PNR_GDS_KIT) $(PNR_DIR)/10_finish.odb

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.inputs
	$(call pnr_stage,$(FLOW_DIR)/floorplan.tcl,1_floorplan)
$(PNR_DIR)/2_scan.odb: $(PNR_DIR)/2_scan.inputs
	$(call pnr_stage,$(FLOW_DIR)/scan_swap.tcl,2_scan)
$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/3_pdn.inputs
	$(call pnr_stage,$(FLOW_DIR)/pdn.tcl,3_pdn)
$(PNR_DIR)/4_gplace.odb: $(PNR_DIR)/4_gplace.inputs
	$(call pnr_stage,$(FLOW_DIR)/global_place.tcl,4_gplace)
$(PNR_DIR)/4_spares.odb: $(PNR_DIR)/4_spares.inputs
	$(call pnr_stage,$(FLOW_DIR)/spares.tcl,4_spares)
$(PNR_DIR)/5_stitch.odb: $(PNR_DIR)/5_stitch.inputs
	$(call pnr_stage,$(FLOW_DIR)/scan_stitch.tcl,5_stitch)
$(PNR_DIR)/6_dplace.odb: $(PNR_DIR)/6_dplace.inputs
	$(call pnr_stage,$(FLOW_DIR)/detail_place.tcl,6_dplace)
$(PNR_DIR)/7_cts.odb: $(PNR_DIR)/7_cts.inputs
	$(call pnr_stage,$(FLOW_DIR)/cts.tcl,7_cts)
$(PNR_DIR)/8_groute.odb: $(PNR_DIR)/8_groute.inputs
	$(call pnr_stage,$(FLOW_DIR)/global_route.tcl,8_groute)
$(PNR_DIR)/9_droute.odb: $(PNR_DIR)/9_droute.inputs
	$(call pnr_stage,$(FLOW_DIR)/detail_route.tcl,9_droute)
$(PNR_DIR)/9_eco.odb: $(PNR_DIR)/9_eco.inputs
	$(call pnr_stage,$(FLOW_DIR)/eco_route.tcl,9_eco)
$(PNR_DIR)/10_finish.odb: $(PNR_DIR)/10_finish.inputs
	$(call pnr_stage,$(FLOW_DIR)/finish.tcl,10_finish)

# Stream the final DEF and merge the kit's cell and SRAM layouts
$(PNR_DIR)/dmx_top.final.gds: $(PNR_DIR)/gds.inputs
	@echo "pnr: gds"
	/usr/bin/time -f "pnr: gds took %e s, %M kB" klayout -zz -r $(FLOW_DIR)/gds.py \
	    -rd def_file=$(PNR_DIR)/dmx_top.final.def -rd out=$@ -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	    -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lefs="$(filter %.lef,$(PNR_KIT))" \
	    -rd gds="$(filter %.gds,$(PNR_GDS_KIT))" 2>&1 | tee $(PNR_DIR)/logs/gds.log
	@test -s $@ || { echo "pnr: no GDS, see $(PNR_DIR)/logs/gds.log"; exit 1; }

# Hold the placed design to the floorplan and scan targets
pnr-check: $(PNR_DIR)/6_dplace.odb
	python3 $(FLOW_DIR)/check_floorplan.py --settings $(FLOW_DIR)/settings.tcl $(PNR_GRADE_SETTINGS) \
	    --floorplan $(PNR_DIR)/1_floorplan.def --placed $(PNR_DIR)/6_dplace.def \
	    --lef $(filter %.lef,$(PNR_KIT))
	python3 tests/flow/run_cases.py --placed $(PNR_DIR)/6_dplace.def --floorplan $(PNR_DIR)/1_floorplan.def \
	    --lef $(filter %.lef,$(PNR_KIT)) --settings $(FLOW_DIR)/settings.tcl $(PNR_GRADE_SETTINGS)

# Spare cells of the routed layout: count, share, spread and supply near the control units
.PHONY: spare-report
spare-report: $(PNR_DIR)/10_finish.odb
	python3 $(FLOW_DIR)/spare_report.py --def $(PNR_DIR)/dmx_top.final.def --lef $(filter %.lef,$(PNR_KIT)) \
	    --report $(PNR_DIR)/spare_report.txt

# Draw the placed layout with the open OpenROAD
pnr-picture: $(PNR_PICTURE)
$(PNR_PICTURE): $(PNR_DIR)/6_dplace.odb $(FLOW_DIR)/picture.tcl
	@mkdir -p $(PNR_DIR)/logs
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    PICTURE_DEF=$(PNR_DIR)/6_dplace.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PNR_PICTURE_WIDTH) \
	    openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1
	@test -s $@ || { echo "pnr: no picture, see $(PNR_DIR)/logs/picture.log"; exit 1; }

# Draw the routed layout
pnr-final-picture: $(PNR_DIR)/dmx_top.final.png
$(PNR_DIR)/dmx_top.final.png: $(PNR_DIR)/10_finish.odb $(FLOW_DIR)/picture.tcl
	@mkdir -p $(PNR_DIR)/logs
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    PICTURE_DEF=$(PNR_DIR)/dmx_top.final.def PICTURE_PNG=$@ PICTURE_WIDTH=1440 \
	    openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(PNR_DIR)/logs/final_picture.log 2>&1
	@test -s $@ || { echo "pnr: no picture, see $(PNR_DIR)/logs/final_picture.log"; exit 1; }

pnr-clean:
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/*.v $(PNR_DIR)/*.inputs $(PNR_DIR)/*.rpt \
	    $(PNR_DIR)/*.png $(PNR_DIR)/*.gds $(PNR_DIR)/*.spef $(PNR_DIR)/logs

# Report the section loop and first-stage slack of a stage (PNR_LOOP_STAGE=7_cts and later too)
PNR_LOOP_STAGE ?= 6_dplace
pnr-loop: export PNR_STAGE = $(PNR_LOOP_STAGE)
pnr-loop: $(PNR_DIR)/$(PNR_LOOP_STAGE).odb
	$(call pnr_stage,$(FLOW_DIR)/report_loop.tcl,$(PNR_LOOP_STAGE)_loop)
	head -12 $(PNR_DIR)/$(PNR_LOOP_STAGE)_loop.rpt

# Hand-off views of both revisions, each from its own routed layout:
# GDS, abstract with the keep-out open, Liberty and parasitics per corner
# (one session each), netlist and constraints of both modes
HANDOFF_ROOT ?= build/handoff
HANDOFF_DIR ?= $(HANDOFF_ROOT)/A
HANDOFF_FROM ?= $(PNR_DIR)
ECO_DIR ?= build/eco
HANDOFF_CORNERS := slow typ fast
HANDOFF_VIEWS := $(HANDOFF_DIR)/dmx_top.gds $(HANDOFF_DIR)/dmx_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dmx_top_$(corner).lib $(HANDOFF_DIR)/dmx_top_$(corner).spef) \
	$(HANDOFF_DIR)/dmx_top.v $(foreach mode,func shift common,$(HANDOFF_DIR)/sdc/$(notdir $(SDC_STEM)).$(mode).sdc)

# The sign-off corners scale the extracted capacitance by these factors
HANDOFF_CAP_slow := 1.12
HANDOFF_CAP_typ := 1.00
HANDOFF_CAP_fast := 0.88

# The two revisions' folders: A and B, or those of the compact derivative
HANDOFF_NAMES ?= A B

.PHONY: handoff handoff-views
handoff:
ifeq ($(GRADE),)
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(HANDOFF_ROOT)/$(word 1,$(HANDOFF_NAMES)) HANDOFF_FROM=$(PNR_DIR)
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(HANDOFF_ROOT)/$(word 2,$(HANDOFF_NAMES)) HANDOFF_FROM=$(ECO_DIR)
else
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(HANDOFF_ROOT)/$(GRADE) HANDOFF_FROM=$(PNR_DIR)
endif

handoff-views: $(HANDOFF_VIEWS)
	python3 $(FLOW_DIR)/base_manifest.py write --manifest $(HANDOFF_DIR)/views.sha256 \
	    --title "the hand-off views of the layout in $(HANDOFF_FROM)" --target "make handoff" \
	    $(foreach view,$(HANDOFF_VIEWS),$(patsubst $(HANDOFF_DIR)/%,%,$(view))=$(view))
	@echo "handoff: views in $(HANDOFF_DIR)"

define handoff_session
	@mkdir -p $(HANDOFF_DIR)/logs
	PNR_OUT=$(HANDOFF_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) HANDOFF_VIEW=$(1) HANDOFF_OUT=$(HANDOFF_DIR) \
	    HANDOFF_ODB=$(HANDOFF_FROM)/10_finish.odb HANDOFF_SDC=$(HANDOFF_DIR)/views_sdc/$(notdir $(SDC_STEM)).func.sdc \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/dmx_top_$(1).spef \
	    $(PNR_TOOL) $(FLOW_DIR)/handoff.tcl > $(HANDOFF_DIR)/logs/$(1).log 2>&1 \
	    || { tail -5 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }
endef

$(HANDOFF_DIR)/dmx_top.gds: $(HANDOFF_FROM)/dmx_top.final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/dmx_top.v: $(HANDOFF_FROM)/10_finish.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_FROM)/dmx_top.final.v $@
$(HANDOFF_DIR)/dmx_top_%.spef: $(HANDOFF_FROM)/10_finish.odb $(FLOW_DIR)/handoff_spef.py
	@mkdir -p $(@D)
	python3 $(FLOW_DIR)/handoff_spef.py --spef $(HANDOFF_FROM)/dmx_top.final.spef --scale $(HANDOFF_CAP_$*) --out $@
$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The views' constraints leave out the driving cell, which the timing
# model would otherwise count into every input arc
$(HANDOFF_DIR)/views_sdc/$(notdir $(SDC_STEM)).func.sdc: $(PNR_SDC_FILES)
	@mkdir -p $(@D)
	cp $(PNR_SDC) $@
	grep -v '^set_driving_cell' $(SDC_STEM).common.sdc > $(@D)/$(notdir $(SDC_STEM)).common.sdc
	@test $$(grep -c '^set_driving_cell' $(SDC_STEM).common.sdc) -eq 1 \
	    || { echo "handoff: expected one set_driving_cell line to leave out"; exit 1; }

$(HANDOFF_DIR)/dmx_top.lef: $(HANDOFF_FROM)/10_finish.odb $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/handoff_lef.py
	$(call handoff_session,lef)
	python3 $(FLOW_DIR)/handoff_lef.py --lef $(HANDOFF_DIR)/dmx_top.bloated.lef \
	    --keepout $(HANDOFF_DIR)/dmx_top.keepout.txt --out $@

$(HANDOFF_DIR)/dmx_top_%.lib: $(HANDOFF_FROM)/10_finish.odb $(HANDOFF_DIR)/dmx_top_%.spef \
	$(HANDOFF_DIR)/views_sdc/$(notdir $(SDC_STEM)).func.sdc $(FLOW_DIR)/handoff.tcl
	$(call handoff_session,$*)
	sed -i '1s|^/\* generated-by: .* \*/$$|/* dmx_top timing view at the $* corner, written by make handoff */|' $@
	@grep -E '^worst slack' $(HANDOFF_DIR)/logs/$*.log

# Committed copies of the text views: LEF, Liberty and constraints
HANDOFF_COMMITTED := views
.PHONY: handoff-commit
handoff-commit: handoff
	for revision in $(if $(GRADE),$(GRADE),$(HANDOFF_NAMES)); do \
	    mkdir -p $(HANDOFF_COMMITTED)/$$revision/sdc; \
	    cp $(HANDOFF_ROOT)/$$revision/dmx_top.lef $(HANDOFF_ROOT)/$$revision/dmx_top_*.lib \
	        $(HANDOFF_ROOT)/$$revision/views.sha256 $(HANDOFF_COMMITTED)/$$revision/; \
	    cp $(HANDOFF_ROOT)/$$revision/sdc/*.sdc $(HANDOFF_COMMITTED)/$$revision/sdc/; \
	done

# Manifest of the signed-off base, which the revision B ECO starts from
BASE_MANIFEST ?= eco/base.sha256
BASE_TITLE ?= the signed-off revision A layout, the start of the revision B ECO
REPEAT_DIR := build/repeat
REPEAT_PNR_DIR := $(REPEAT_DIR)$(patsubst build%,%,$(PNR_DIR))
base_files = synth=$(1)/syn/dmx_top.synth.v routed=$(2)/dmx_top.final.v \
	def=$(2)/dmx_top.final.def gds=$(2)/dmx_top.final.gds

.PHONY: base-manifest base-check base-synth-check base-repeat
base-manifest: $(PNR_DIR)/dmx_top.final.gds
	python3 $(FLOW_DIR)/base_manifest.py write --manifest $(BASE_MANIFEST) \
	    --title "$(BASE_TITLE)" --target "make base-manifest" \
	    $(call base_files,build,$(PNR_DIR))

base-check:
	python3 $(FLOW_DIR)/base_manifest.py check --manifest $(BASE_MANIFEST) $(call base_files,build,$(PNR_DIR))

# The synthesized base alone, which CI can afford
base-synth-check:
	python3 $(FLOW_DIR)/base_manifest.py check --subset --manifest eco/base.sha256 synth=build/syn/dmx_top.synth.v

# Rebuild the base from nothing in a folder of its own and compare
base-repeat:
	rm -rf $(REPEAT_DIR)
	$(MAKE) --no-print-directory BUILD=$(REPEAT_DIR) PNR_DIR=$(REPEAT_PNR_DIR) \
	    PNR_NETLIST=$(REPEAT_DIR)/syn/dmx_top.synth.v synth pnr-gds
	python3 $(FLOW_DIR)/base_manifest.py check --manifest $(BASE_MANIFEST) $(call base_files,$(REPEAT_DIR),$(REPEAT_PNR_DIR))

# Stricter antenna deck on the final GDS, outside CI (about 20 minutes on
# one core). The kit's deck counts a diode that only a higher metal joins,
# so the copy counts each layer's area until the diode is reached.
ANTENNA_GDS ?= $(PNR_DIR)/dmx_top.final.gds
ANTENNA_DIR ?= $(PNR_DIR)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict antenna-case
antenna-strict:
	@test -s $(ANTENNA_GDS) || { echo "antenna: no GDS $(ANTENNA_GDS)"; exit 1; }
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@test $$(diff $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_DIR)/strict.drc | grep -c '^>') -eq 4 \
	    || { echo "antenna: the kit's deck changed, the stricter edit no longer applies"; exit 1; }
	rm -f $(ANTENNA_DIR)/antenna.lyrdb
	/usr/bin/time -f "antenna: deck took %e s, %M kB" klayout -b -r $(ANTENNA_DIR)/strict.drc \
	    -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=dmx_top -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb \
	    -rd threads=4 \
	    > $(ANTENNA_DIR)/antenna.log 2>&1 || true
	python3 $(FLOW_DIR)/antenna_report.py --report $(ANTENNA_DIR)/antenna.lyrdb \
	    --log $(ANTENNA_DIR)/antenna.log --summary $(ANTENNA_DIR)/summary.txt

# The check must fail on the layout without its SRAM diodes
ANTENNA_CASE_DIR := build/antenna_case
antenna-case:
	@mkdir -p $(ANTENNA_CASE_DIR)
	python3 tests/own/strip_diodes.py --def $(PNR_DIR)/dmx_top.final.def --out $(ANTENNA_CASE_DIR)/no_diodes.def
	klayout -zz -r $(FLOW_DIR)/gds.py \
	    -rd def_file=$(ANTENNA_CASE_DIR)/no_diodes.def -rd out=$(ANTENNA_CASE_DIR)/no_diodes.gds \
	    -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$(filter %.lef,$(PNR_KIT))" -rd gds="$(filter %.gds,$(PNR_GDS_KIT))" > $(ANTENNA_CASE_DIR)/gds.log 2>&1
	if $(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ANTENNA_CASE_DIR)/no_diodes.gds \
	    ANTENNA_DIR=$(ANTENNA_CASE_DIR); then \
	    echo "antenna case: FAIL, the check passed a layout without its SRAM diodes"; exit 1; \
	elif grep -q '^antenna violations [1-9]' $(ANTENNA_CASE_DIR)/summary.txt 2> /dev/null; then \
	    echo "antenna case: PASS, the check failed the layout without its SRAM diodes"; \
	else \
	    echo "antenna case: FAIL, the check failed without counting a violation"; exit 1; \
	fi
