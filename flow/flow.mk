# Layout flow through detailed placement

PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/syn/dmx_top.synth.v
PNR_SDC_FILES ?= constraints/dmx_top.func.sdc constraints/dmx_top.common.sdc
PNR_SDC := $(firstword $(PNR_SDC_FILES))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PNR_PICTURE ?= $(PNR_DIR)/6_dplace.png
PNR_PICTURE_WIDTH ?= 600

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PNR_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
PNR_KIT := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/setRC.tcl \
	$(foreach sram,$(PNR_SRAMS),$(SRAM_DIR)/lef/$(sram).lef $(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
PNR_COMMON := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/settings.tcl $(PNR_KIT) $(PNR_SDC_FILES)

# Run one stage: $(1) script, $(2) stage name
define pnr_stage
	@test -n "$(PNR_TOOL)" || { echo "flow.mk: PNR_TOOL is not set"; exit 1; }
	@mkdir -p $(PNR_DIR)/logs
	@echo "pnr: $(2)"
	PNR_OUT=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    /usr/bin/time -f "pnr: $(2) took %e s, %M kB" $(PNR_TOOL) $(1) 2>&1 | tee $(PNR_DIR)/logs/$(2).log
endef

.PHONY: pnr-floorplan pnr-gplace pnr-place pnr-check pnr-picture pnr-loop pnr-clean

pnr-floorplan: $(PNR_DIR)/1_floorplan.odb
pnr-gplace: $(PNR_DIR)/4_gplace.odb
pnr-place: $(PNR_DIR)/6_dplace.odb

# A stage reruns when the hash of one of its inputs changes, not its date.
# The stamp macro comes from the top Makefile.
$(PNR_DIR)/%.inputs: FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(firstword $(PNR_TOOL)) --version 2>&1 || true)

$(PNR_DIR)/1_floorplan.inputs: $(FLOW_DIR)/floorplan.tcl $(PNR_COMMON) $(PNR_NETLIST)
$(PNR_DIR)/2_scan.inputs: $(FLOW_DIR)/scan_swap.tcl $(PNR_COMMON) $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/3_pdn.inputs: $(FLOW_DIR)/pdn.tcl $(PNR_COMMON) $(PNR_DIR)/2_scan.odb
$(PNR_DIR)/4_gplace.inputs: $(FLOW_DIR)/global_place.tcl $(PNR_COMMON) $(PNR_DIR)/3_pdn.odb
$(PNR_DIR)/5_stitch.inputs: $(FLOW_DIR)/scan_stitch.tcl $(PNR_COMMON) $(PNR_DIR)/4_gplace.odb
$(PNR_DIR)/6_dplace.inputs: $(FLOW_DIR)/detail_place.tcl $(PNR_COMMON) $(PNR_DIR)/5_stitch.odb

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.inputs
	$(call pnr_stage,$(FLOW_DIR)/floorplan.tcl,1_floorplan)
$(PNR_DIR)/2_scan.odb: $(PNR_DIR)/2_scan.inputs
	$(call pnr_stage,$(FLOW_DIR)/scan_swap.tcl,2_scan)
$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/3_pdn.inputs
	$(call pnr_stage,$(FLOW_DIR)/pdn.tcl,3_pdn)
$(PNR_DIR)/4_gplace.odb: $(PNR_DIR)/4_gplace.inputs
	$(call pnr_stage,$(FLOW_DIR)/global_place.tcl,4_gplace)
$(PNR_DIR)/5_stitch.odb: $(PNR_DIR)/5_stitch.inputs
	$(call pnr_stage,$(FLOW_DIR)/scan_stitch.tcl,5_stitch)
$(PNR_DIR)/6_dplace.odb: $(PNR_DIR)/6_dplace.inputs
	$(call pnr_stage,$(FLOW_DIR)/detail_place.tcl,6_dplace)

# Hold the placed design to the floorplan and scan targets
pnr-check: $(PNR_DIR)/6_dplace.odb
	python3 $(FLOW_DIR)/check_floorplan.py --settings $(FLOW_DIR)/settings.tcl \
	    --floorplan $(PNR_DIR)/1_floorplan.def --placed $(PNR_DIR)/6_dplace.def \
	    --lef $(filter %.lef,$(PNR_KIT))
	python3 tests/flow/run_cases.py --placed $(PNR_DIR)/6_dplace.def --floorplan $(PNR_DIR)/1_floorplan.def \
	    --lef $(filter %.lef,$(PNR_KIT))

# Draw the placed layout with the open OpenROAD
pnr-picture: $(PNR_PICTURE)
$(PNR_PICTURE): $(PNR_DIR)/6_dplace.odb $(FLOW_DIR)/picture.tcl
	@mkdir -p $(PNR_DIR)/logs
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    PICTURE_DEF=$(PNR_DIR)/6_dplace.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PNR_PICTURE_WIDTH) \
	    openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1
	@test -s $@ || { echo "pnr: no picture, see $(PNR_DIR)/logs/picture.log"; exit 1; }

pnr-clean:
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/*.inputs $(PNR_DIR)/*.rpt $(PNR_DIR)/*.png $(PNR_DIR)/logs

# Report the section loop and first-stage slack of the placed design
pnr-loop: $(PNR_DIR)/6_dplace.odb
	$(call pnr_stage,$(FLOW_DIR)/report_loop.tcl,6_dplace_loop)
	head -12 $(PNR_DIR)/6_dplace_loop.rpt
