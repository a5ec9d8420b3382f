# ==============================================================================
# cts.tcl
# Clock trunks and trees on placement estimates
# ==============================================================================

source flow/common.tcl
source flow/macros.tcl
source flow/interface.tcl
source flow/trunk.tcl

load_views
read_db $::env(PLACE_DB)
load_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_thread_count $thread_count
run_hook cts

# ------------------------------------------------------------------------------
# Trunks and taps
# ------------------------------------------------------------------------------
set bands [clock_bands]
lassign [build_trunk clk_sample $bands] sample_taps sample_branches
set die [[block] getDieArea]
lassign [build_trunk clk_fabric [list center [$die yMin] [$die yMax]]] fabric_taps fabric_branches

set gated {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        lappend gated [[$inst findITerm GCLK] getNet]
    }
}
# The branches get no tree of their own: the builder spent up to 11 levels on
# a branch to one gate, which then ended later than every tap.
set tree_nets [lmap net [concat $sample_taps $fabric_taps $gated] {
    string map {\\ ""} [$net getName]
}]

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# Each tree is built to end as early as it can, since the delay lines even
# them out afterwards.
clock_tree_synthesis -clk_nets $tree_nets \
    -buf_list $tree_buffers -root_buf $tap_buffer \
    -sink_clustering_size $tree_fanout -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $tree_buffer_distance {*}[hook_options trees]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Gates, bands and macros
# ------------------------------------------------------------------------------
# The trees under the taps and branches are built apart and end at different
# times. Each gate whose tree fits moves onto its band's tree where it then
# ends with the tap's. Delay lines from the trunk feed the taps and the other
# branches so that every tree ends at once, and the memories the macro lead
# ahead. Each memory then moves onto its band's tree where a net is due.
set handle [open $reports/clock_branches.rpt w]
set sample_branches [hang_branches $sample_taps $sample_branches gate $handle]
set fabric_branches [hang_branches $fabric_taps $fabric_branches gate $handle]
build_delay_lines $sample_taps $sample_branches $handle
build_delay_lines $fabric_taps $fabric_branches $handle
set sample_branches [hang_branches $sample_taps $sample_branches macro $handle]
set fabric_branches [hang_branches $fabric_taps $fabric_branches macro $handle]
close $handle
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that it stands.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set handle [open $reports/clock_groups.rpt w]
puts $handle [format "  %-40s %-6s %6s  %7s %7s %7s" group kind sinks "min ns" "mean ns" "max ns"]
report_clock_groups $handle [concat $sample_taps $sample_branches]
report_clock_groups $handle [concat $fabric_taps $fabric_branches]
close $handle

run_hook report
report_design_area > $reports/cts_area.rpt
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} > $reports/cts_hold.rpt
report_worst_slack -max > $reports/cts_wns.rpt
report_worst_slack -min >> $reports/cts_wns.rpt
report_tns >> $reports/cts_wns.rpt

write_outputs 4_cts
