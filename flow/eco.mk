# Revision B layout change on the routed base

ECO_DIR ?= build/eco
ECO_BASE_DIR ?= $(PNR_DIR)
ECO_BASE_NETLIST ?= build/syn/$(TOP).synth.v
ECO_REVISED_NETLIST ?= build/rev_b/syn/$(TOP).synth.v
ECO_SCRIPT_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/eco
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(PNR_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

.PHONY: eco eco-patch eco-route eco-clean

eco: $(ECO_DIR)/dmx_top.final.gds
eco-patch: $(ECO_DIR)/patch.tcl
eco-route: $(ECO_DIR)/10_finish.odb

# Synthesize revision B in a make of its own, which decides by its stamps
# whether anything is to be done
ifneq ($(REVISION),B)
$(ECO_REVISED_NETLIST): FORCE
	$(MAKE) --no-print-directory synth REVISION=B
endif

# Revision B's own make builds the base the same way, so that it can start
# from a clean checkout
ifeq ($(REVISION),B)
$(ECO_BASE_NETLIST): FORCE
	$(MAKE) --no-print-directory synth REVISION=A
endif

$(ECO_DIR)/%.inputs: FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(firstword $(PNR_TOOL)) --version 2>&1 || true)

$(ECO_DIR)/cone.inputs: $(ECO_SCRIPT_DIR)/find_changes.py scripts/gate_netlist.py $(ECO_BASE_NETLIST) \
	$(ECO_REVISED_NETLIST) $(ECO_BASE_DIR)/dmx_top.final.v $(ECO_LIBERTY)
$(ECO_DIR)/mapped.inputs: $(TOOLS_DIR)/spare_map.tcl $(TOOLS_DIR)/spares.mk $(FLOW_DIR)/settings.tcl $(ECO_DIR)/cone.json $(ECO_LIBERTY)
$(ECO_DIR)/patch.inputs: $(ECO_SCRIPT_DIR)/spare_patch.py scripts/gate_netlist.py $(ECO_DIR)/mapped.v $(ECO_DIR)/cone.json
$(ECO_DIR)/10_finish.inputs: $(ECO_SCRIPT_DIR)/eco.tcl $(ECO_SCRIPT_DIR)/netlist_edit.tcl $(ECO_SCRIPT_DIR)/spare_edit.tcl $(PNR_ROUTE_COMMON) \
	$(ECO_DIR)/patch.tcl $(ECO_BASE_DIR)/10_finish.odb
$(ECO_DIR)/gds.inputs: $(FLOW_DIR)/gds.py $(PNR_GDS_KIT) $(ECO_DIR)/10_finish.odb

# Spare logic types, read from the cluster in the layout settings
ECO_SPARE_TYPES = $(shell sed -n '/^set spare_cluster {/,/^}/p' $(FLOW_DIR)/settings.tcl \
	| grep -v -e flop -e clock_gate | grep -o 'sg13g2_[a-z0-9_]*')

# Compare the revisions register by register and write the copied cones
$(ECO_DIR)/cone.json: $(ECO_DIR)/cone.inputs
	@mkdir -p $(ECO_DIR)/logs
	python3 $(ECO_SCRIPT_DIR)/find_changes.py --base $(ECO_BASE_NETLIST) --revised $(ECO_REVISED_NETLIST) \
	    --base-registers $(dir $(ECO_BASE_NETLIST))registers.tsv \
	    --revised-registers $(dir $(ECO_REVISED_NETLIST))registers.tsv \
	    --layout $(ECO_BASE_DIR)/dmx_top.final.v --liberty $(ECO_LIBERTY) \
	    --patch $(ECO_DIR)/copied.tcl --report $(ECO_DIR)/changes.txt --cone $(ECO_DIR)/cone \
	    2>&1 | tee $(ECO_DIR)/logs/patch.log

# Map the cones onto the spare types alone
$(ECO_DIR)/mapped.v: $(ECO_DIR)/mapped.inputs
	@test -n "$(ECO_SPARE_TYPES)" || { echo "eco.mk: no spare types in the layout settings"; exit 1; }
	$(call map_to_spares,$(firstword $(ECO_LIBERTY)),$(ECO_DIR)/cone.v,$@,$(ECO_SPARE_TYPES))

