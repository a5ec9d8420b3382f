# ==============================================================================
# floorplan.tcl
# Outline, rows, tracks, macro column and ports
# ==============================================================================

source flow/common.tcl
source flow/macros.tcl
source flow/pins.tcl

load_views
read_verilog $::env(SYNTH_NETLIST)
link_design $top
load_timing
set_thread_count $thread_count
run_hook floorplan

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
proc init_outline {width height} {
    global core_margin site
    set site_width 0.48
    set row_height 3.78
    set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
    set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
    set core_right [expr {$margin_x + floor(($width - 2 * $margin_x) / $site_width) * $site_width}]
    set core_top [expr {$margin_y + floor(($height - 2 * $margin_y) / $row_height) * $row_height}]
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus NONE
        }
    }
    initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
        -core_area [list $margin_x $margin_y $core_right $core_top]
    source flow/tracks.tcl
}

proc row_area {} {
    set area 0.0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
    }
    return $area
}

# Standard-cell area at the start of global placement: every flop counted as
# its scan twin, tie cells split one per load.
proc start_cell_area {} {
    global scan_flops
    set db [ord::get_db]
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[dict exists $scan_flops [$master getName]]} {
            set master [$db findMaster [dict get $scan_flops [$master getName]]]
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc build_floorplan {width height} {
    global macro_halo
    init_outline $width $height
    set plan [place_macro_column]
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
    return $plan
}

# Synthesis buffers were chosen before the cells had places, and placement
# buffers anew.
set macro_gcell_snap 1
init_outline $die_width $die_height
remove_buffers
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]
set cell_area [start_cell_area]

# The frozen outline must still hold the widest macro row beside the least
# west column, with the row's snap west to the gcell grid.
set margin [microns [[[block] getCoreArea] xMin]]
set widest 0.0
set macros [find_macros]
foreach row [column_rows $macros] {
    if {$row ne "strip"} {
        set widest [expr {max($widest, [lindex [row_size $macros $row] 0])}]
    }
}
set least_width [expr {$widest + $route_gcell + $macro_halo + $west_column_min + 2.0 * $margin}]
if {$die_width < $least_width} {
    error [format "the macro column needs a die %.2f um wide, the frozen outline is %.2f um" $least_width $die_width]
}

lassign [build_floorplan $die_width $die_height] strip column_report
set core [[block] getCoreArea]
set free [row_area]
set utilization [expr {$cell_area / $free}]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
place_ports $strip

# ------------------------------------------------------------------------------
# East margin
# ------------------------------------------------------------------------------
# The margin between the macro column and the die edge is closed to Metal1 to
# Metal4 outside the strip. Left open, the router took it for a vertical
# bypass of the column, and it held most of the overflow at placement.
set tech [[ord::get_db] getTech]
set die [[block] getDieArea]
set strip_low  [dbu [lindex $strip 0]]
set strip_high [dbu [lindex $strip 1]]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
    set tech_layer [$tech findLayer $layer]
    odb::dbObstruction_create [block] $tech_layer [$core xMax] [$core yMin] [$die xMax] $strip_low
    odb::dbObstruction_create [block] $tech_layer [$core xMax] $strip_high [$die xMax] [$core yMax]
}
# A row that its gcell snap moved off the core's east edge leaves a gap, closed
# the same way beside the macro, so that the margin stays shut outside the strip.
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] >= [$core xMax]} continue
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
        odb::dbObstruction_create [block] [$tech findLayer $layer] [$box xMax] [$box yMin] [$core xMax] [$box yMax]
    }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set handle [open $reports/floorplan.rpt w]
puts $handle [format "die              %.2f x %.2f um (frozen)" $die_width $die_height]
puts $handle [format "die area         %.0f um2" [expr {$die_width * $die_height}]]
puts $handle [format "least width      %.2f um" $least_width]
puts $handle [format "cell area        %.0f um2" $cell_area]
puts $handle [format "free core area   %.0f um2" $free]
puts $handle [format "utilization      %.1f %%" [expr {100.0 * $utilization}]]
puts $handle [format "strip            %.2f to %.2f um" {*}$strip]
puts $handle ""
puts $handle [join $column_report \n]
close $handle
puts [read [open $reports/floorplan.rpt]]

write_outputs 2_1_floorplan
