# ==============================================================================
# eco_metal.mk
# Metal-only revision of the leaky change on the base's spares
# ==============================================================================

include tools/eco_metal.mk

# The revision reads the leaky revision's patched sources and synthesis,
# which leaky.mk builds; this file is read ahead of it, so the paths are
# spelled out here.
METAL_BASE_DIR     ?= build/flow
METAL_BASE_SYNTH   ?= build/synth/kilmar_css.v
METAL_RTL_LIST     := build/leaky/src/rtl_files.f
METAL_NETLIST      := build/leaky/synth/kilmar_css.v
METAL_SDC          := build/leaky/src/constraints/kilmar_css_func.sdc
METAL_SDC_DIR      := build/leaky/src/constraints

METAL_DIR          := build/eco_metal
METAL_REPORTS      := $(METAL_DIR)/reports
METAL_LOGS         := $(METAL_DIR)/logs
METAL_STAMPS       := $(METAL_DIR)/stamps
METAL_CHECKS       := $(METAL_DIR)/checks
METAL_DB           := $(METAL_DIR)/7_metal.odb
METAL_DEF          := $(METAL_DIR)/7_metal.def
METAL_GDS          := $(METAL_DIR)/final.gds
METAL_GRAFT        := $(METAL_DIR)/graft.tcl
METAL_CFG          := signoff/$(DESIGN)_eco_metal.toml

# Spare types of the base, one of each in every cluster
METAL_SPARE_GATES  := sg13g2_inv_2 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xor2_1 \
                      sg13g2_xnor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_dlygate4sd3_1
PYTHON_EXE         ?= python3
METAL_LIBERTY      := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
METAL_MAX_FANOUT   := $(shell sed -n 's/^\s*default_max_fanout\s*:\s*\([0-9]*\).*/\1/p' $(METAL_LIBERTY) | head -1)

define metal_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Pieces and graft
# ------------------------------------------------------------------------------
METAL_PIECE_SOURCE := eco/leaky_pieces.sv
METAL_PIECE_PERIOD ?= 4.0
METAL_PIECE_NAMES   = $(shell sed -n 's/^module \([a-z_]*\).*/\1/p' $(METAL_PIECE_SOURCE))
METAL_PIECES        = $(patsubst %,$(METAL_DIR)/pieces/%.v,$(METAL_PIECE_NAMES))

$(METAL_STAMPS)/pieces.sha: $(METAL_PIECE_SOURCE) $(METAL_TOOL_FILES) flow/settings.tcl FORCE
	$(call metal_stamp,$(METAL_PIECE_PERIOD) $(METAL_SPARE_GATES) $(METAL_MAX_FANOUT))

$(METAL_DIR)/pieces/%.v: $(METAL_STAMPS)/pieces.sha
	@mkdir -p $(@D)
	@[ -n "$(METAL_MAX_FANOUT)" ] || { echo "no default_max_fanout in $(METAL_LIBERTY)"; exit 1; }
	$(call run_spare_piece_synth,$@,$*,$(METAL_PIECE_PERIOD),$(METAL_PIECE_SOURCE),$(METAL_SPARE_GATES),$(METAL_MAX_FANOUT)) \
	    > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }

# The all-layer graft's lists, restated in spare types
$(METAL_STAMPS)/graft.sha: $(METAL_BASE_SYNTH) $(METAL_NETLIST) $(METAL_PIECES) scripts/leaky_graft.py \
                           scripts/eco_metal_cells.py FORCE
	$(call metal_stamp,$(METAL_SPARE_GATES))

$(METAL_GRAFT): $(METAL_STAMPS)/graft.sha
	@mkdir -p $(METAL_REPORTS)
	python3 scripts/leaky_graft.py --base $(METAL_BASE_SYNTH) --new $(METAL_NETLIST) \
	    --liberty $(METAL_LIBERTY) --pieces $(METAL_PIECE_SOURCE) --piece-netlists $(METAL_PIECES) \
	    --tcl $(METAL_DIR)/graft_pieces.tcl --report $(METAL_REPORTS)/graft.rpt
	python3 scripts/eco_metal_cells.py --graft $(METAL_DIR)/graft_pieces.tcl --liberty $(METAL_LIBERTY) \
	    --masters $(METAL_SPARE_GATES) --tcl $@ --report $(METAL_REPORTS)/cells.rpt

.PHONY: eco-metal-graft
eco-metal-graft: $(METAL_GRAFT)

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------
# A stage that fails leaves no database behind, so that make runs it again.
METAL_ECO_IN = $(METAL_BASE_DIR)/6_eco.odb $(METAL_GRAFT) $(METAL_SDC) $(FLOW_COMMON) $(METAL_TOOL_FILES) \
               flow/eco_metal.tcl flow/leaky_graft.tcl flow/scan_stitch.tcl $(VIEW_LIBS)

