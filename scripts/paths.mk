# Worst paths by class and clock insertion on the sign-off's parasitics

PATHS_DIR ?= $(BUILD)/paths
PATHS_SIGNOFF := $(PATHS_DIR)/signoff
PATHS_LAYOUT := $(PATHS_SIGNOFF)/layout/final.def
PATHS_MODES = func:$(FUNC_SDC) shift:$(SHIFT_SDC)
PATHS_COUNT ?= 3
PATHS_JOBS ?= 4
PATHS_LIMITS = $(shell sed -n 's/^include = "\(.*\)"$$/\1/p' $(SIGNOFF_CONFIG))

# Cell corner, SRAM corner and the check reported there: setup at slow, hold at fast
PATHS_CORNERS := slow_1p08V_125C:slow_1p08V_125C:max fast_1p32V_m40C:fast_1p32V_m55C:min

# The classes are timed in the open OpenROAD that sign-off runs. The router's own timer took the output
# budgets against another clock arrival, 0.10 ns tighter than sign-off on sb2_i[14] at the slow corner.
PATHS_TIMER ?= openroad -no_splash -no_init -threads $(TOOL_THREADS) -exit

.PHONY: paths paths-signoff paths-cases

# Time the routed layout with the sign-off command, which writes its own parasitics for each corner.
# Its verdict is printed but does not stop the class reports, which matter most when it fails.
$(PATHS_DIR)/signoff_inputs.sha256: FORCE
	$(call stamp,$@,$(PNR_DIR)/$(TOP).final.def $(FUNC_SDC) $(SHIFT_SDC) $(COMMON_SDC) $(SIGNOFF_CONFIG) $(PATHS_LIMITS),echo slack)

$(PATHS_DIR)/signoff.sha256: $(PATHS_DIR)/signoff_inputs.sha256
	@echo "paths: sign-off slack run into $(PATHS_SIGNOFF)"
	signoff run $(SIGNOFF_CONFIG) --only slack --out $(PATHS_SIGNOFF) -j $(PATHS_JOBS) > $(PATHS_DIR)/signoff.log 2>&1 || true
	@grep -E '^(PASS|FAIL|figures|SIGNOFF)' $(PATHS_DIR)/signoff.log || { tail -5 $(PATHS_DIR)/signoff.log; exit 1; }
	@for entry in $(PATHS_CORNERS); do \
	    corner=$${entry%%:*}; \
	    test -s $(PATHS_SIGNOFF)/parasitics/$$corner.spef || { echo "paths: the sign-off run wrote no parasitics for $$corner"; exit 1; }; \
	done
	@test -s $(PATHS_LAYOUT) || { echo "paths: the sign-off run left no layout in $(PATHS_LAYOUT)"; exit 1; }
	cp $< $@

paths-signoff: $(PATHS_DIR)/signoff.sha256

