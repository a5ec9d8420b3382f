# ==============================================================================
# equiv.mk
# Equivalence and scan shift checks of the flow's netlists
# ==============================================================================

NETLIST         ?= build/synth/kilmar_css.v
RESULTS         ?= build/flow
REPORTS         ?= $(RESULTS)/reports
CHECKS_DIR      ?= build/checks
CHECK_THREADS   ?= 4
EQUIV_BUDGET    ?= 540

LAYOUT_DB       := $(RESULTS)/6_eco.odb
SCAN_REPORT     := $(REPORTS)/scan_chains.rpt
EQUIV_BAD_CASE  := tests/cases/equiv_gate_swap.sed
EQUIV_SPARE_CASE := tests/cases/equiv_spare_drives_port.sed
SCAN_BAD_CASE   := tests/cases/scan_cut_link.sed
XCHECK_BAD_TOP  := tests/cases/xcheck_bad_top.sv

EQUIV_ENV = EQUIV_NETLIST=$(NETLIST) EQUIV_PLACE_DB=$(LAYOUT_DB) \
    EQUIV_THREADS=$(CHECK_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) \
    $(if $(SIGNOFF_HOME),SIGNOFF_HOME=$(SIGNOFF_HOME))
SCAN_ENV = SCAN_PLACE_DB=$(LAYOUT_DB) SCAN_REPORT=$(SCAN_REPORT) SCAN_THREADS=$(CHECK_THREADS)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
.PHONY: equiv equiv-synth equiv-fails equiv-spares-fails scan-shift scan-shift-fails xcheck xcheck-fails

equiv: $(NETLIST) $(LAYOUT_DB)
	$(EQUIV_ENV) EQUIV_DIR=$(CHECKS_DIR)/equiv tools/equiv/equiv.sh prove

# The first proof alone, RTL against the synthesized netlist, with no layout.
equiv-synth: $(NETLIST)
	$(EQUIV_ENV) EQUIV_DIR=$(CHECKS_DIR)/equiv_synth tools/equiv/equiv.sh synth

# A routed netlist with one gate changed must be found not equivalent.
equiv-fails: $(NETLIST) $(LAYOUT_DB)
	$(EQUIV_ENV) EQUIV_DIR=$(CHECKS_DIR)/equiv_fails tools/equiv/equiv.sh fails $(EQUIV_BAD_CASE)

# A routed netlist whose spare inverter drives the interrupt port must be
# found not equivalent to the one without spares.
equiv-spares-fails: $(NETLIST) $(LAYOUT_DB)
	$(EQUIV_ENV) EQUIV_DIR=$(CHECKS_DIR)/equiv_spares_fails tools/equiv/equiv.sh fails_spares $(EQUIV_SPARE_CASE)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
scan-shift: $(LAYOUT_DB)
	$(SCAN_ENV) SCAN_DIR=$(CHECKS_DIR)/scan tools/equiv/scan_shift.sh pass

# A routed netlist with one chain link cut must fail the shift.
scan-shift-fails: $(LAYOUT_DB)
	$(SCAN_ENV) SCAN_DIR=$(CHECKS_DIR)/scan_fails tools/equiv/scan_shift.sh fails $(SCAN_BAD_CASE)

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------
XCHECK_NETLIST := $(CHECKS_DIR)/xcheck/kilmar_css_routed.v

$(XCHECK_NETLIST): $(LAYOUT_DB)
	@mkdir -p $(dir $@)
	NETLIST_SOURCE=$(LAYOUT_DB) NETLIST_FULL=$@ NETLIST_FUNC=$(basename $@)_func.v \
	    laypnr -exit tools/equiv/write_netlists.tcl > $(CHECKS_DIR)/xcheck/write.log 2>&1

xcheck: $(XCHECK_NETLIST)
	XCHECK_NETLIST=$(XCHECK_NETLIST) tools/xcheck.sh kilmar_css $(CHECKS_DIR)/xcheck

# A top whose interrupt has no reset must fail.
xcheck-fails:
	@if tools/xcheck.sh xcheck_bad_top $(CHECKS_DIR)/xcheck_fails $(XCHECK_BAD_TOP); then \
	    echo "xcheck passed a top with an unreset output"; exit 1; \
	else \
	    echo "xcheck-fails: PASS, the bad top was caught"; \
	fi
