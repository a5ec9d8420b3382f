# ==============================================================================
# gcell_off_grid.tcl
# Bad settings: a gcell that puts the macros' west edges off its grid
# ==============================================================================

source flow/settings.tcl

set route_gcell 6.0
