# ==============================================================================
# synth_stages.tcl
# Flow synthesis rerun with stages for eqcheck
# ==============================================================================

# The flow's script is sourced unchanged, so that this run builds the same
# netlist. Only the thread count and the stage folder are changed.
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
    flow_set_thread_count $::env(EQUIV_THREADS)
}

rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize {*}$args -stages $::env(EQUIV_STAGES)
}

source tools/synth.tcl
