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
# is rewritten to name the copies. The copy is taken from the last commit, so
# an edit in progress in the work tree reaches the revision only once it is
# committed and cannot make a patch fail half-way.
LEAKY_SRC_TREE = $(shell git ls-tree -r HEAD $(LEAKY_COPIED) | sha256sum | cut -c1-64)

$(LEAKY_STAMPS)/src.sha: $(LEAKY_PATCHES) FORCE
	$(call leaky_stamp,$(LEAKY_PATCHES) $(LEAKY_SRC_TREE))

$(LEAKY_RTL_LIST): $(LEAKY_STAMPS)/src.sha
	rm -rf $(LEAKY_SRC)
	mkdir -p $(LEAKY_SRC)
	git archive HEAD $(LEAKY_COPIED) | tar -x -C $(LEAKY_SRC)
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
# The stamp hashes the patched copies that synthesis reads, so a change of
# the tests or documents alone does not synthesize again. A netlist equal to
# the last one is not written over, so its date stays behind the layout's.
LEAKY_RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^\s*+/d' $(LEAKY_RTL_LIST) 2>/dev/null)
LEAKY_SYNTH_IN  = $(LEAKY_RTL_LIST) $(LEAKY_RTL_FILES) $(SDC_FILES) $(FLOW_COMMON) $(VIEW_LIBS)

$(LEAKY_STAMPS)/synth.sha: $(LEAKY_SYNTH_IN) FORCE
	$(call leaky_stamp,LANES=$(LANES))

$(LEAKY_STAMPS)/synth.done: $(LEAKY_STAMPS)/synth.sha
	@mkdir -p $(LEAKY_SYNTH_DIR)
	$(call run_synth,$(LEAKY_SYNTH_DIR)/fresh.v,$(LEAKY_SYNTH_DIR)/reports,$(LEAKY_RTL_LIST)) 2>&1 \
	    | tee $(LEAKY_SYNTH_DIR)/synth.log
	@if cmp -s $(LEAKY_SYNTH_DIR)/fresh.v $(LEAKY_NETLIST); then \
	    rm $(LEAKY_SYNTH_DIR)/fresh.v; echo "synthesis: netlist unchanged"; \
	else \
	    mv $(LEAKY_SYNTH_DIR)/fresh.v $(LEAKY_NETLIST); \
	fi
	@touch $@

$(LEAKY_NETLIST): $(LEAKY_STAMPS)/synth.done

.PHONY: leaky-synth
leaky-synth: $(LEAKY_NETLIST)

# ------------------------------------------------------------------------------
# Pieces and graft
# ------------------------------------------------------------------------------
include tools/eco.mk

LEAKY_PIECE_SOURCE   := eco/leaky_pieces.sv
LEAKY_PIECE_PERIOD   ?= 4.0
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
               $(FLOW_COMMON) flow/leaky.tcl flow/leaky_graft.tcl flow/scan_stitch.tcl scripts/corner_timing.tcl \
               $(VIEW_LIBS) \
               eco/hold_touchups.txt

$(LEAKY_STAMPS)/eco.sha: $(LEAKY_ECO_IN) FORCE
	$(call leaky_stamp)

$(LEAKY_DB): $(LEAKY_STAMPS)/eco.sha
	@mkdir -p $(LEAKY_LOGS) $(LEAKY_REPORTS)
	WRITE_DEF=1 RESULTS_DIR=$(LEAKY_DIR) REPORTS_DIR=$(LEAKY_REPORTS) BASE_DB=$(LEAKY_BASE_DIR)/6_eco.odb \
	    GRAFT_TCL=$(LEAKY_GRAFT) LEAKY_SDC=$(LEAKY_SDC) LEAKY_HOLD_TOUCHUPS=eco/hold_touchups.txt \
	    $(call run_pnr,flow/leaky.tcl) 2>&1 | tee $(LEAKY_LOGS)/7_leaky.log

.PHONY: leaky-eco
leaky-eco: $(LEAKY_DB)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
$(LEAKY_DEF): $(LEAKY_DB)

$(LEAKY_GDS): $(LEAKY_DB) $(LEAKY_DEF) scripts/def_to_gds.py
	python3 scripts/def_to_gds.py --def $(LEAKY_DEF) --top $(DESIGN) \
	    --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_EMPTY)' \
	    --out $@ 2>&1 | tee $(LEAKY_LOGS)/gds.log

.PHONY: leaky-gds
leaky-gds: $(LEAKY_GDS)

# ------------------------------------------------------------------------------
# Checks of the revision
# ------------------------------------------------------------------------------
.PHONY: check-leaky-size check-leaky-size-fails check-leaky-frozen check-leaky-frozen-fails \
        check-leaky-equiv check-leaky-equiv-fails check-leaky-scan check-leaky-scan-fails \
        check-leaky-xcheck signoff-eco

