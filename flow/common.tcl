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

# Options that only the router takes come from the same file: a command of
# the flow appends what the stage's option list returns, and without hooks it
# runs on its standard options.
proc hook_options {name} {
    if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} {
        return {}
    }
    source $::env(FLOW_HOOKS)
    if {[info procs ::options_$name] ne ""} {
        return [::options_$name]
    }
    return {}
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

# ------------------------------------------------------------------------------
# Slack by path group
# ------------------------------------------------------------------------------
set path_groups {clk_sample clk_fabric asynchronous {path delay}}

proc group_slack {group {delay max}} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
    if {![llength $worst]} {
        return {}
    }
    set failing [find_timing_paths -path_group [list $group] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    return [list [get_property [lindex $worst 0] slack] $tns [llength $failing]]
}

proc slack_table {handle title {delay max}} {
    global path_groups
    puts $handle ""
    puts $handle $title
    puts $handle [format "  %-14s %10s %10s %8s" group "wns (ns)" "tns (ns)" failing]
    foreach group $path_groups {
        set figures [group_slack $group $delay]
        if {[llength $figures]} {
            puts $handle [format "  %-14s %10.3f %10.3f %8d" [string map {" " _} $group] {*}$figures]
        }
    }
}

# ------------------------------------------------------------------------------
# Routed reports
# ------------------------------------------------------------------------------
# Timing on extracted parasitics, the constraints' own figures: setup at the
# slow corner, hold at the fast one, with wiring, supplies and legality.
# The caller defines the extraction corner once.
proc report_routed {stem} {
    global reports platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    run_hook report
    report_design_area > $reports/${stem}_area.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stem}_drv.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock > $reports/${stem}_constraints.rpt

    # Inputs that nothing reads, which the timer lists as unconstrained once
    # their delays count from a reference pin
    set handle [open $reports/${stem}_unread.rpt w]
    foreach bterm [[block] getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
            puts $handle [$bterm getName]
        }
    }
    close $handle
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/${stem}_setup.rpt
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} > $reports/${stem}_hold.rpt

    set handle [open $reports/${stem}.rpt w]
    puts $handle [format "cells placed         %7d" [llength [[block] getInsts]]]
    puts $handle [format "wiring faults        %7d" [check_wiring]]
    foreach net {VDD VSS} {
        puts $handle [format "supply %-13s %7s" $net [expr {[catch {check_power_grid -net $net}] ? "open" : "joined"}]]
    }
    puts $handle [format "placement          %9s" [expr {[catch {check_placement -verbose}] ? "illegal" : "legal"}]]
    slack_table $handle "setup, extracted"
    slack_table $handle "hold, extracted" min
    close $handle
}

# Centre of the ionogram's read-modify-write stage, where the late change goes.
# It is the median on each axis, since the first placement can pull a few of
# the stage's flip-flops far off toward the power stream (16 of 176 stood
# 600 um north of the stage once), and their mean then fell on a memory.
proc stage_centroid {} {
    global eco_room_registers
    set xs {}
    set ys {}
    foreach inst [[block] getInsts] {
        if {[regexp $eco_room_registers [string map {\\ ""} [$inst getName]]]} {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        error "no flip-flop of the read-modify-write stage matches $eco_room_registers"
    }
    set middle [expr {[llength $xs] / 2}]
    return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# Hold repair with the flip-flops' margin, the memories' inputs held to the
# larger one
proc repair_hold {} {
    global hold_margin flop_hold_margin clock_hold_uncertainty
    set pins [get_pins */A_CLK]
    set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $hold_margin - $flop_hold_margin}] $pins
    repair_timing -hold -hold_margin $flop_hold_margin {*}[hook_options hold]
    unset_clock_uncertainty -hold $pins
}
