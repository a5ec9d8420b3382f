# ==============================================================================
# leaky.mk
# Leaky-ionogram revision: sources, ECO, GDS and checks
# ==============================================================================

LEAKY_BASE_DIR   ?= build/flow
LEAKY_BASE_SYNTH ?= build/synth/kilmar_css.v
LEAKY_PATCHES    ?= $(sort $(wildcard eco/*.patch))

LEAKY_DIR        := build/leaky
LEAKY_SRC        := $(LEAKY_DIR)/src
LEAKY_SYNTH_DIR  := $(LEAKY_DIR)/synth
LEAKY_REPORTS    := $(LEAKY_DIR)/reports
LEAKY_LOGS       := $(LEAKY_DIR)/logs
LEAKY_STAMPS     := $(LEAKY_DIR)/stamps
LEAKY_CHECKS     := $(LEAKY_DIR)/checks

LEAKY_RTL_LIST   := $(LEAKY_SRC)/rtl_files.f
LEAKY_NETLIST    := $(LEAKY_SYNTH_DIR)/$(DESIGN).v
LEAKY_SDC        := $(LEAKY_SRC)/constraints/kilmar_css_func.sdc
LEAKY_DB         := $(LEAKY_DIR)/7_leaky.odb
LEAKY_DEF        := $(LEAKY_DIR)/7_leaky.def
LEAKY_GDS        := $(LEAKY_DIR)/final.gds
LEAKY_GRAFT      := $(LEAKY_DIR)/graft.tcl
LEAKY_CFG        := signoff/$(DESIGN)_eco.toml
LEAKY_MAX_CELLS  := 400

LEAKY_COPIED     := rtl tb model tests constraints doc

define leaky_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# The patches apply in name order to a copy of the sources, and the file list
# is rewritten to name the copies.
LEAKY_SRC_IN = $(shell find $(LEAKY_COPIED) -type f -not -name '*.pyc' | LC_ALL=C sort) $(LEAKY_PATCHES)

$(LEAKY_STAMPS)/src.sha: $(LEAKY_SRC_IN) FORCE
	$(call leaky_stamp,$(LEAKY_PATCHES))

$(LEAKY_RTL_LIST): $(LEAKY_STAMPS)/src.sha
	rm -rf $(LEAKY_SRC)
	mkdir -p $(LEAKY_SRC)
	cp -r $(LEAKY_COPIED) $(LEAKY_SRC)/
	for patch in $(LEAKY_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -d $(LEAKY_SRC) --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sed -e 's|^\s*rtl/|$(LEAKY_SRC)/rtl/|' $(LEAKY_SRC)/rtl/files.f > $@

.PHONY: leaky-src
leaky-src: $(LEAKY_RTL_LIST)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
LEAKY_SYNTH_IN = $(LEAKY_STAMPS)/src.sha $(LEAKY_RTL_LIST) $(SDC_FILES) $(FLOW_COMMON) $(VIEW_LIBS)

$(LEAKY_STAMPS)/synth.sha: $(LEAKY_SYNTH_IN) FORCE
	$(call leaky_stamp,LANES=$(LANES))

$(LEAKY_NETLIST): $(LEAKY_STAMPS)/synth.sha
	@mkdir -p $(LEAKY_SYNTH_DIR)
	$(call run_synth,$@,$(LEAKY_SYNTH_DIR)/reports,$(LEAKY_RTL_LIST)) 2>&1 | tee $(LEAKY_SYNTH_DIR)/synth.log

.PHONY: leaky-synth
leaky-synth: $(LEAKY_NETLIST)

# ------------------------------------------------------------------------------
# Pieces and graft
# ------------------------------------------------------------------------------
include tools/eco.mk

LEAKY_PIECE_SOURCE   := eco/leaky_pieces.sv
LEAKY_PIECE_PERIOD   ?= 5.0
LEAKY_PIECE_NAMES     = $(shell sed -n 's/^module \([a-z_]*\).*/\1/p' $(LEAKY_PIECE_SOURCE))
LEAKY_PIECE_NETLISTS  = $(patsubst %,$(LEAKY_DIR)/pieces/%.v,$(LEAKY_PIECE_NAMES))
LEAKY_LIBERTY        := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(LEAKY_STAMPS)/pieces.sha: $(LEAKY_PIECE_SOURCE) $(PIECE_SCRIPT) tools/eco.mk flow/settings.tcl FORCE
	$(call leaky_stamp,$(LEAKY_PIECE_PERIOD))

$(LEAKY_DIR)/pieces/%.v: $(LEAKY_STAMPS)/pieces.sha
	@mkdir -p $(@D)
	$(call run_piece_synth,$@,$*,$(LEAKY_PIECE_PERIOD),$(LEAKY_PIECE_SOURCE)) > $(@:.v=.log) 2>&1 \
	    || { tail -20 $(@:.v=.log); exit 1; }

$(LEAKY_STAMPS)/graft.sha: $(LEAKY_BASE_SYNTH) $(LEAKY_NETLIST) $(LEAKY_PIECE_NETLISTS) scripts/leaky_graft.py FORCE
	$(call leaky_stamp)

$(LEAKY_GRAFT): $(LEAKY_STAMPS)/graft.sha
	@mkdir -p $(LEAKY_REPORTS)
	python3 scripts/leaky_graft.py --base $(LEAKY_BASE_SYNTH) --new $(LEAKY_NETLIST) \
	    --liberty $(LEAKY_LIBERTY) --pieces $(LEAKY_PIECE_SOURCE) --piece-netlists $(LEAKY_PIECE_NETLISTS) \
	    --tcl $@ --report $(LEAKY_REPORTS)/graft.rpt

.PHONY: leaky-graft
leaky-graft: $(LEAKY_GRAFT)

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------
$(LEAKY_SDC): $(LEAKY_RTL_LIST)

LEAKY_ECO_IN = $(LEAKY_BASE_DIR)/6_eco.odb $(LEAKY_GRAFT) $(LEAKY_SDC) constraints/kilmar_css_interfaces.sdc \
               $(FLOW_COMMON) flow/leaky.tcl flow/leaky_graft.tcl flow/scan_stitch.tcl $(VIEW_LIBS)

$(LEAKY_STAMPS)/eco.sha: $(LEAKY_ECO_IN) FORCE
	$(call leaky_stamp)

$(LEAKY_DB): $(LEAKY_STAMPS)/eco.sha
	@mkdir -p $(LEAKY_LOGS) $(LEAKY_REPORTS)
	WRITE_DEF=1 RESULTS_DIR=$(LEAKY_DIR) REPORTS_DIR=$(LEAKY_REPORTS) BASE_DB=$(LEAKY_BASE_DIR)/6_eco.odb \
	    GRAFT_TCL=$(LEAKY_GRAFT) LEAKY_SDC=$(LEAKY_SDC) \
	    $(call run_pnr,flow/leaky.tcl) 2>&1 | tee $(LEAKY_LOGS)/7_leaky.log

.PHONY: leaky-eco
leaky-eco: $(LEAKY_DB)
