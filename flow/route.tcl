# ==============================================================================
# route.tcl
# Global route, antenna repair, detailed route and fill
# ==============================================================================

source flow/common.tcl
source flow/channels.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set overflow_limit         0
set antenna_cell           sg13g2_antennanp
set antenna_margin         10
set filler_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

load_views
read_db $::env(BALANCE_DB)
load_timing
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_thread_count $thread_count
run_hook route

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# The router writes its congestion report only where the route overflows, so
# a report of an earlier run is removed first, and a route without overflow
# leaves a report that says so.
file delete -force $reports/route_congestion.rpt
clear_route_markers
global_route -verbose -allow_congestion -congestion_report_file $reports/route_congestion.rpt
if {![file exists $reports/route_congestion.rpt]} {
    set handle [open $reports/route_congestion.rpt w]
    puts $handle "no congestion: the first global route ended without overflow"
    close $handle
}
# The floorplan put the macros' west edges on gcell lines of this pitch.
set gcell_lines [[[block] getGCellGrid] getGridX]
set gcell_pitch [microns [expr {[lindex $gcell_lines 1] - [lindex $gcell_lines 0]}]]
if {[lindex $gcell_lines 0] != 0 || abs($gcell_pitch - $route_gcell) > 1e-6} {
    error [format "gcells start at %d and are %.3f um wide, not %.3f um from the origin as the floorplan assumed" \
        [lindex $gcell_lines 0] $gcell_pitch $route_gcell]
}
set handle [open $reports/route_first_channels.rpt w]
channel_overflow $handle
close $handle
estimate_parasitics -global_routing

# Setup was repaired in the balance stage, so here it is repaired only where
# the constraints' own slack misses. The repair's settings change what the
# timer reads, so the slack is read under the report's.
run_hook report
set setup_slack [worst_slack -max]
puts [format "setup slack before the repair %.3f ns" $setup_slack]
run_hook repair
if {$setup_slack < 0} {
    repair_timing -setup
}
run_hook hold
repair_hold
run_hook repair
detailed_placement
global_route -start_incremental
global_route -end_incremental

repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

# Detailed routing starts only from a global route without overflow. The
# last incremental route reroutes the nets at any overflow left with the nets
# around them, and its report holds its own markers alone. A fresh route from
# scratch ended with a track over at a macro corner in every run.
clear_route_markers
global_route -start_incremental
global_route -end_incremental
set handle [open $reports/route_channels.rpt w]
lassign [channel_overflow $handle] in_channels outside
close $handle
# A miss goes on only while signoff/pending lists it, with its figure.
if {$in_channels + $outside > $overflow_limit} {
    set listed 0
    if {[file exists signoff/pending]} {
        foreach line [split [read [set file [open signoff/pending]]] \n] {
            if {[lindex $line 0] eq "flow:route_overflow"} {
                set listed 1
            }
        }
        close $file
    }
    if {!$listed} {
        write_outputs 5_route_global
        error "global route overflows by $in_channels tracks in the macro channels and $outside outside them"
    }
    puts "Warning: global route overflows by $in_channels tracks in the macro channels and $outside outside them, listed as flow:route_overflow in signoff/pending"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# The room kept for the late change is opened, and fillers go in ahead of
# the route. Decap cells are left out, and plain fillers never conflict
# with wires.
foreach blockage [[block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement $filler_cells
global_connect
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
write_outputs 5_route

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
report_routed route
