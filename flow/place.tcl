# ==============================================================================
# place.tcl
# Global placement, scan stitch, design repair and detailed placement
# ==============================================================================

source flow/common.tcl
source flow/scan_stitch.tcl
source flow/interface.tcl
source flow/trees.tcl
source flow/spare_pools.tcl

load_views
read_db $::env(GRID_DB)
load_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_thread_count $thread_count
run_hook place

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set free_area 0.0
foreach row [[block] getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set start_utilization [expr {$cell_area / $free_area}]

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------
# Interface flops stand fixed at their macro pins through global placement.
# A first placement gives the other flops their places for the chains and
# the trees; the second goes on from it with the scan nets in view.
set interface [place_interface_flops]
global_placement -density $place_density

# Room for the late change: a square of the planned area is kept free of cells
# at the centre of the ionogram's read-modify-write stage until the fillers go
# in, so that the change's gates find sites beside the stage. The blockage
# also holds the ionogram's spare pool on one side of the square, so that
# the pool does not take the square's sites.
proc pool_width {height} {
    global spare_pools spare_pool_slack
    set width 0
    dict for {master count} [dict get $spare_pools iono] {
        incr width [expr {$count * [[[ord::get_db] findMaster $master] getWidth]}]
    }
    set site [[lindex [[block] getRows] 0] getSite]
    set rows [expr {$height / [$site getHeight] - 1}]
    set width [expr {int(ceil($width * (1.0 + $spare_pool_slack) / $rows))}]
    return [expr {(($width + [$site getWidth] - 1) / [$site getWidth]) * [$site getWidth]}]
}

# The square and the pool's part beside it on the side given, as two boxes
proc room_square {side} {
    global eco_room_cells eco_cell_area eco_room_shift
    lassign [stage_centroid] stage_x stage_y
    set half [dbu [expr {sqrt($eco_room_cells * $eco_cell_area) / 2.0}]]
    set x_low [expr {$stage_x - $half}]
    set x_high [expr {$stage_x + $half}]
    set pool [pool_width [expr {2 * $half}]]
    if {$side eq "west"} {
        set pool_low [expr {$x_low - $pool}]
        set pool_high $x_low
    } else {
        set pool_low $x_high
        set pool_high [expr {$x_high + $pool}]
    }
    set block_low [expr {min($x_low, $pool_low)}]
    set block_high [expr {max($x_high, $pool_high)}]
    # Rows that run across the blockage's width; bands without rows (a
    # memory's halo, the pin channels) hold no sites.
    set spans {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $block_low && [$box xMax] >= $block_high} {
            lappend spans [list [$box yMin] [$box yMax]]
        }
    }
    set spans [lsort -integer -index 0 $spans]
    set height [[[lindex [[block] getRows] 0] getSite] getHeight]
    # The square moves row by row, nearest first, until rows cover it whole.
    for {set step 0} {$step <= $eco_room_shift} {incr step} {
        foreach sign [expr {$step ? {-1 1} : {1}}] {
            set y_low [expr {$stage_y - $half + $sign * $step * $height}]
            set y_high [expr {$y_low + 2 * $half}]
            set reach $y_low
            foreach span $spans {
                lassign $span span_low span_high
                if {$span_low <= $reach && $span_high > $reach} {
                    set reach $span_high
                }
            }
            if {$reach >= $y_high} {
                if {$step} {
                    puts [format "room square moved %+.2f um off a band without rows" \
                        [microns [expr {$sign * $step * $height}]]]
                }
                return [list [list $x_low $y_low $x_high $y_high] [list $pool_low $y_low $pool_high $y_high]]
            }
        }
    }
    error "no rows cover the room square within $eco_room_shift rows of the stage"
}

proc keep_room {square pool} {
    lassign $square x_low y_low x_high y_high
    lassign $pool pool_low pool_y_low pool_high
    puts [format "room square at %.2f %.2f, spare pool from %.2f to %.2f" \
        [microns $x_low] [microns $y_low] [microns $pool_low] [microns $pool_high]]
    return [odb::dbBlockage_create [block] [expr {min($x_low, $pool_low)}] $y_low \
        [expr {max($x_high, $pool_high)}] $y_high]
}

