# ==============================================================================
# hooks.tcl
# Router settings that the flow's stages call by name
# ==============================================================================

proc hook_place {} {
    set_effort normal
}

# Sign-off aim comes after the port buffers, since under it buffer_ports
# leaves out ports that have a delay and a driver. The port budgets are the
# specification's own figures, not shares of the period, so they stay put
# when a clock misses. The aim takes late data 15 % slower in a design with
# clock gates; sign-off read run r07 at the constraints' own slack (+0.61 ns
# against +0.61 ns), so the share is that of a quiet stage.
# Setup is read without crosstalk, as sign-off reads it. With it, the AHB
# read path into u_host.hrdata_q read 1 ns worse than the constraints, and
# the repairs before routing resized about 6,800 cells for it until the last
# global route overflowed.
proc hook_repair {} {
    set_signoff_aim -ports 0 -share 1.01 -coupling 1
}

# Hold repair reads early edges without crosstalk from switching neighbours,
# as sign-off reads them: sign-off times no coupling, and the flow's hold
# margin already stands for what that leaves out. With the coupling on top,
# the repair padded about 2,900 ends that met hold and the margin at sign-off
# without the cells (run r11).
proc hook_hold {} {
    set_signoff_aim -ports 0 -share 1.01 -coupling 1
}

# The clock trees are evened on global-route estimates that foretell
# extraction. Plain estimates took the trunk's long wires about 0.16 ns
# slower than extracted up to the north tap and the delay line's pads as
# extracted, so lines set on them left the south tap late (run r15). The
# stage sources the platform's wire values again before its repair, which
# ends the rules.
proc hook_balance {} {
    set_extraction_rules_file $::platform_dir/rcx_patterns.rules
}

# Extraction for timing follows the engine that reads capacitance as
# sign-off's extractor does. The current engine reads the nets of a routed
# layout about 4 % above it (median over the nets of the leaky revision),
# which put the leaky select path 85 ps below sign-off's slack; this one
# reads them within 1 % and that path within 8 ps.
proc hook_extract {} {
    set_extraction_version e6c046fa
}

# Reports of placement give the constraints' own figures, without the aim.
proc hook_report {} {
    set_signoff_aim -off
}

# ------------------------------------------------------------------------------
# Options that the router takes beyond the standard commands
# ------------------------------------------------------------------------------
# The tree builder spends skew on timing unless the skew is bounded, and each
# tree is built to end as early as it can, since the delay lines even them
# out afterwards.
proc options_trees {} {
    return [list -max_skew $::tree_max_skew -no_tree_balance]
}

# The first repair of the placement buffers the nets of ports under case
# analysis too.
proc options_port_repair {} {
    return [list -case_ports]
}

# Extraction for timing: the last slew and load repair of the base and
# the late change's layout.
proc options_extract {} {
    return [list -for_timing]
}

# The late change's repairs move no standing cells and rebuild no logic cones,
# so that only the change's own cells and their sizes change.
proc options_eco_setup {} {
    return [list -skip_cell_moves -skip_remap]
}

# Hold repair of the late change keeps nothing in hand at ends that already
# meet the margin.
proc options_eco_hold {} {
    return [list -skip_cell_moves -hold_missed_only]
}

# Hold repair of the base keeps nothing in hand at ends that already meet the
# margin. Without it the repair in the shift mode, which found no end short,
# padded 956 ends that met it narrowly with 790 cells (run r28).
proc options_hold {} {
    return [list -hold_missed_only]
}
