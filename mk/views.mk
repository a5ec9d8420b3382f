# ==============================================================================
# views.mk
# Hand-off views of the base and ECO revisions
# ==============================================================================

HANDOFF         := build/handoff
HANDOFF_THREADS ?= 4
VIEW_CORNERS    := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES      := func shift

# The views read each layout as it stands and never rebuild it.
VIEWS_BASE_DB   ?= $(RESULTS)/6_eco.odb
VIEWS_BASE_DEF  ?= $(RESULTS)/6_eco.def
VIEWS_BASE_GDS  ?= $(RESULTS)/final.gds
VIEWS_BASE_SDC  ?= constraints
VIEWS_ECO_DB    ?= build/leaky/7_leaky.odb
VIEWS_ECO_DEF   ?= build/leaky/7_leaky.def
VIEWS_ECO_GDS   ?= build/leaky/final.gds
VIEWS_ECO_SDC   ?= build/leaky/src/constraints

VIEW_SCRIPTS    := flow/settings.tcl flow/common.tcl $(wildcard flow/views_*.tcl) \
                   $(FLOW_HOOKS) tools/tools.mk mk/views.mk
VIEW_KIT_FILES  := $(GDS_LEFS) $(PLATFORM_DIR)/rcx_patterns.rules \
                   $(foreach corner,$(VIEW_CORNERS), \
                       $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib \
                       $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$(subst m40C,m55C,$(corner)).lib)

# Files of a revision's folder; the first group is committed.
view_committed  = $(1)/kilmar_css.lef $(foreach corner,$(VIEW_CORNERS),$(1)/kilmar_css_$(corner).lib) \
                  $(foreach mode,$(VIEW_MODES),$(1)/kilmar_css_$(mode).sdc)
view_spefs      = $(foreach corner,$(VIEW_CORNERS),$(1)/kilmar_css_$(corner).spef)
view_files      = $(call view_committed,$(1)) $(1)/kilmar_css.gds $(1)/kilmar_css.v $(1)/kilmar_css_pg.v \
                  $(call view_spefs,$(1))

# ------------------------------------------------------------------------------
# Rules of one revision
# ------------------------------------------------------------------------------
# $(call session_env,FOLDER,TARGET,DB,SDC_FOLDER)
session_env = HANDOFF_DB=$(3) HANDOFF_SDC_DIR=$(4) HANDOFF_DIR=$(1) HANDOFF_TARGET=$(2) \
    HANDOFF_THREADS=$(HANDOFF_THREADS) RESULTS_DIR=$(1)/work REPORTS_DIR=$(1)/reports

