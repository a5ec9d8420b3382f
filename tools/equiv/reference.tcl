# ==============================================================================
# reference.tcl
# RTL reference for eqcheck, scan outputs removed
# ==============================================================================

# The sources, parameters and libraries are read by the flow's script. The
# run stops where that script would synthesize, since remove_ports must come
# before synthesis and would change the netlist.
rename synthesize flow_synthesize
proc synthesize {args} {
    set reference $::env(EQUIV_REFERENCE)
    remove_ports scan_out
    write_reference -findings $reference.findings $reference
    exit 0
}

source tools/synth.tcl
error "reference.tcl: the flow's script never called synthesize"