# Run the class report and the clock report in one session each per mode and corner
paths: $(PATHS_DIR)/signoff.sha256
	@failed=0; \
	rm -f $(PATHS_DIR)/summary.txt; \
	echo "paths: clock lines give the clock, pins, count, first and last late arrival, mean late arrival, skew and first early arrival (ns)"; \
	for mode_entry in $(PATHS_MODES); do \
	    mode=$${mode_entry%%:*}; sdc=$${mode_entry#*:}; \
	    for entry in $(PATHS_CORNERS); do \
	        corner=$${entry%%:*}; rest=$${entry#*:}; sram_corner=$${rest%%:*}; checks=$${rest#*:}; \
	        out=$(PATHS_DIR)/$${mode}_$$corner; spef=$(PATHS_SIGNOFF)/parasitics/$$corner.spef; \
	        rm -rf $$out; mkdir -p $$out; \
	        echo "paths: classes in $$mode at $$corner ($$checks)"; \
	        if PATHS_DEF=$(PATHS_LAYOUT) PATHS_SPEF=$$spef PATHS_SDC=$$sdc PATHS_MODE=$$mode PATHS_CORNER=$$corner \
	            PATHS_SRAM_CORNER=$$sram_corner PATHS_CHECKS="$$checks" PATHS_OUT=$$out PATHS_COUNT=$(PATHS_COUNT) \
	            PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	            $(PATHS_TIMER) scripts/path_classes.tcl > $$out/classes.log 2>&1; then :; else \
	            failed=$$((failed + 1)); echo "paths: classes in $$mode at $$corner FAILED, see $$out/classes.log"; fi; \
	        grep -E '^paths: (class|PASS|FAIL)' $$out/classes.log | tee -a $(PATHS_DIR)/summary.txt || true; \
	        echo "paths: clocks in $$mode at $$corner"; \
	        if CLOCK_DEF=$(PATHS_LAYOUT) CLOCK_CORNER=$$corner CLOCK_SRAM_CORNER=$$sram_corner CLOCK_SDC=$$sdc \
	            CLOCK_SPEF=$$spef CLOCK_REPORT=$$out/clocks.txt PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	            $(PNR_TOOL) scripts/clock_report.tcl > $$out/clocks.log 2>&1 \
	            && grep -qx end $$out/clocks.txt && grep -q '^insertion clk ' $$out/clocks.txt \
	            && grep -q '^insertion fab_clk ' $$out/clocks.txt; then \
	            sed -n "s/^insertion /paths: clocks $$mode $$corner /p" $$out/clocks.txt | tee -a $(PATHS_DIR)/summary.txt; \
	        else \
	            failed=$$((failed + 1)); echo "paths: clocks in $$mode at $$corner FAILED, see $$out/clocks.log"; \
	        fi; \
	    done; \
	done; \
	grep '^figures' $(PATHS_DIR)/signoff.log | sed 's/^/paths: sign-off /' | tee -a $(PATHS_DIR)/summary.txt; \
	echo "paths: $$failed sessions failed, summary in $(PATHS_DIR)/summary.txt"; \
	test $$failed -eq 0

# The class report must fail on a missing parasitics file and on the shift constraints read as the functional mode
paths-cases: $(PATHS_DIR)/signoff.sha256
	@rm -rf $(PATHS_DIR)/cases; \
	failed=0; \
	for entry in "missing_spef:func:$(FUNC_SDC):$(PATHS_DIR)/cases/none.spef:cannot read the parasitics" \
	    "wrong_mode:func:$(SHIFT_SDC):$(PATHS_SIGNOFF)/parasitics/slow_1p08V_125C.spef:FAILED: no path matches"; do \
	    IFS=: read -r name mode sdc spef expected <<< "$$entry"; \
	    out=$(PATHS_DIR)/cases/$$name; mkdir -p $$out; \
	    echo "paths cases: $$name"; \
	    if PATHS_DEF=$(PATHS_LAYOUT) PATHS_SPEF=$$spef PATHS_SDC=$$sdc PATHS_MODE=$$mode PATHS_CORNER=slow_1p08V_125C \
	        PATHS_CHECKS=max PATHS_OUT=$$out PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	        $(PATHS_TIMER) scripts/path_classes.tcl > $$out/classes.log 2>&1; then \
	        echo "paths cases: $$name passed, but must fail"; failed=$$((failed + 1)); \
	    elif grep -q -F "$$expected" $$out/classes.log; then \
	        grep -m 3 -F "$$expected" $$out/classes.log; echo "paths cases: $$name failed as it must"; \
	    else \
	        tail -3 $$out/classes.log; echo "paths cases: $$name failed without '$$expected'"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0

# Quick setup classes of a layout on the router's own parasitics, to compare attempts before sign-off
PATHS_QUICK_DIR ?= $(PNR_DIR)/classes
.PHONY: paths-quick
paths-quick: $(PNR_DIR)/$(TOP).final.def
	@rm -rf $(PATHS_QUICK_DIR); mkdir -p $(PATHS_QUICK_DIR)
	PATHS_DEF=$(PNR_DIR)/$(TOP).final.def PATHS_SPEF=$(PNR_DIR)/$(TOP).final.spef PATHS_SDC=$(FUNC_SDC) PATHS_MODE=func \
	    PATHS_CORNER=slow_1p08V_125C PATHS_SRAM_CORNER=slow_1p08V_125C PATHS_CHECKS=max PATHS_OUT=$(PATHS_QUICK_DIR) \
	    PATHS_COUNT=$(PATHS_COUNT) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(PATHS_TIMER) scripts/path_classes.tcl > $(PATHS_QUICK_DIR)/classes.log 2>&1 \
	    || { tail -5 $(PATHS_QUICK_DIR)/classes.log; exit 1; }
	@grep -E '^paths: class' $(PATHS_QUICK_DIR)/classes.log

# An attempt judged at global route: the setup classes on the parasitics
# estimated from its global routes, and its congestion map. Neither needs
# a routed layout, and neither rebuilds or changes the stage's database,
# so that a saved attempt can be read with PNR_DIR.
GROUTE_DIR ?= $(PNR_DIR)/groute_judged
.PHONY: paths-groute congestion-map
paths-groute:
	@test -s $(PNR_DIR)/8_groute.odb || { echo "paths: no global route in $(PNR_DIR)"; exit 1; }
	@rm -rf $(GROUTE_DIR)/classes; mkdir -p $(GROUTE_DIR)/classes
	PNR_OUT=$(PNR_DIR) PNR_SDC=$(FUNC_SDC) PNR_GRADE_SETTINGS=$(PNR_GRADE_SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    GROUTE_STAGE=8_groute GROUTE_SPEF=$(GROUTE_DIR)/8_groute.spef GROUTE_DEF=$(GROUTE_DIR)/8_groute.def \
	    $(PNR_TOOL) scripts/groute_parasitics.tcl > $(GROUTE_DIR)/parasitics.log 2>&1 \
	    || { tail -5 $(GROUTE_DIR)/parasitics.log; exit 1; }
	@grep -qx 'groute parasitics: done' $(GROUTE_DIR)/parasitics.log || { tail -5 $(GROUTE_DIR)/parasitics.log; exit 1; }
	PATHS_DEF=$(GROUTE_DIR)/8_groute.def PATHS_SPEF=$(GROUTE_DIR)/8_groute.spef PATHS_SDC=$(FUNC_SDC) PATHS_MODE=func \
	    PATHS_CORNER=slow_1p08V_125C PATHS_SRAM_CORNER=slow_1p08V_125C PATHS_CHECKS=max PATHS_OUT=$(GROUTE_DIR)/classes \
	    PATHS_COUNT=$(PATHS_COUNT) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(PATHS_TIMER) scripts/path_classes.tcl > $(GROUTE_DIR)/classes/classes.log 2>&1 \
	    || { tail -5 $(GROUTE_DIR)/classes/classes.log; exit 1; }
	@grep -E '^paths: class' $(GROUTE_DIR)/classes/classes.log

congestion-map:
	@test -s $(PNR_DIR)/8_groute_congestion.rpt || { echo "congestion map: no congestion report in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(GROUTE_DIR)
	python3 scripts/congestion_map.py --def $(PNR_DIR)/8_groute.def \
	    $(foreach macro,$(MACROS),--lef $(SRAM_DIR)/lef/$(macro).lef) \
	    --report $(PNR_DIR)/8_groute_congestion.rpt --out $(GROUTE_DIR)/congestion.png