$(METAL_STAMPS)/eco.sha: $(METAL_ECO_IN) FORCE
	$(call metal_stamp,$(METAL_MAX_FANOUT))

$(METAL_DB): $(METAL_STAMPS)/eco.sha
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	@[ -n "$(METAL_MAX_FANOUT)" ] || { echo "no default_max_fanout in $(METAL_LIBERTY)"; exit 1; }
	WRITE_DEF=1 RESULTS_DIR=$(METAL_DIR) REPORTS_DIR=$(METAL_REPORTS) BASE_DB=$(METAL_BASE_DIR)/6_eco.odb \
	    GRAFT_TCL=$(METAL_GRAFT) LEAKY_SDC=$(METAL_SDC) MAX_FANOUT=$(METAL_MAX_FANOUT) \
	    $(call run_metal_pnr,flow/eco_metal.tcl) 2>&1 | tee $(METAL_LOGS)/7_metal.log \
	    || { rm -f $@ $(METAL_DEF); exit 1; }

$(METAL_DEF): $(METAL_DB)

# The stage without its port, fanout and load repairs must fail its own
# check at the end on all three kinds of fault.
METAL_FAILS_DIR := $(METAL_DIR)/checks/stage_fails

.PHONY: eco-metal-fails
eco-metal-fails: $(METAL_STAMPS)/eco.sha
	@mkdir -p $(METAL_FAILS_DIR)
	@if RESULTS_DIR=$(METAL_FAILS_DIR) REPORTS_DIR=$(METAL_FAILS_DIR) BASE_DB=$(METAL_BASE_DIR)/6_eco.odb \
	    GRAFT_TCL=$(METAL_GRAFT) LEAKY_SDC=$(METAL_SDC) MAX_FANOUT=$(METAL_MAX_FANOUT) METAL_ELECTRICAL_REPAIR=0 \
	    $(call run_metal_pnr,flow/eco_metal.tcl) > $(METAL_FAILS_DIR)/7_metal.log 2>&1; then \
	    echo "the metal-only stage passed without its electrical repairs"; exit 1; fi
	@grep -m1 "electrical faults are left" $(METAL_FAILS_DIR)/7_metal.log || \
	    { tail -5 $(METAL_FAILS_DIR)/7_metal.log; echo "the stage failed before its electrical check"; exit 1; }
	@for kind in "ports meeting logic" "nets over fanout" "loads over"; do \
	    grep -q "^$$kind.* [1-9][0-9]*$$" $(METAL_FAILS_DIR)/metal_electrical.rpt || \
	    { echo "the stage's check found no fault of the kind '$$kind'"; exit 1; }; done
	@cat $(METAL_FAILS_DIR)/metal_electrical.rpt

$(METAL_GDS): $(METAL_DB) scripts/def_to_gds.py
	python3 scripts/def_to_gds.py --def $(METAL_DEF) --top $(DESIGN) \
	    --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_EMPTY)' \
	    --out $@ 2>&1 | tee $(METAL_LOGS)/gds.log

.PHONY: eco-metal eco-metal-gds
eco-metal: $(METAL_DB)
eco-metal-gds: $(METAL_GDS)

# ------------------------------------------------------------------------------
# Checks of the revision
# ------------------------------------------------------------------------------
.PHONY: check-metal-size check-metal-size-fails check-metal-masks check-metal-masks-fails \
        check-metal-equiv check-metal-equiv-fails check-metal-scan check-metal-scan-fails \
        check-metal-xcheck check-metal-xcheck-fails check-metal-electrical check-metal-electrical-fails \
        signoff-eco-metal

# Spares used and their distance to their loads; no cell added, removed,
# moved or resized, fillers included
check-metal-size: $(METAL_DEF)
	python3 scripts/eco_metal_size.py --base $(METAL_BASE_DIR)/6_eco.def --eco $(METAL_DEF) \
	    --lef $(GDS_LEFS) --limit 0 --report $(METAL_REPORTS)/metal_size.rpt

# A layout with one spare moved must fail.
check-metal-size-fails: $(METAL_DEF)
	@mkdir -p $(METAL_CHECKS)
	sed -f tests/cases/metal_moved_spare.sed $(METAL_DEF) > $(METAL_CHECKS)/moved_spare.def
	@if cmp -s $(METAL_DEF) $(METAL_CHECKS)/moved_spare.def; then \
	    echo "tests/cases/metal_moved_spare.sed moved nothing"; exit 1; fi
	@if python3 scripts/eco_metal_size.py --base $(METAL_BASE_DIR)/6_eco.def --eco $(METAL_CHECKS)/moved_spare.def \
	    --lef $(GDS_LEFS) --limit 0 --report $(METAL_CHECKS)/metal_size_fails.rpt > $(METAL_CHECKS)/metal_size_fails.log 2>&1; then \
	    echo "check-metal-size passed a layout with a spare moved"; exit 1; \
	else \
	    grep -m1 "FAIL metal_size" $(METAL_CHECKS)/metal_size_fails.log; \
	fi

