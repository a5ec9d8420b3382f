# ==============================================================================
# analysis.mk
# Hold cells and the room for the late change
# ==============================================================================

# Both read the routed DEF as it stands and run no flow stage.
ANALYSIS_DEF ?= $(RESULTS)/6_eco.def
ANALYSIS_DIR ?= build/analysis

.PHONY: hold-cells hold-cells-fails check-eco-room check-eco-room-fails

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

# ------------------------------------------------------------------------------
# Room for the late change
# ------------------------------------------------------------------------------
check-eco-room: $(ANALYSIS_DEF)
	@mkdir -p $(ANALYSIS_DIR)
	ROUTED_DEF=$(ANALYSIS_DEF) ECO_ROOM_REPORT=$(ANALYSIS_DIR)/eco_room.rpt \
	    $(OPENROAD) -exit -no_init scripts/check_eco_room.tcl 2>&1 | tee $(ANALYSIS_DIR)/eco_room.log

# A distance of zero leaves the control register no site and no leaf.
check-eco-room-fails: $(ANALYSIS_DEF)
	@mkdir -p $(ANALYSIS_DIR)
	@if ROUTED_DEF=$(ANALYSIS_DEF) CHECK_ECO_DISTANCE=0 ECO_ROOM_REPORT=$(ANALYSIS_DIR)/eco_room_fails.rpt \
	    $(OPENROAD) -exit -no_init scripts/check_eco_room.tcl > $(ANALYSIS_DIR)/eco_room_fails.log 2>&1; then \
	    echo "check-eco-room passed a distance of zero"; exit 1; \
	else \
	    grep -m1 "FAIL sites host" $(ANALYSIS_DIR)/eco_room_fails.log; \
	    grep -m1 "FAIL leaf host" $(ANALYSIS_DIR)/eco_room_fails.log; \
	fi
