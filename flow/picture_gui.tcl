# ==============================================================================
# picture_gui.tcl
# Layout picture with marked cells, in the GUI's session
# ==============================================================================

source flow/picture.tcl
exit