# $(call revision_views,FOLDER,ENV_VARIABLE,DB,GDS,SDC_FOLDER)
# The stamp hashes the contents of the layout and of every input of the
# views, not their paths, and changes only when one of them does. The layout
# files are hashed in the recipe, not named as prerequisites, so that make
# never starts a flow stage for them. A failed session leaves none of its
# outputs behind, so that make tries it again.
define revision_views
$(1)/inputs.sha: $(VIEW_LIBS) FORCE
	@mkdir -p $$(@D)/logs
	@{ sha256sum $(3) $(4) $(foreach mode,$(VIEW_MODES),$(5)/kilmar_css_$(mode).sdc) $(SDC_FILES) \
	      $(VIEW_SCRIPTS) $(VIEW_LIBS) $(VIEW_KIT_FILES) | cut -d' ' -f1; \
	   echo 'threads $(HANDOFF_THREADS)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/kilmar_css.gds: $(1)/inputs.sha
	cp $(4) $$@

$(1)/kilmar_css.lef $(1)/kilmar_css.v $(1)/kilmar_css_pg.v &: $(1)/inputs.sha
	@rm -f $(1)/kilmar_css.lef $(1)/kilmar_css.v $(1)/kilmar_css_pg.v
	$$($(2)) $$(call run_pnr,flow/views_abstract.tcl) 2>&1 | tee $(1)/logs/abstract.log

$(call view_spefs,$(1)) &: $(1)/inputs.sha
	@rm -f $(1)/kilmar_css_*.spef
	$$($(2)) $$(call run_pnr,flow/views_parasitics.tcl) 2>&1 | tee $(1)/logs/parasitics.log

$(1)/kilmar_css_%.sdc $(1)/work/kilmar_css_%_model.sdc: $(call view_spefs,$(1))
	@rm -f $(1)/kilmar_css_$$*.sdc $(1)/work/kilmar_css_$$*_model.sdc
	HANDOFF_MODE=$$* $$($(2)) $$(call run_pnr,flow/views_constraints.tcl) 2>&1 | tee $(1)/logs/constraints_$$*.log

$(1)/kilmar_css_%.lib: $(1)/work/kilmar_css_func_model.sdc $(1)/kilmar_css_%.spef
	@rm -f $$@
	HANDOFF_CORNER=$$* $$($(2)) $$(call run_pnr,flow/views_timing.tcl) 2>&1 | tee $(1)/logs/timing_$$*.log

$(1)/checksums.sha256: $(call view_files,$(1))
	cd $(1) && sha256sum $$(notdir $$^) > $$(@F)
endef

BASE_VIEWS     := $(HANDOFF)/base
ECO_VIEWS      := $(HANDOFF)/eco
BASE_VIEWS_ENV  = $(call session_env,$(BASE_VIEWS),views,$(VIEWS_BASE_DB),$(VIEWS_BASE_SDC))
ECO_VIEWS_ENV   = $(call session_env,$(ECO_VIEWS),views-eco,$(VIEWS_ECO_DB),$(VIEWS_ECO_SDC))

$(eval $(call revision_views,$(BASE_VIEWS),BASE_VIEWS_ENV,$(VIEWS_BASE_DB),$(VIEWS_BASE_GDS),$(VIEWS_BASE_SDC)))
$(eval $(call revision_views,$(ECO_VIEWS),ECO_VIEWS_ENV,$(VIEWS_ECO_DB),$(VIEWS_ECO_GDS),$(VIEWS_ECO_SDC)))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: views views-eco views-update views-eco-update check-views check-views-eco check-views-fails

views: check-views $(BASE_VIEWS)/checksums.sha256
	@cat $(BASE_VIEWS)/checksums.sha256

views-eco: check-views-eco $(ECO_VIEWS)/checksums.sha256
	@cat $(ECO_VIEWS)/checksums.sha256

# Copies the views that are committed into the work tree.
views-update: views
	@mkdir -p views/base
	cp $(call view_committed,$(BASE_VIEWS)) views/base/

views-eco-update: views-eco
	@mkdir -p views/eco
	cp $(call view_committed,$(ECO_VIEWS)) views/eco/

# Sign-off compares the committed views with views of the layout that it
# signs, so make signoff builds them after the GDS.
signoff-base: views
views: $(if $(filter signoff-base,$(MAKECMDGOALS)),gds)
signoff-eco: views-eco

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check-views: $(BASE_VIEWS)/kilmar_css.lef
	python3 scripts/check_lef_pins.py --lef $< --def $(VIEWS_BASE_DEF) 2>&1 | tee $(BASE_VIEWS)/logs/check_lef.log

check-views-eco: $(ECO_VIEWS)/kilmar_css.lef
	python3 scripts/check_lef_pins.py --lef $< --def $(VIEWS_ECO_DEF) 2>&1 | tee $(ECO_VIEWS)/logs/check_lef.log

# An abstract with two pins swapped must fail.
check-views-fails: $(BASE_VIEWS)/kilmar_css.lef
	sed -f tests/cases/lef_pin_swap.sed $< > $(BASE_VIEWS)/work/pin_swap.lef
	@if python3 scripts/check_lef_pins.py --lef $(BASE_VIEWS)/work/pin_swap.lef --def $(VIEWS_BASE_DEF) \
	    > $(BASE_VIEWS)/logs/check_lef_fails.log 2>&1; then \
	    echo "check-views passed an abstract with two pins swapped"; exit 1; \
	else \
	    grep -m1 "FAIL pin_order" $(BASE_VIEWS)/logs/check_lef_fails.log; \
	fi
