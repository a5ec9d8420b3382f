# ==============================================================================
# routed_timing.tcl
# Shared steps of the checks on the routed layout
# ==============================================================================

source flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set rc_rules $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------
set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc finish {} {
    global passed failed spef check_name
    if {[info exists spef]} {
        file delete $spef
    }
    puts "$check_name: $passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

# A step that cannot run ends the check with a failure.
proc attempt {name body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict $name 0 [lindex [split $message \n] 0]
        finish
    }
}

# ------------------------------------------------------------------------------
# Layout, parasitics and constraints
# ------------------------------------------------------------------------------
# Reads the routed DEF with one corner's Liberty, extracts its parasitics and
# reads the functional constraints. Returns the block.
proc load_routed {libs threads} {
    global tech_lef cell_lef macro_lefs rc_settings rc_rules func_sdc spef check_name
    set def [setting ROUTED_DEF ""]
    set missing {}
    foreach file [concat [list $tech_lef $cell_lef] $macro_lefs $libs [list $rc_settings $rc_rules $func_sdc $def]] {
        if {$file eq "" || ![file readable $file]} {
            lappend missing [expr {$file eq "" ? "ROUTED_DEF (not set)" : $file}]
        }
    }
    if {[llength $missing]} {
        verdict inputs 0 "cannot read [join $missing {, }]"
        finish
    }

    set_thread_count $threads
    attempt views {
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef $macro_lefs {
            read_lef $lef
        }
        foreach lib $libs {
            read_liberty $lib
        }
        read_def $def
    }

    # Nets named after their driving cell read back from SPEF as pins of that
    # cell and lose their parasitics, so they are renamed for this session.
    set block [[[ord::get_db] getChip] getBlock]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            $net rename ${name}_net
            incr renamed
        }
    }

    # Extracted parasitics reach the timer only through SPEF.
    attempt parasitics {
        source $rc_settings
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rc_rules
        close [file tempfile ::spef $check_name.spef]
        write_spef $spef
        read_spef $spef
    }

    # Port budgets in the constraints refer to the tree's mean arrival, so they
    # are read after extraction.
    attempt constraints {
        set ::clock_tree_built 1
        read_sdc $func_sdc
        set_propagated_clock [all_clocks]
    }

    # The timer lists an output on no net, such as a spare cell's, as a driver
    # without parasitics, so those are counted apart.
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set net_count [llength [$block getNets]]
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $text -> unannotated partial]} {
        lassign [list $net_count $net_count] unannotated partial
    }
    set open 0
    set listing 0
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (\S+)} $line -> kind]} {
            set listing [expr {$kind eq "unannotated"}]
            continue
        }
        set pin [string trim $line]
        if {!$listing || $pin eq "" || [string first / $pin] < 0} continue
        set pins [get_pins -quiet $pin]
        if {![llength $pins]} continue
        set nets [get_nets -quiet -of_objects $pins]
        if {![llength $nets] || $nets eq "NULL"} {
            incr open
        }
    }
    set unannotated [expr {$unannotated - $open}]
    verdict parasitics [expr {$unannotated < 0.01 * $net_count && $partial == 0}] \
        "$unannotated of $net_count nets without parasitics, $partial in part ($renamed nets renamed, $open open outputs)"
    return $block
}