# Input ports reach logic through a buffer, output ports are driven by one,
# and no net drives more loads than the Liberty's fanout limit.
metal_electrical = python3 scripts/eco_metal_electrical.py --def $(1) --lef $(GDS_LEFS) \
    --max-fanout $(METAL_MAX_FANOUT) --report $(2)

check-metal-electrical: $(METAL_DEF)
	$(call metal_electrical,$(METAL_DEF),$(METAL_REPORTS)/metal_electrical_def.rpt)

# The revision's layout with the reset synchronizer's first stage back on the
# rst_fabric_n port net must fail.
check-metal-electrical-fails: $(METAL_DEF)
	@mkdir -p $(METAL_CHECKS)
	sed -f tests/cases/metal_port_unbuffered.sed $(METAL_DEF) > $(METAL_CHECKS)/port_unbuffered.def
	@if cmp -s $(METAL_DEF) $(METAL_CHECKS)/port_unbuffered.def; then \
	    echo "tests/cases/metal_port_unbuffered.sed changed nothing"; exit 1; fi
	@if $(call metal_electrical,$(METAL_CHECKS)/port_unbuffered.def,$(METAL_CHECKS)/electrical_fails.rpt) \
	    > $(METAL_CHECKS)/electrical_fails.log 2>&1; then \
	    echo "check-metal-electrical passed a layout with a port net on logic"; exit 1; \
	else \
	    grep -m1 "FAIL metal_electrical" $(METAL_CHECKS)/electrical_fails.log; \
	fi

