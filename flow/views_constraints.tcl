# ==============================================================================
# views_constraints.tcl
# Constraints of one mode as the routed block stands
# ==============================================================================

source flow/views_common.tcl

set mode $::env(HANDOFF_MODE)
set mode_sdc $::env(HANDOFF_SDC_DIR)/kilmar_css_$mode.sdc

load_lefs
define_corners {*}[lmap {corner libs scale} $corners {set corner}]
foreach {corner libs scale} $corners {
    foreach lib [set $libs] {
        read_liberty -corner $corner $lib
    }
}
load_layout
foreach {corner libs scale} $corners {
    read_spef -corner $corner [spef_file $corner]
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival at
# every corner, so all three corners are loaded when the SDC is read, and the
# written file names that register as each budget's reference pin.
set ::clock_tree_built 1
read_sdc $mode_sdc

# Mean clock arrival at the registers
set handle [open $reports/arrival_$mode.rpt w]
puts $handle [format "%-12s %-18s %12s" clock corner "mean (ns)"]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach {corner libs scale} $corners {
        puts $handle [format "%-12s %-18s %12.3f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
close $handle

set sdc_file $handoff_dir/kilmar_css_$mode.sdc
write_sdc -digits 6 $sdc_file

# The writer names the slow library in every driving cell; without the name
# the chip takes the cell from the corner that it times.
set handle [open $sdc_file]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

set chip_lines {}
set model_lines {}
foreach line $lines {
    if {[string match set_driving_cell* $line]} {
        regsub { -library \S+} $line {} line
    } else {
        lappend model_lines $line
    }
    lappend chip_lines $line
}

set handle [open $sdc_file w]
puts $handle [join $chip_lines \n]
close $handle
mark_generated $sdc_file "#"

# The timing models are written without the port drivers, since a model
# counts the driver of the clock port into every arc.
set handle [open $handoff_work/kilmar_css_${mode}_model.sdc w]
puts $handle [join $model_lines \n]
close $handle
