# ==============================================================================
# eco.mk
# Tool commands of the leaky-ionogram ECO
# ==============================================================================

PIECE_SCRIPT := tools/synth_piece.tcl

# $(call run_piece_synth,NETLIST,TOP,PERIOD_NS,SOURCE)
run_piece_synth = PIECE_NETLIST=$(1) PIECE_TOP=$(2) PIECE_PERIOD=$(3) PIECE_SOURCE=$(4) \
    $(SYNTH_TOOL) $(PIECE_SCRIPT)
