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
proc init_outline {width} {
    global aspect_ratio core_margin site
    set site_width 0.48
    set row_height 3.78
    set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
    set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
    set height [expr {$aspect_ratio * $width}]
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

proc build_floorplan {width} {
    global macro_halo
    init_outline $width
    set plan [place_macro_column]
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
    return $plan
}

# Trial outline, to measure what the macros and halos take. Synthesis buffers
# were chosen before the cells had places, and placement buffers anew. Its
# rows end flush with the east edge; the outline's rows then snap west to
# gcell lines, and the rows that a snap takes raise the utilization a little.
set macro_gcell_snap 0
init_outline $trial_die_width
remove_buffers
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]
set cell_area [start_cell_area]
build_floorplan $trial_die_width
set core [[block] getCoreArea]
set blocked [expr {[microns [$core dx]] * [microns [$core dy]] - [row_area]}]

# The die width that gives the target utilization at the set aspect ratio,
# no narrower than the widest macro row beside the least west column.
set needed [expr {$cell_area / $target_utilization + $blocked}]
set margin [microns [$core xMin]]
set a $aspect_ratio
set b [expr {-2.0 * $margin * (1.0 + $a)}]
set c [expr {4.0 * $margin * $margin - $needed}]
set fit_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set widest 0.0
set macros [find_macros]
foreach row [column_rows $macros] {
    if {$row ne "strip"} {
        set widest [expr {max($widest, [lindex [row_size $macros $row] 0])}]
    }
}
# A row's west edge snaps west to the gcell grid by less than one gcell.
set least_width [expr {$widest + $route_gcell + $macro_halo + $west_column_min + 2.0 * $margin}]
# Above the ceiling the outline stays at the ceiling and the utilization goes
# over its target, which the floorplan check reports; fewer lanes are the cure.
set die_width [expr {ceil(max($fit_width, $least_width) / 0.48) * 0.48}]
set ceiling_width [expr {floor(sqrt($max_die_area / $aspect_ratio) / 0.48) * 0.48}]
set held ""
if {$die_width > $ceiling_width} {
    set held [format "held at the ceiling; the target needs %.2f um" $die_width]
    set die_width $ceiling_width
}
if {$die_width < $least_width} {
    error "the macro column does not fit under the outline ceiling"
}
set die_area [expr {$die_width * $die_width * $aspect_ratio}]

set macro_gcell_snap 1
lassign [build_floorplan $die_width] strip column_report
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
puts $handle [format "die              %.2f x %.2f um" $die_width [expr {$die_width * $aspect_ratio}]]
puts $handle [format "die area         %.0f um2" $die_area]
puts $handle [format "fitted width     %.2f um" $fit_width]
puts $handle [format "least width      %.2f um" $least_width]
if {$held ne ""} {
    puts $handle "outline          $held"
}
puts $handle [format "cell area        %.0f um2" $cell_area]
puts $handle [format "free core area   %.0f um2" $free]
puts $handle [format "utilization      %.1f %%" [expr {100.0 * $utilization}]]
puts $handle [format "strip            %.2f to %.2f um" {*}$strip]
puts $handle ""
puts $handle [join $column_report \n]
close $handle
puts [read [open $reports/floorplan.rpt]]

write_outputs 2_1_floorplan
