# ==============================================================================
# common.tcl
# Views, design loading and hooks shared by stages
# ==============================================================================

source flow/settings.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

proc load_views {} {
    global tech_lef cell_lef macro_lefs slow_libs fast_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
}

proc load_timing {} {
    global func_sdc rc_settings dont_use_cells
    read_sdc $func_sdc
    source $rc_settings
    set_dont_use $dont_use_cells
}

# Tool-specific settings live outside the flow; a stage calls its hook by name.
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} {
        return
    }
    source $::env(FLOW_HOOKS)
    if {[info procs ::hook_$name] ne ""} {
        ::hook_$name
    }
}

proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc write_outputs {stem} {
    global results
    write_db $results/$stem.odb
    if {[info exists ::env(WRITE_DEF)] && $::env(WRITE_DEF)} {
        write_def $results/$stem.def
    }
}
