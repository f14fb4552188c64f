# Spare mapping command

# Map a cone onto the spare cell types: $(1) Liberty, $(2) cone, $(3) netlist, $(4) allowed cells
define map_to_spares
	set -o pipefail; $(SYNTH_TOOL) $(TOOLS_DIR)/spare_map.tcl $(1) $(2) $(3) "$(4)" $(TOOL_THREADS) 2>&1 \
	    | tee $(dir $(3))logs/spare_map.log
endef