# Write the patch on spare types
$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch.inputs
	python3 $(ECO_SCRIPT_DIR)/spare_patch.py --cone $(ECO_DIR)/cone.json --mapped $(ECO_DIR)/mapped.v \
	    --liberty $(ECO_LIBERTY) --allowed $(ECO_SPARE_TYPES) --patch $@ --report $(ECO_DIR)/spare_changes.txt \
	    2>&1 | tee -a $(ECO_DIR)/logs/patch.log
	@test -s $@ || { echo "eco.mk: no patch written"; exit 1; }

# Edit, place and route the change on the base database
$(ECO_DIR)/10_finish.odb: $(ECO_DIR)/10_finish.inputs
	@test -n "$(PNR_TOOL)" || { echo "eco.mk: PNR_TOOL is not set"; exit 1; }
	@mkdir -p $(ECO_DIR)/logs
	@echo "eco: edit and route"
	PNR_OUT=$(ECO_DIR) PNR_SDC=$(PNR_SDC) PNR_SHIFT_SDC=$(PNR_SHIFT_SDC) PNR_HOOKS=$(PNR_HOOKS) \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) ECO_BASE=$(ECO_BASE_DIR) ECO_PATCH=$(ECO_DIR)/patch.tcl \
	    /usr/bin/time -f "eco: edit and route took %e s, %M kB" $(PNR_TOOL) $(ECO_SCRIPT_DIR)/eco.tcl 2>&1 \
	    | tee $(ECO_DIR)/logs/eco.log

# Stream the ECO's final DEF as the base's gds target does
$(ECO_DIR)/dmx_top.final.gds: $(ECO_DIR)/gds.inputs
	@echo "eco: gds"
	/usr/bin/time -f "eco: gds took %e s, %M kB" klayout -zz -r $(FLOW_DIR)/gds.py \
	    -rd def_file=$(ECO_DIR)/dmx_top.final.def -rd out=$@ -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	    -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lefs="$(filter %.lef,$(PNR_KIT))" \
	    -rd gds="$(filter %.gds,$(PNR_GDS_KIT))" 2>&1 | tee $(ECO_DIR)/logs/gds.log
	@test -s $@ || { echo "eco: no GDS, see $(ECO_DIR)/logs/gds.log"; exit 1; }

eco-clean:
	rm -rf $(ECO_DIR)/*.odb $(ECO_DIR)/*.def $(ECO_DIR)/*.v $(ECO_DIR)/*.inputs $(ECO_DIR)/*.rpt \
	    $(ECO_DIR)/*.gds $(ECO_DIR)/*.spef $(ECO_DIR)/*.txt $(ECO_DIR)/*.tcl $(ECO_DIR)/*.json $(ECO_DIR)/logs

# Manifest of revision B's layout as released, and the check that a rebuild repeats it
ECO_MANIFEST ?= eco/revision_b.sha256
ECO_TITLE ?= the metal-only revision B layout
eco_files = routed=$(ECO_DIR)/dmx_top.final.v def=$(ECO_DIR)/dmx_top.final.def gds=$(ECO_DIR)/dmx_top.final.gds

.PHONY: eco-manifest eco-check
eco-manifest: $(ECO_DIR)/dmx_top.final.gds
	python3 $(FLOW_DIR)/base_manifest.py write --manifest $(ECO_MANIFEST) \
	    --title "$(ECO_TITLE)" --target "make eco-manifest" $(eco_files)

eco-check:
	python3 $(FLOW_DIR)/base_manifest.py check --manifest $(ECO_MANIFEST) $(eco_files)

# Layers that revision B's GDS changes against revision A's: the masks of a respin
.PHONY: eco-masks
eco-masks: $(ECO_DIR)/dmx_top.final.gds
	klayout -zz -r scripts/compare_gds.py -rd first=$(ECO_BASE_DIR)/dmx_top.final.gds \
	    -rd second=$(ECO_DIR)/dmx_top.final.gds -rd layer_names=$(PLATFORM_DIR)/sg13g2.lyp \
	    -rd report=$(ECO_DIR)/masks.txt
