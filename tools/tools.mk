# ==============================================================================
# tools.mk
# Tool commands of the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------
SYNTH_TOOL    ?= gatesyn
PNR_TOOL      ?= laypnr
SIM_TOOL      ?= poppy
EQUIV_TOOL    ?= eqcheck

SYNTH_SCRIPT  := tools/synth.tcl
FLOW_HOOKS    := tools/hooks.tcl
TOOL_FILES    := tools/tools.mk $(SYNTH_SCRIPT) tools/synth_enables.sdc $(FLOW_HOOKS)

# The SDC sources the sign-off helper for port budgets, which synthesis may
# only read from a folder that it is given.
SIGNOFF_HOME  ?= $(abspath $(dir $(realpath $(shell command -v signoff)))..)

export FLOW_HOOKS

# Warnings of the router for a constraint whose objects match nothing
UNMATCHED_CONSTRAINT := \[WARNING STA-[0-9]+\] .* not found\.|does nothing: one of its lists is empty

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------
# $(call run_synth,NETLIST,REPORTS,FILE_LIST)
run_synth = SYNTH_NETLIST=$(1) SYNTH_REPORTS=$(2) RTL_FILE_LIST=$(3) \
    SIGNOFF_HOME=$(SIGNOFF_HOME) $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# $(call run_pnr,SCRIPT)
run_pnr = $(PNR_TOOL) -exit $(1)

# ------------------------------------------------------------------------------
# Versions
# ------------------------------------------------------------------------------
.PHONY: tool-versions
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version
