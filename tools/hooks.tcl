# ==============================================================================
# hooks.tcl
# Router settings that the flow's stages call by name
# ==============================================================================

proc hook_place {} {
    set_effort normal
}

# Sign-off aim comes after the port buffers, since under it buffer_ports
# leaves out ports that have a delay and a driver.
proc hook_repair {} {
    set_signoff_aim
}

# Reports of placement give the constraints' own figures, without the aim.
proc hook_report {} {
    set_signoff_aim -off
}