# Cells added, moved or resized against the base layout
check-leaky-size: $(LEAKY_DEF)
	python3 scripts/leaky_size.py --base $(LEAKY_BASE_DIR)/6_eco.def --eco $(LEAKY_DEF) \
	    --limit $(LEAKY_MAX_CELLS) --report $(LEAKY_REPORTS)/leaky_size.rpt

# A layout with thousands of cells turned must fail.
check-leaky-size-fails: $(LEAKY_DEF)
	@mkdir -p $(LEAKY_CHECKS)
	sed -f tests/cases/leaky_turned_cells.sed $(LEAKY_DEF) > $(LEAKY_CHECKS)/turned_cells.def
	@if python3 scripts/leaky_size.py --base $(LEAKY_BASE_DIR)/6_eco.def --eco $(LEAKY_CHECKS)/turned_cells.def \
	    --limit $(LEAKY_MAX_CELLS) --report $(LEAKY_CHECKS)/leaky_size_fails.rpt > $(LEAKY_CHECKS)/leaky_size_fails.log 2>&1; then \
	    echo "check-leaky-size passed a layout with turned cells"; exit 1; \
	else \
	    grep -m1 "FAIL leaky_size" $(LEAKY_CHECKS)/leaky_size_fails.log; \
	fi

# Picture of the ECO region: the ionogram's channel between its two memories
# around the read-modify-write stage, signal wires left out, with every cell
# that the ECO added, moved or resized marked.
LEAKY_PICTURE_AREA ?= 700 150 1160 460
.PHONY: leaky-picture
leaky-picture: check-leaky-size
	awk '$$1 == "added" || $$1 == "moved" || $$1 == "resized" {print $$2}' \
	    $(LEAKY_REPORTS)/leaky_size.rpt > $(LEAKY_REPORTS)/eco_cells.txt
	QT_QPA_PLATFORM=offscreen PICTURE_CELLS_ONLY=1 PICTURE_DEF=$(LEAKY_DEF) \
	    PICTURE_PNG=$(LEAKY_REPORTS)/eco_region.png PICTURE_AREA="$(LEAKY_PICTURE_AREA)" \
	    PICTURE_HIGHLIGHT=$(LEAKY_REPORTS)/eco_cells.txt PICTURE_RESOLUTION=0.25 \
	    $(OPENROAD) -gui -no_init flow/picture_gui.tcl 2>&1 | tee $(LEAKY_LOGS)/picture.log
	@echo "leaky-picture: $(LEAKY_REPORTS)/eco_region.png"

# Supply straps on Metal5 and TopMetal1 and the macros, which sign-off's
# frozen check does not name
check-leaky-frozen: $(LEAKY_DEF)
	python3 scripts/check_frozen.py --start $(LEAKY_BASE_DIR)/6_eco.def --final $(LEAKY_DEF) \
	    --report $(LEAKY_REPORTS)/leaky_frozen.rpt

# A layout with a macro moved and a Metal5 strap lost must fail.
check-leaky-frozen-fails: $(LEAKY_DEF)
	@mkdir -p $(LEAKY_CHECKS)
	sed -f tests/cases/leaky_frozen_broken.sed $(LEAKY_DEF) > $(LEAKY_CHECKS)/frozen_broken.def
	@if python3 scripts/check_frozen.py --start $(LEAKY_BASE_DIR)/6_eco.def --final $(LEAKY_CHECKS)/frozen_broken.def \
	    --report $(LEAKY_CHECKS)/leaky_frozen_fails.rpt > $(LEAKY_CHECKS)/leaky_frozen_fails.log 2>&1; then \
	    echo "check-leaky-frozen passed a layout with a macro moved"; exit 1; \
	else \
	    grep "FAIL frozen" $(LEAKY_CHECKS)/leaky_frozen_fails.log; \
	    grep -q "FAIL frozen: macro" $(LEAKY_CHECKS)/leaky_frozen_fails.log; \
	    grep -q "FAIL frozen: VDD Metal5 lost" $(LEAKY_CHECKS)/leaky_frozen_fails.log; \
	fi

# Equivalence, scan shift and the four-state check of the base, run on the
# revision's netlists
LEAKY_EQUIV_ENV = RTL_LIST=$(LEAKY_RTL_LIST) EQUIV_NETLIST=$(LEAKY_NETLIST) EQUIV_PLACE_DB=$(LEAKY_DB) \
    EQUIV_THREADS=$(CHECK_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) SIGNOFF_HOME=$(SIGNOFF_HOME)
