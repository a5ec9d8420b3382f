# ==============================================================================
# spares.mk
# Spare pools and the spare cell check
# ==============================================================================

SPARE_DIR        ?= build/spares
SPARE_CELLS      ?= build/leaky/reports/leaky_size.rpt
SPARE_CELLS_DEF  ?= build/leaky/7_leaky.def
SPARE_METAL_GRAFT ?= build/eco_metal/graft.tcl
SPARE_POOLS      := flow/spare_pools.tcl
SPARE_LEFS        = $(GDS_LEFS)

.PHONY: spare-pools check-spare-pools check-spare-pools-fails

# ------------------------------------------------------------------------------
# Pools
# ------------------------------------------------------------------------------
# The pools are sized from the leaky revision's cell list and the metal-only
# graft as they stand in the build; neither target builds them. The committed
# pools come from the leaky revision on the release-1.1 base (303 cells).
spare_pools = python3 scripts/spare_pools.py --cells $(1) --def $(SPARE_CELLS_DEF) \
    --lef $(SPARE_LEFS) --metal-graft $(SPARE_METAL_GRAFT) --tcl $(2) --report $(3)

spare-pools: $(SPARE_METAL_GRAFT)
	@mkdir -p $(SPARE_DIR)
	$(call spare_pools,$(SPARE_CELLS),$(SPARE_POOLS),$(SPARE_DIR)/spare_pools.rpt)

check-spare-pools: $(SPARE_METAL_GRAFT)
	@mkdir -p $(SPARE_DIR)
	$(call spare_pools,$(SPARE_CELLS),$(SPARE_DIR)/spare_pools.tcl,$(SPARE_DIR)/spare_pools.rpt)
	@if ! cmp -s $(SPARE_POOLS) $(SPARE_DIR)/spare_pools.tcl; then \
	    diff $(SPARE_POOLS) $(SPARE_DIR)/spare_pools.tcl || true; \
	    echo "FAIL spare_pools: $(SPARE_POOLS) differs from the pools of $(SPARE_CELLS)"; exit 1; \
	fi
	@echo "PASS spare_pools: $(SPARE_POOLS) is the generator's output for $(SPARE_CELLS)"

# A cell list with a cell that maps onto no spare type must fail.
check-spare-pools-fails: $(SPARE_METAL_GRAFT)
	@mkdir -p $(SPARE_DIR)
	sed -f tests/cases/spare_unmapped_cell.sed $(SPARE_CELLS) > $(SPARE_DIR)/unmapped_cells.rpt
	@if cmp -s $(SPARE_CELLS) $(SPARE_DIR)/unmapped_cells.rpt; then \
	    echo "tests/cases/spare_unmapped_cell.sed changed nothing in $(SPARE_CELLS)"; exit 1; fi
	@if $(call spare_pools,$(SPARE_DIR)/unmapped_cells.rpt,$(SPARE_DIR)/unmapped.tcl,$(SPARE_DIR)/unmapped.rpt) \
	    > $(SPARE_DIR)/unmapped.log 2>&1; then \
	    echo "spare_pools.py passed a cell that maps onto no spare type"; exit 1; \
	else \
	    grep -m1 "FAIL" $(SPARE_DIR)/unmapped.log; \
	fi

# ------------------------------------------------------------------------------
# Spare cells of the routed layout
# ------------------------------------------------------------------------------
SPARE_DEF        ?= $(RESULTS)/6_eco.def
SPARE_PLAN       ?= $(REPORTS)/spares.rpt
SPARE_CLUSTER    ?= c1_20
SPARE_PICTURE_RESOLUTION ?= 3.0

.PHONY: check-spares check-spares-fails

spare_check = python3 scripts/check_spares.py --def $(1) --lef $(SPARE_LEFS) --settings $(SETTINGS) \
    --pools $(SPARE_POOLS) --plan $(SPARE_PLAN) --report $(2)

check-spares: eco
	@mkdir -p $(SPARE_DIR)
	$(call spare_check,$(SPARE_DEF),$(SPARE_DIR)/check_spares.rpt) 2>&1 | tee $(SPARE_DIR)/check_spares.log

# A layout without one cluster and one with a spare's output on a net of the
# design must fail.
check-spares-fails: eco
	@mkdir -p $(SPARE_DIR)
	python3 tests/cases/spare_bad_layouts.py --def $(SPARE_DEF) --cluster $(SPARE_CLUSTER) \
	    --removed $(SPARE_DIR)/cluster_removed.def --driven $(SPARE_DIR)/output_driven.def
	@if $(call spare_check,$(SPARE_DIR)/cluster_removed.def,$(SPARE_DIR)/cluster_removed.rpt) \
	    > $(SPARE_DIR)/cluster_removed.log 2>&1; then \
	    echo "check-spares passed a layout without cluster $(SPARE_CLUSTER)"; exit 1; \
	else \
	    grep -m1 "FAIL inventory" $(SPARE_DIR)/cluster_removed.log; \
	fi
	@if $(call spare_check,$(SPARE_DIR)/output_driven.def,$(SPARE_DIR)/output_driven.rpt) \
	    > $(SPARE_DIR)/output_driven.log 2>&1; then \
	    echo "check-spares passed a layout with a spare driving a net"; exit 1; \
	else \
	    grep -m1 "FAIL open_outputs" $(SPARE_DIR)/output_driven.log; \
	fi

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# The routed base with every spare cell marked, signal wires left out. The
# GUI's session writes no picture of the whole layout unless it is given the
# die as the area.
SPARE_PICTURE_AREA ?= 0 0 1168.8 4675.2

.PHONY: spare-picture
spare-picture: eco
	@mkdir -p $(SPARE_DIR)
	sed -n 's/^ *- \(spare_[^ ]*\) sg13g2_.*/\1/p' $(SPARE_DEF) | sed 's/\\//g' > $(SPARE_DIR)/spare_cells.txt
	@[ -s $(SPARE_DIR)/spare_cells.txt ] || { echo "no spare cell in $(SPARE_DEF)"; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_CELLS_ONLY=1 PICTURE_DEF=$(SPARE_DEF) \
	    PICTURE_PNG=$(SPARE_DIR)/spares.png PICTURE_HIGHLIGHT=$(SPARE_DIR)/spare_cells.txt \
	    PICTURE_RESOLUTION=$(SPARE_PICTURE_RESOLUTION) PICTURE_AREA="$(SPARE_PICTURE_AREA)" \
	    $(OPENROAD) -gui -no_init flow/picture_gui.tcl 2>&1 | tee $(SPARE_DIR)/picture.log
	@if grep -q "Failed to write image" $(SPARE_DIR)/picture.log || [ ! -s $(SPARE_DIR)/spares.png ]; then \
	    echo "spare-picture: no picture written"; exit 1; fi
	@echo "spare-picture: $(SPARE_DIR)/spares.png"
