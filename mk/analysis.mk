# ==============================================================================
# analysis.mk
# Hold delay cells of the routed layout
# ==============================================================================

# The analysis reads the routed DEF as it stands and runs no flow stage.
ANALYSIS_DEF ?= $(RESULTS)/6_eco.def
ANALYSIS_DIR ?= build/analysis

.PHONY: hold-cells hold-cells-fails

# ------------------------------------------------------------------------------
# Hold delay cells
# ------------------------------------------------------------------------------
hold-cells: $(ANALYSIS_DEF)
	@mkdir -p $(ANALYSIS_DIR)
	ROUTED_DEF=$(ANALYSIS_DEF) HOLD_REPORT=$(ANALYSIS_DIR)/hold_cells.rpt \
	    $(OPENROAD) -exit -no_init scripts/hold_cells.tcl 2>&1 | tee $(ANALYSIS_DIR)/hold_cells.log

# A name pattern that no cell matches must fail.
hold-cells-fails: $(ANALYSIS_DEF)
	@mkdir -p $(ANALYSIS_DIR)
	@if ROUTED_DEF=$(ANALYSIS_DEF) HOLD_REPORT=$(ANALYSIS_DIR)/hold_cells_fails.rpt \
	    HOLD_CELL_PATTERN='^no_such_cell$$' \
	    $(OPENROAD) -exit -no_init scripts/hold_cells.tcl > $(ANALYSIS_DIR)/hold_cells_fails.log 2>&1; then \
	    echo "hold-cells passed a layout without hold cells"; exit 1; \
	else \
	    grep -m1 "FAIL cells" $(ANALYSIS_DIR)/hold_cells_fails.log; \
	fi