LEAKY_SCAN_ENV  = SCAN_PLACE_DB=$(LEAKY_DB) SCAN_REPORT=$(LEAKY_REPORTS)/scan_chains.rpt SCAN_THREADS=$(CHECK_THREADS)
LEAKY_XCHECK_NETLIST := $(LEAKY_CHECKS)/xcheck/kilmar_css_leaky.v

check-leaky-equiv: $(LEAKY_NETLIST) $(LEAKY_DB)
	$(LEAKY_EQUIV_ENV) EQUIV_DIR=$(LEAKY_CHECKS)/equiv tools/equiv/equiv.sh prove

check-leaky-equiv-fails: $(LEAKY_NETLIST) $(LEAKY_DB)
	$(LEAKY_EQUIV_ENV) EQUIV_DIR=$(LEAKY_CHECKS)/equiv_fails tools/equiv/equiv.sh fails $(EQUIV_BAD_CASE)

check-leaky-scan: $(LEAKY_DB)
	$(LEAKY_SCAN_ENV) SCAN_DIR=$(LEAKY_CHECKS)/scan tools/equiv/scan_shift.sh pass

check-leaky-scan-fails: $(LEAKY_DB)
	$(LEAKY_SCAN_ENV) SCAN_DIR=$(LEAKY_CHECKS)/scan_fails tools/equiv/scan_shift.sh fails $(SCAN_BAD_CASE)

$(LEAKY_XCHECK_NETLIST): $(LEAKY_DB)
	@mkdir -p $(dir $@)
	NETLIST_SOURCE=$(LEAKY_DB) NETLIST_FULL=$@ NETLIST_FUNC=$(basename $@)_func.v \
	    $(call run_pnr,tools/equiv/write_netlists.tcl) > $(LEAKY_CHECKS)/xcheck/write.log 2>&1

check-leaky-xcheck: $(LEAKY_XCHECK_NETLIST)
	XCHECK_NETLIST=$(LEAKY_XCHECK_NETLIST) tools/xcheck.sh kilmar_css $(LEAKY_CHECKS)/xcheck

# ------------------------------------------------------------------------------
# Sign-off of the revision
# ------------------------------------------------------------------------------
# The command's frozen check starts from the base layout that the ECO read,
# and the run goes to the revision's own folder.
LEAKY_SIGNOFF_OUT  ?= $(LEAKY_DIR)/signoff
LEAKY_SIGNOFF_ARGS ?= --record
LEAKY_OWN_CHECKS   := check-leaky-size check-leaky-size-fails check-leaky-frozen check-leaky-frozen-fails \
                      check-leaky-equiv check-leaky-equiv-fails check-leaky-scan check-leaky-scan-fails \
                      check-leaky-xcheck xcheck-fails

LEAKY_VERDICT      := $(LEAKY_DIR)/verdict_leaky.txt

signoff-eco: $(LEAKY_GDS)
	$(call signoff_half,leaky,signoff run $(LEAKY_CFG) -D base_dir=$(LEAKY_BASE_DIR) --out $(LEAKY_SIGNOFF_OUT) $(LEAKY_SIGNOFF_ARGS),$(LEAKY_OWN_CHECKS),$(LEAKY_VERDICT),$(LEAKY_SIGNOFF_OUT)/report.json)

# ------------------------------------------------------------------------------
# Routed slack against sign-off
# ------------------------------------------------------------------------------
# Each layout is timed as sign-off times it, one mode and corner a session,
# and the worst slack of every path group is set against a sign-off run of
# the same layout. A revision joins the table by its name in SLACK_REVISIONS
# with its layout, functional constraints and sign-off folder.
SLACK_DIR          := build/slack
SLACK_REVISIONS    ?= base leaky
SLACK_DB_base      ?= $(RESULTS)/6_eco.odb
SLACK_DB_leaky     ?= $(LEAKY_DB)
SLACK_DB_metal     ?= build/eco_metal/7_metal.odb
SLACK_FUNC_base    ?= constraints/kilmar_css_func.sdc
SLACK_FUNC_leaky   ?= $(LEAKY_SDC)
SLACK_FUNC_metal   ?= $(LEAKY_SDC)
SIGNOFF_OUT_base   ?= build/signoff/kilmar_css
SIGNOFF_OUT_leaky  ?= $(LEAKY_DIR)/signoff
SIGNOFF_OUT_metal  ?= build/eco_metal/signoff
SLACK_SCRIPTS      := scripts/routed_slack.tcl scripts/corner_timing.tcl $(FLOW_COMMON)
SLACK_CORNERS      := slow fast
SLACK_MODES        := func shift
SLACK_CAUSES       := scripts/flow_vs_signoff_causes.tsv

slack_sdc = $(if $(filter func,$(2)),$(SLACK_FUNC_$(1)),constraints/kilmar_css_shift.sdc)

