# ==============================================================================
# eco_metal.mk
# Tool commands of the metal-only revision
# ==============================================================================

SPARE_PIECE_SCRIPT := tools/synth_spare_piece.tcl
METAL_HOOKS        := tools/hooks_metal.tcl
METAL_TOOL_FILES   := tools/eco_metal.mk $(SPARE_PIECE_SCRIPT) $(METAL_HOOKS) $(FLOW_HOOKS)

# $(call run_spare_piece_synth,NETLIST,TOP,PERIOD_NS,SOURCE,MASTERS,MAX_FANOUT)
run_spare_piece_synth = PIECE_NETLIST=$(1) PIECE_TOP=$(2) PIECE_PERIOD=$(3) PIECE_SOURCE=$(4) \
    PIECE_MASTERS="$(5)" PIECE_MAX_FANOUT=$(6) $(SYNTH_TOOL) $(SPARE_PIECE_SCRIPT)

# $(call run_metal_pnr,SCRIPT)
run_metal_pnr = FLOW_HOOKS=$(METAL_HOOKS) $(PNR_TOOL) -exit $(1)
