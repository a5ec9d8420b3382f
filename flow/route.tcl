# ==============================================================================
# route.tcl
# Global route, antenna repair, detailed route and fill
# ==============================================================================

source flow/common.tcl
source flow/channels.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# The router reserves less of each layer than placement does, which spreads
# cells for routes that it then finds room for.
set route_layer_adjustment {Metal2 0.2 Metal3 0.1 Metal4 0.1 Metal5 0.0}
set overflow_limit         5
set antenna_cell           sg13g2_antennanp
set antenna_margin         10
set filler_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

load_views
read_db $::env(CTS_DB)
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
global_route -verbose -allow_congestion -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
run_hook repair
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
check_placement -verbose

# Detailed routing starts only from a global route without overflow, but
# for a few tracks at macro corners, where the gcell that straddles the
# macro's edge keeps one track too few whatever the adjustments.
global_route -verbose -allow_congestion -congestion_report_file $reports/route_congestion.rpt
set handle [open $reports/route_channels.rpt w]
lassign [channel_overflow $reports/route_congestion.rpt $handle] in_channels outside
close $handle
if {$in_channels + $outside > $overflow_limit} {
    write_outputs 5_route_global
    error "global route overflows by $in_channels tracks in the macro channels and $outside outside them"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# Fillers go in ahead of the route. Decap cells are left out, and plain
# fillers never conflict with wires.
filler_placement $filler_cells
global_connect
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
write_outputs 5_route

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# Timing on extracted parasitics, the constraints' own figures: setup at the
# slow corner, hold at the fast one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
run_hook report
report_design_area > $reports/route_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_drv.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $reports/route_constraints.rpt

# Inputs that nothing reads, which the timer lists as unconstrained once
# their delays count from a reference pin
set handle [open $reports/route_unread.rpt w]
foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
        puts $handle [$bterm getName]
    }
}
close $handle
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} > $reports/route_hold.rpt

set handle [open $reports/route.rpt w]
puts $handle [format "cells placed         %7d" [llength [[block] getInsts]]]
puts $handle [format "wiring faults        %7d" [check_wiring]]
foreach net {VDD VSS} {
    puts $handle [format "supply %-13s %7s" $net [expr {[catch {check_power_grid -net $net}] ? "open" : "joined"}]]
}
puts $handle [format "placement          %9s" [expr {[catch {check_placement -verbose}] ? "illegal" : "legal"}]]
slack_table $handle "setup, extracted"
slack_table $handle "hold, extracted" min
close $handle