proc overlap_area {first second} {
    lassign $first a_x_low a_y_low a_x_high a_y_high
    lassign $second b_x_low b_y_low b_x_high b_y_high
    set dx [expr {min($a_x_high, $b_x_high) - max($a_x_low, $b_x_low)}]
    set dy [expr {min($a_y_high, $b_y_high) - max($a_y_low, $b_y_low)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

lassign [room_square $spare_pool_side] room_box pool_box
set room [keep_room $room_box $pool_box]

stitch_scan_chains

# The stage's flip-flops stay within eco_stage_reach of the square through
# the timed placement, in a region that goes once it ends. Left free, the
# timed placement drew a third of the power register 500 um north toward
# the detector, and only 2,215 usable sites then lay within 80 um of the
# stage's centroid (run r28).
proc keep_stage {box} {
    global eco_room_registers eco_stage_reach
    lassign $box x_low y_low x_high y_high
    set reach [dbu $eco_stage_reach]
    set core [[block] getCoreArea]
    set region [odb::dbRegion_create [block] stage_region]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {max([$core xMin], $x_low - $reach)}] \
        [expr {max([$core yMin], $y_low - $reach)}] [expr {min([$core xMax], $x_high + $reach)}] \
        [expr {min([$core yMax], $y_high + $reach)}]
    set group [odb::dbGroup_create $region stage_group]
    foreach inst [[block] getInsts] {
        if {[regexp $eco_room_registers [string map {\\ ""} [$inst getName]]]} {
            $group addInst $inst
        }
    }
    return [list $group $region]
}
lassign [keep_stage $room_box] stage_group stage_region

# Reset and scan enable trees are built on the first placement, since the
# timed placement buffers these nets as they stand.
build_trees
global_placement -incremental -timing_driven -routability_driven -density $place_density
release_interface_flops $interface
odb::dbGroup_destroy $stage_group
odb::dbRegion_destroy $stage_region

# The timed placement pushes the stage's flip-flops out of the square, to one
# side: in run r13 and on the gcell-aligned layout their centroid ended 80 um
# east of it, with half of the room farther than 80 um from them. The square
# moves to where they now stand, and the detailed placement below clears it.
# The pool goes beside it on the side where the timed placement kept more
# room free: a pool on logic that the detailed placement had to push away
# drove the adder stage's sums over 200 um to their flip-flops, 0.27 ns
# slower.
set kept [list $room_box $pool_box]
odb::dbBlockage_destroy $room
set best {}
foreach side {west east} {
    lassign [room_square $side] square pool
    set free [expr {[overlap_area $pool [lindex $kept 0]] + [overlap_area $pool [lindex $kept 1]]}]
    if {$best eq "" || $free > [lindex $best 0]} {
        set best [list $free $square $pool]
    }
}
lassign $best kept_area room_box pool_box
set room [keep_room $room_box $pool_box]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
source flow/spares.tcl

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
run_hook repair
repair_design {*}[hook_options port_repair]
detailed_placement

# Setup repair on placement estimates
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area > $reports/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $reports/place_constraints.rpt

set handle [open $reports/place.rpt w]
puts $handle [format "cell area at start    %.0f um2" $cell_area]
puts $handle [format "free core area        %.0f um2" $free_area]
puts $handle [format "utilization at start  %.1f %%" [expr {100.0 * $start_utilization}]]
puts $handle [format "spare cell area       %.0f um2" $spare_total]
puts $handle [format "with spares           %.1f %%" [expr {100.0 * $spare_utilization}]]
puts $handle [format "cells placed         %7d" [llength [[block] getInsts]]]
slack_table $handle "setup, as repaired"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/place_setup_repair.rpt

# The figures that count are those of the constraints alone: slow corner,
# ideal clocks, the locked uncertainty and the 5 % derates.
run_hook report
slack_table $handle "setup, constraints alone"
close $handle
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/place_setup.rpt
report_checks -path_delay max -through [get_pins -hierarchical */A_DOUT*] -fields {slew cap fanout} \
    > $reports/place_macro_read.rpt
report_worst_slack -min > $reports/place_hold.rpt

write_outputs 3_place

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------
# Routed here only to judge the floorplan; the routes are not kept.
# The router writes its congestion report only where the route overflows.
file delete -force $reports/place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
if {![file exists $reports/place_congestion.rpt]} {
    set handle [open $reports/place_congestion.rpt w]
    puts $handle "no congestion: the global route of the placement ended without overflow"
    close $handle
}
