# ==============================================================================
# corner_timing.tcl
# Parasitics and slack by corner, as sign-off takes them
# ==============================================================================

# Sign-off extracts once and times the slow corner at 1.12 times that
# capacitance and the fast corner at 0.88.
set corner_scales {slow 1.12 fast 0.88}

# The flow's RC settings give each via 2 ohms for its estimates, and the
# database keeps that value, which extraction reads. Sign-off takes each cut
# layer's resistance from the kit's technology LEF (20 ohms a via on Via1 to
# Via4), so the cut layers are set from it before extraction.
proc kit_via_resistance {} {
    global tech_lef
    set tech [[ord::get_db] getTech]
    set count 0
    set layer ""
    set cut 0
    set handle [open $tech_lef]
    while {[gets $handle line] >= 0} {
        set words [regexp -all -inline {[^\s;]+} $line]
        switch -- [lindex $words 0] {
            LAYER {
                set layer [lindex $words 1]
                set cut 0
            }
            TYPE {
                set cut [expr {[lindex $words 1] eq "CUT"}]
            }
            RESISTANCE {
                if {$layer ne "" && $cut && [string is double -strict [lindex $words 1]]} {
                    [$tech findLayer $layer] setResistance [lindex $words 1]
                    incr count
                }
            }
            END {
                set layer ""
            }
        }
    }
    close $handle
    if {!$count} {
        error "no cut layer resistance in $tech_lef"
    }
}

# A corner's SPEF carries its factor in the C_UNIT line, so the values below
# it stay those of the extraction.
proc write_corner_spef {source target scale} {
    set input [open $source]
    set output [open $target w]
    set scaled 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $output "*C_UNIT [format %g $scale] PF"
            set scaled 1
            break
        }
        puts $output $line
        if {[string match {\*NAME_MAP*} $line]} {
            break
        }
    }
    if {!$scaled} {
        close $input
        close $output
        file delete $target
        error "$source has no '*C_UNIT 1 PF' line ahead of its name map"
    }
    fcopy $input $output
    close $input
    close $output
}

# Extracts the routed wires into STEM.spef and reads each corner's scaled
# copy. A session with one corner names it alone and reads its copy for
# every timing; a session with corners slow and fast reads one copy each.
# The constraints must be read again afterwards, because the port budgets
# count from the clock arrivals that these parasitics give.
proc corner_parasitics {stem corners} {
    global platform_dir corner_scales
    kit_via_resistance
    run_hook extract
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $stem.spef
    foreach corner $corners {
        if {![dict exists $corner_scales $corner]} {
            error "no capacitance scale for corner $corner"
        }
        write_corner_spef $stem.spef ${stem}_$corner.spef [dict get $corner_scales $corner]
        if {[llength $corners] == 1} {
            read_spef ${stem}_$corner.spef
        } else {
            read_spef -corner $corner ${stem}_$corner.spef
        }
    }
}

# ------------------------------------------------------------------------------
# Slack by path group
# ------------------------------------------------------------------------------
# Sign-off's names of the corners
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}

# Worst slack, total negative slack, failing endpoints and the worst
# endpoint of each path group, setup and hold, at one corner. An empty
# corner times the session's only one.
proc corner_slack_table {handle mode corner {session_corner ""}} {
    global path_groups corner_names
    set scope [expr {$session_corner eq "" ? {} : [list -corner $session_corner]}]
    puts $handle [format "mode %s corner %s" $mode [dict get $corner_names $corner]]
    puts $handle [format "%-6s %-14s %10s %10s %8s  %s" check group "wns (ns)" "tns (ns)" failing endpoint]
    foreach {check delay} {setup max hold min} {
        foreach group $path_groups {
            set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1 {*}$scope]
            set name [string map {" " _} $group]
            if {![llength $worst]} {
                puts $handle [format "%-6s %-14s %10s %10s %8s  %s" $check $name - - - -]
                continue
            }
            set failing [find_timing_paths -path_group [list $group] -path_delay $delay \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0 {*}$scope]
            set tns 0.0
            foreach path $failing {
                set tns [expr {$tns + [get_property $path slack]}]
            }
            set path [lindex $worst 0]
            puts $handle [format "%-6s %-14s %10.4f %10.4f %8d  %s" $check $name [get_property $path slack] \
                $tns [llength $failing] [get_full_name [get_property $path endpoint]]]
        }
    }
}