# Every layer below Metal1 of the revision's GDS equals the base's.
check-metal-masks: $(METAL_GDS) $(METAL_BASE_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_masks.py --base $(METAL_BASE_DIR)/final.gds --revision $(METAL_GDS) \
	    --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --top $(DESIGN) \
	    --report $(METAL_REPORTS)/masks.rpt

# A GDS with one cell moved, made from the revision's, must fail.
check-metal-masks-fails: $(METAL_GDS) $(METAL_BASE_DIR)/final.gds
	@mkdir -p $(METAL_CHECKS)
	$(PYTHON_EXE) scripts/gds_move_cell.py --gds $(METAL_GDS) --top $(DESIGN) \
	    --out $(METAL_CHECKS)/moved_cell.gds
	@if $(PYTHON_EXE) scripts/check_masks.py --base $(METAL_BASE_DIR)/final.gds --revision $(METAL_CHECKS)/moved_cell.gds \
	    --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --top $(DESIGN) \
	    --report $(METAL_CHECKS)/masks_fails.rpt > $(METAL_CHECKS)/masks_fails.log 2>&1; then \
	    echo "check-metal-masks passed a GDS with a cell moved"; exit 1; \
	else \
	    grep -m1 "FAIL masks" $(METAL_CHECKS)/masks_fails.log; \
	fi

# Equivalence, scan shift and the four-state check, run on the revision's
# netlists as the leaky revision runs them
METAL_EQUIV_ENV = RTL_LIST=$(METAL_RTL_LIST) EQUIV_NETLIST=$(METAL_NETLIST) EQUIV_PLACE_DB=$(METAL_DB) \
    EQUIV_THREADS=$(CHECK_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) SIGNOFF_HOME=$(SIGNOFF_HOME)
METAL_SCAN_ENV  = SCAN_PLACE_DB=$(METAL_DB) SCAN_REPORT=$(METAL_REPORTS)/scan_chains.rpt SCAN_THREADS=$(CHECK_THREADS)
METAL_XCHECK_NETLIST := $(METAL_CHECKS)/xcheck/kilmar_css_metal.v

check-metal-equiv: $(METAL_NETLIST) $(METAL_DB)
	$(METAL_EQUIV_ENV) EQUIV_DIR=$(METAL_CHECKS)/equiv tools/equiv/equiv.sh prove

check-metal-equiv-fails: $(METAL_NETLIST) $(METAL_DB)
	$(METAL_EQUIV_ENV) EQUIV_DIR=$(METAL_CHECKS)/equiv_fails tools/equiv/equiv.sh fails $(EQUIV_BAD_CASE)

check-metal-scan: $(METAL_DB)
	$(METAL_SCAN_ENV) SCAN_DIR=$(METAL_CHECKS)/scan tools/equiv/scan_shift.sh pass

check-metal-scan-fails: $(METAL_DB)
	$(METAL_SCAN_ENV) SCAN_DIR=$(METAL_CHECKS)/scan_fails tools/equiv/scan_shift.sh fails $(SCAN_BAD_CASE)

$(METAL_XCHECK_NETLIST): $(METAL_DB)
	@mkdir -p $(dir $@)
	NETLIST_SOURCE=$(METAL_DB) NETLIST_FULL=$@ NETLIST_FUNC=$(basename $@)_func.v \
	    $(call run_pnr,tools/equiv/write_netlists.tcl) > $(METAL_CHECKS)/xcheck/write.log 2>&1

check-metal-xcheck: $(METAL_XCHECK_NETLIST)
	XCHECK_NETLIST=$(METAL_XCHECK_NETLIST) tools/xcheck.sh kilmar_css $(METAL_CHECKS)/xcheck

# The revision's netlist with the read data register's reset tied off must
# fail: the register then holds an unknown value that reaches ahb_hrdata.
check-metal-xcheck-fails: $(METAL_XCHECK_NETLIST)
	@mkdir -p $(METAL_CHECKS)/xcheck_fails
	sed -f tests/cases/metal_unreset_read.sed $(METAL_XCHECK_NETLIST) > $(METAL_CHECKS)/xcheck_fails/kilmar_css_bad.v
	@if cmp -s $(METAL_XCHECK_NETLIST) $(METAL_CHECKS)/xcheck_fails/kilmar_css_bad.v; then \
	    echo "tests/cases/metal_unreset_read.sed changed nothing"; exit 1; fi
	@if XCHECK_NETLIST=$(METAL_CHECKS)/xcheck_fails/kilmar_css_bad.v \
	    tools/xcheck.sh kilmar_css $(METAL_CHECKS)/xcheck_fails > $(METAL_CHECKS)/xcheck_fails.log 2>&1; then \
	    echo "check-metal-xcheck passed a netlist with an unreset read register"; exit 1; \
	else \
	    grep -m1 "XCHECK unknown output" $(METAL_CHECKS)/xcheck_fails/xcheck.log; \
	fi

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The view rules of views.mk are made for the revision's own folder by a
# second make, since this file is read before views.mk.
METAL_VIEWS := build/handoff/eco_metal
METAL_VIEWS_ARGS = ECO_VIEWS=$(METAL_VIEWS) VIEWS_ECO_DB=$(METAL_DB) VIEWS_ECO_DEF=$(METAL_DEF) \
    VIEWS_ECO_GDS=$(METAL_GDS) VIEWS_ECO_SDC=$(METAL_SDC_DIR) \
    'ECO_VIEWS_ENV=$$(call session_env,$$(ECO_VIEWS),views-eco-metal,$$(VIEWS_ECO_DB),$$(VIEWS_ECO_SDC))'

.PHONY: views-eco-metal views-eco-metal-update
views-eco-metal: $(METAL_GDS) $(METAL_SDC)
	$(MAKE) --no-print-directory views-eco $(METAL_VIEWS_ARGS)

views-eco-metal-update: views-eco-metal
	@mkdir -p views/eco_metal
	cp $(METAL_VIEWS)/kilmar_css.lef $(METAL_VIEWS)/kilmar_css_*.lib $(METAL_VIEWS)/kilmar_css_func.sdc \
	    $(METAL_VIEWS)/kilmar_css_shift.sdc views/eco_metal/
	cd views/eco_metal && sha256sum kilmar_css.lef kilmar_css_*.lib kilmar_css_*.sdc > checksums.sha256

# ------------------------------------------------------------------------------
# Sign-off of the revision
# ------------------------------------------------------------------------------
# The command's frozen check starts from the base layout that the stage read.
METAL_SIGNOFF_OUT  ?= $(METAL_DIR)/signoff
METAL_SIGNOFF_ARGS ?= --record
METAL_OWN_CHECKS   := check-metal-size check-metal-size-fails check-metal-masks check-metal-masks-fails \
                      check-metal-equiv check-metal-equiv-fails check-metal-scan check-metal-scan-fails \
                      check-metal-xcheck check-metal-xcheck-fails check-metal-electrical \
                      check-metal-electrical-fails eco-metal-fails
METAL_VERDICT      := $(METAL_DIR)/verdict.txt

signoff-eco-metal: $(METAL_GDS) views-eco-metal
	$(call signoff_half,metal,signoff run $(METAL_CFG) -D base_dir=$(METAL_BASE_DIR) --out $(METAL_SIGNOFF_OUT) $(METAL_SIGNOFF_ARGS),$(METAL_OWN_CHECKS),$(METAL_VERDICT),$(METAL_SIGNOFF_OUT)/report.json)
