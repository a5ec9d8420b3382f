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

PLACED_DB       := $(RESULTS)/3_place.odb
SCAN_REPORT     := $(REPORTS)/scan_chains.rpt
EQUIV_BAD_CASE  := tests/cases/equiv_gate_swap.sed
SCAN_BAD_CASE   := tests/cases/scan_cut_link.sed

EQUIV_ENV = EQUIV_NETLIST=$(NETLIST) EQUIV_PLACE_DB=$(PLACED_DB) \
    EQUIV_THREADS=$(CHECK_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) \
    $(if $(SIGNOFF_HOME),SIGNOFF_HOME=$(SIGNOFF_HOME))
SCAN_ENV = SCAN_PLACE_DB=$(PLACED_DB) SCAN_REPORT=$(SCAN_REPORT) SCAN_THREADS=$(CHECK_THREADS)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
.PHONY: equiv equiv-fails scan-shift scan-shift-fails

equiv: $(NETLIST) $(PLACED_DB)
	$(EQUIV_ENV) EQUIV_DIR=$(CHECKS_DIR)/equiv tools/equiv/equiv.sh prove

# A placed netlist with one gate changed must be found not equivalent.
equiv-fails: $(NETLIST) $(PLACED_DB)
	$(EQUIV_ENV) EQUIV_DIR=$(CHECKS_DIR)/equiv_fails tools/equiv/equiv.sh fails $(EQUIV_BAD_CASE)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
scan-shift: $(PLACED_DB)
	$(SCAN_ENV) SCAN_DIR=$(CHECKS_DIR)/scan tools/equiv/scan_shift.sh pass

# A placed netlist with one chain link cut must fail the shift.
scan-shift-fails: $(PLACED_DB)
	$(SCAN_ENV) SCAN_DIR=$(CHECKS_DIR)/scan_fails tools/equiv/scan_shift.sh fails $(SCAN_BAD_CASE)
