# ==============================================================================
# views_parasitics.tcl
# Extracted parasitics of the routed block by corner
# ==============================================================================

source flow/views_common.tcl

load_lefs
load_layout
kit_via_resistance

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set extracted $handoff_work/extracted.spef
write_spef $extracted

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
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

foreach {corner libs scale} $corners {
    write_corner_spef $extracted [spef_file $corner] $scale
}
file delete $extracted
