# ==============================================================================
# outline_moved.tcl
# Bad settings: an outline other than the frozen one
# ==============================================================================

source flow/settings.tcl

set die_width  1200.0
set die_height 4800.0
