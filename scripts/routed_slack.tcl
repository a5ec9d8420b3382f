# ==============================================================================
# routed_slack.tcl
# Slack of a routed layout at one corner and mode
# ==============================================================================

source flow/common.tcl
source scripts/corner_timing.tcl

set layout  $::env(SLACK_DB)
set mode    $::env(SLACK_MODE)
set sdc     $::env(SLACK_SDC)
set corner  $::env(SLACK_CORNER)
set report  $::env(SLACK_REPORT)

# ------------------------------------------------------------------------------
# Views and layout
# ------------------------------------------------------------------------------
# One corner is loaded, as sign-off loads it.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
switch $corner {
    slow { set libs $slow_libs }
    fast { set libs $fast_libs }
    default { error "unknown corner $corner" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $layout
source $rc_settings
set_thread_count $thread_count

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
corner_parasitics $results/[file rootname [file tail $report]] [list $corner]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
run_hook report

set handle [open $report.new w]
corner_slack_table $handle $mode $corner
close $handle
file rename -force $report.new $report
file delete $results/[file rootname [file tail $report]].spef \
    $results/[file rootname [file tail $report]]_$corner.spef
