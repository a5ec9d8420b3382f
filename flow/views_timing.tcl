# ==============================================================================
# views_timing.tcl
# Liberty timing model of one corner
# ==============================================================================

source flow/views_common.tcl

# One corner a session: with several loaded, a model takes clock-to-output
# times of the slowest corner, which hides hold misses at the chip.
set corner $::env(HANDOFF_CORNER)

load_lefs
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
load_layout
read_spef [spef_file $corner]
read_sdc $handoff_work/kilmar_css_func_model.sdc

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
set lib_file $handoff_dir/kilmar_css_$corner.lib
write_timing_model -library_name kilmar_css_$corner -cell_name kilmar_css $lib_file
mark_generated $lib_file "/*" " */"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_clock_latency -digits 3 > $reports/latency_$corner.rpt

set handle [open $reports/slack_$corner.rpt w]
slack_table $handle "setup, $corner"
slack_table $handle "hold, $corner" min
close $handle