# $(call routed_slack,REVISION,MODE,CORNER)
define routed_slack
$(SLACK_DIR)/$(1)/$(2)_$(3).rpt: $$(SLACK_DB_$(1)) $$(call slack_sdc,$(1),$(2)) $(SDC_FILES) $(SLACK_SCRIPTS) $(VIEW_LIBS)
	@mkdir -p $$(@D)/work
	RESULTS_DIR=$$(@D)/work REPORTS_DIR=$$(@D)/work SLACK_DB=$$(SLACK_DB_$(1)) SLACK_MODE=$(2) \
	    SLACK_SDC=$$(call slack_sdc,$(1),$(2)) SLACK_CORNER=$(3) SLACK_REPORT=$$@ \
	    $$(call run_pnr,scripts/routed_slack.tcl) > $$(@D)/$(2)_$(3).log 2>&1 \
	    || { tail -20 $$(@D)/$(2)_$(3).log; exit 1; }
endef
$(foreach revision,$(SLACK_REVISIONS),$(foreach mode,$(SLACK_MODES),$(foreach corner,$(SLACK_CORNERS), \
    $(eval $(call routed_slack,$(revision),$(mode),$(corner))))))

SLACK_TABLES = $(foreach revision,$(SLACK_REVISIONS),$(foreach mode,$(SLACK_MODES), \
                   $(foreach corner,$(SLACK_CORNERS),$(SLACK_DIR)/$(revision)/$(mode)_$(corner).rpt)))
SLACK_ARGS   = $(foreach revision,$(SLACK_REVISIONS),--revision $(revision) $(SLACK_DIR)/$(revision) $(SIGNOFF_OUT_$(revision)))

.PHONY: flow-slack flow-vs-signoff flow-vs-signoff-fails
flow-slack: $(SLACK_TABLES)

flow-vs-signoff: $(SLACK_TABLES)
	python3 scripts/flow_vs_signoff.py $(SLACK_ARGS) --causes $(SLACK_CAUSES) --out $(SLACK_DIR)/flow_vs_signoff.rst

# The first revision's tables with a row cut, and its sign-off run with
# setup.rpt cut inside a path, must each fail.
SLACK_CASE  = $(SLACK_DIR)/fails
SLACK_FIRST = $(firstword $(SLACK_REVISIONS))
flow-vs-signoff-fails: $(SLACK_TABLES)
	rm -rf $(SLACK_CASE) && mkdir -p $(SLACK_CASE)/flow $(SLACK_CASE)/signoff
	cp $(SLACK_DIR)/$(SLACK_FIRST)/*.rpt $(SLACK_CASE)/flow/
	sed -f tests/cases/slack_table_cut.sed $(SLACK_DIR)/$(SLACK_FIRST)/func_fast.rpt > $(SLACK_CASE)/flow/func_fast.rpt
	@if cmp -s $(SLACK_DIR)/$(SLACK_FIRST)/func_fast.rpt $(SLACK_CASE)/flow/func_fast.rpt; then \
	    echo "tests/cases/slack_table_cut.sed changed nothing"; exit 1; fi
	@if python3 scripts/flow_vs_signoff.py --revision $(SLACK_FIRST) $(SLACK_CASE)/flow $(SIGNOFF_OUT_$(SLACK_FIRST)) \
	    --causes $(SLACK_CAUSES) --out $(SLACK_CASE)/flow.rst > $(SLACK_CASE)/flow.log 2>&1; then \
	    echo "flow-vs-signoff passed a slack table with a row cut"; exit 1; fi
	grep -m1 "FAIL flow_vs_signoff: .*no row for" $(SLACK_CASE)/flow.log
	cp -rs $(abspath $(SIGNOFF_OUT_$(SLACK_FIRST)))/. $(SLACK_CASE)/signoff/
	rm $(SLACK_CASE)/signoff/timing/func/slow_1p08V_125C/setup.rpt
	sed -f tests/cases/paths_cut_report.sed $(SIGNOFF_OUT_$(SLACK_FIRST))/timing/func/slow_1p08V_125C/setup.rpt \
	    > $(SLACK_CASE)/signoff/timing/func/slow_1p08V_125C/setup.rpt
	@if python3 scripts/flow_vs_signoff.py --revision $(SLACK_FIRST) $(SLACK_DIR)/$(SLACK_FIRST) $(SLACK_CASE)/signoff \
	    --causes $(SLACK_CAUSES) --out $(SLACK_CASE)/signoff.rst > $(SLACK_CASE)/signoff.log 2>&1; then \
	    echo "flow-vs-signoff passed a sign-off report cut inside a path"; exit 1; fi
	grep -m1 "FAIL flow_vs_signoff: .*cut short" $(SLACK_CASE)/signoff.log
