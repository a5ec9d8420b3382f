# ==============================================================================
# hooks_metal.tcl
# Router settings of the metal-only revision
# ==============================================================================

source tools/hooks.tcl

# Antenna faults of the metal-only revision are cured by bridges in metal
# alone, since a diode would be a new cell.
proc options_metal_route {} {
    return [list -bridge_antennas]
}
