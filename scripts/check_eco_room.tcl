# ==============================================================================
# check_eco_room.tcl
# Room for the late change on the routed layout
# ==============================================================================

set check_name check_eco_room
source scripts/routed_timing.tcl
source scripts/netlist_walks.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# The read-modify-write stage takes the change's gates and the sample
# synchronizer, the control register one fabric flop and a few gates. The
# planned 300 cells of 20 um2 need a disc of at least 44 um even if it were
# empty, and the stage's flip-flops lie 127 um from their centroid on
# average, so room is counted within 80 um of it, inside the stage.
set threads          [setting CHECK_THREADS 4]
set report_path      [setting ECO_ROOM_REPORT ""]
set distance         [setting CHECK_ECO_DISTANCE 80.0]
set stage_cells      [setting CHECK_ECO_CELLS $eco_room_cells]
set host_cells       [setting CHECK_ECO_HOST_CELLS 8]
set cell_area        [setting CHECK_ECO_CELL_AREA ""]
set sample_flops     2
set fabric_flops     1
set max_fanout       [setting CHECK_MAX_FANOUT $tree_fanout]
set least_run        4
set leaves_listed    4
set stage_registers  {^u_ionogram\.(old_q|power_q|sum_q)\[\d+\]}
set host_registers   {^u_host\.run_copy\M}
set gate_masters     sg13g2_*lgcp_*
set scan_pin         SCD
set repeater_depth   64

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
foreach {name value} [list CHECK_ECO_DISTANCE $distance CHECK_ECO_CELLS $stage_cells \
        CHECK_ECO_HOST_CELLS $host_cells CHECK_MAX_FANOUT $max_fanout] {
    if {![string is double -strict $value] || $value < 0} {
        verdict inputs 0 "$name '$value' is not a number of at least 0"
        finish
    }
}
if {$cell_area ne "" && (![string is double -strict $cell_area] || $cell_area <= 0)} {
    verdict inputs 0 "CHECK_ECO_CELL_AREA '$cell_area' is not an area"
    finish
}

# ------------------------------------------------------------------------------
# Layout, parasitics and constraints
# ------------------------------------------------------------------------------
set started [clock seconds]
set block [load_routed $slow_libs $threads]

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------
proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [box_center [$inst getBBox]] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set stage {}
set host {}
set logic_area 0.0
set logic_count 0
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[is_register $inst] && [regexp $stage_registers $name]} {
        lappend stage $inst
    } elseif {[is_register $inst] && [regexp $host_registers $name]} {
        lappend host $inst
    }
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![is_register $inst]} {
        set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr logic_count
    }
}
if {![llength $stage] || ![llength $host]} {
    verdict places 0 "[llength $stage] flops match $stage_registers, [llength $host] match $host_registers"
    finish
}

# The demand takes the larger of the planned cell area and the mean of the
# design's logic cells.
set mean_logic [expr {$logic_count ? $logic_area / $logic_count : 0.0}]
if {$cell_area eq ""} {
    set cell_area [expr {max($eco_cell_area, $mean_logic)}]
}
set places [dict create \
    stage [dict create label "read-modify-write stage" insts $stage clock clk_sample gated 0 \
        flops $sample_flops area [expr {$stage_cells * $cell_area}] cells $stage_cells] \
    host [dict create label "control register" insts $host clock clk_fabric gated 1 \
        flops $fabric_flops area [expr {$fabric_flops * $scan_flop_area + $host_cells * $cell_area}] \
        cells [expr {$fabric_flops + $host_cells}]]]
dict for {key place} $places {
    set center [centroid [dict get $place insts]]
    dict set places $key center $center
    set ways {}
    foreach inst [dict get $place insts] {
        lassign [box_center [$inst getBBox]] x y
        lappend ways [expr {hypot($x - [lindex $center 0], $y - [lindex $center 1])}]
    }
    dict set places $key spread [mean $ways]
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------
# A site is free when no cell other than a filler covers it. Sites count
# within a radius of a place, center to center, and only in runs of free
# sites at least the least run long. The radii of the sweep show how far
# the room reaches.
set sweep [lsort -real -unique [lmap radius [concat $distance {20 40 60 80 100 150 200}] {format %g $radius}]]
set widest [tcl::mathfunc::max {*}$sweep]
set dbu_per_micron [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc free_sites {center radius covers} {
    global block least_run dbu_per_micron
    lassign $center center_x center_y
    set x_low [expr {round(($center_x - $radius) * $dbu_per_micron)}]
    set x_high [expr {round(($center_x + $radius) * $dbu_per_micron)}]
    set y_low [expr {round(($center_y - $radius) * $dbu_per_micron)}]
    set y_high [expr {round(($center_y + $radius) * $dbu_per_micron)}]
    set free 0
    set usable 0
    foreach row [$block getRows] {
        set site [$row getSite]
        set width [$site getWidth]
        set height [$site getHeight]
        lassign [$row getOrigin] origin_x origin_y
        if {$origin_y + $height <= $y_low || $origin_y >= $y_high} continue
        set count [$row getSiteCount]
        set spacing [$row getSpacing]
        set dy [expr {[microns [expr {$origin_y + $height / 2}]] - $center_y}]
        set blocked {}
        foreach cover $covers {
            lassign $cover cover_x_low cover_y_low cover_x_high cover_y_high
            if {$cover_y_high <= $origin_y || $cover_y_low >= $origin_y + $height} continue
            lappend blocked [list $cover_x_low $cover_x_high]
        }
        set blocked [lsort -integer -index 0 $blocked]
        set low [expr {max(0, ($x_low - $origin_x) / $spacing)}]
        set high [expr {min($count, ($x_high - $origin_x) / $spacing + 1)}]
        set run 0
        set cursor 0
        for {set index $low} {$index <= $high} {incr index} {
            set is_free 0
            if {$index < $high} {
                set site_x [expr {$origin_x + $index * $spacing}]
                set dx [expr {[microns [expr {$site_x + $width / 2}]] - $center_x}]
                if {hypot($dx, $dy) <= $radius} {
                    set is_free 1
                    while {$cursor < [llength $blocked] && [lindex $blocked $cursor 1] <= $site_x} {
                        incr cursor
                    }
                    foreach span [lrange $blocked $cursor end] {
                        lassign $span span_low span_high
                        if {$span_low >= $site_x + $width} break
                        if {$span_high > $site_x} {
                            set is_free 0
                            break
                        }
                    }
                }
            }
            if {$is_free} {
                incr run
                incr free
            } else {
                if {$run >= $least_run} {
                    incr usable $run
                }
                set run 0
            }
        }
    }
    return [list $free $usable]
}

set site [[lindex [$block getRows] 0] getSite]
set site_area [expr {[microns [$site getWidth]] * [microns [$site getHeight]]}]
attempt sites {
    set covers [dict create]
    foreach key [dict keys $places] {
        dict set covers $key {}
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        set box [$inst getBBox]
        lassign [box_center $box] x y
        dict for {key place} $places {
            lassign [dict get $place center] center_x center_y
            set reach [expr {$widest + [microns [expr {max([$box getDX], [$box getDY])}]]}]
            if {abs($x - $center_x) > $reach || abs($y - $center_y) > $reach} continue
            dict lappend covers $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict for {key place} $places {
        set need [expr {int(ceil([dict get $place area] / $site_area))}]
        dict set places $key need $need
        set room {}
        foreach radius $sweep {
            lappend room $radius [free_sites [dict get $place center] $radius [dict get $covers $key]]
        }
        dict set places $key room $room
        lassign [dict get $room [format %g $distance]] free usable
        dict set places $key free $free
        dict set places $key usable $usable
    }
}

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------
# Every net that drives register clock pins, with its clock, whether a clock
# gate stands above it, its loads, its driver's place and slew, and the mean
# late arrival at its sinks.
proc is_gated {net} {
    global gate_masters
    foreach up [ancestors $net] {
        foreach pin [$up getITerms] {
            if {[$pin isOutputSignal] && [string match $gate_masters [[[$pin getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}

proc root_clock {net} {
    set top [lindex [ancestors $net] end]
    return [plain [$top getName]]
}

set leaves [dict create]
attempt leaves {
    foreach inst [$block getInsts] {
        if {![is_register $inst] || [[$inst getMaster] isBlock]} continue
        set iterm [clock_iterm $inst]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[dict exists $leaves $net]} continue
        set loads 0
        set arrivals {}
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
                continue
            }
            incr loads
            lappend arrivals [lindex [pin_arrivals [plain [[$pin getInst] getName]]/[[$pin getMTerm] getName]] 1]
        }
        if {$driver eq "NULL"} continue
        set driver_name [plain [[$driver getInst] getName]]/[[$driver getMTerm] getName]
        set slew [get_property [get_pins $driver_name] slew_max]
        dict set leaves $net [dict create name [plain [$net getName]] clock [root_clock $net] \
            gated [is_gated $net] loads $loads place [box_center [$driver getBBox]] \
            slew $slew arrival [mean $arrivals]]
    }
}

dict for {key place} $places {
    lassign [dict get $place center] center_x center_y
    set own {}
    foreach inst [dict get $place insts] {
        lappend own [[clock_iterm $inst] getNet]
    }
    set near {}
    dict for {net leaf} $leaves {
        if {[dict get $leaf clock] ne [dict get $place clock]} continue
        if {![dict get $place gated] && [dict get $leaf gated]} continue
        lassign [dict get $leaf place] x y
        set way [expr {hypot($x - $center_x, $y - $center_y)}]
        lappend near [dict merge $leaf [dict create way $way own [expr {$net in $own}]]]
    }
    dict set places $key leaves [lsort -command {apply {{a b} {
        expr {[dict get $a way] < [dict get $b way] ? -1 : [dict get $a way] > [dict get $b way]}}}} $near]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Each scan flop's predecessor, then each chain from its scan input port
set successor [dict create]
set first [dict create]
attempt chains {
    foreach inst [$block getInsts] {
        set scan [$inst findITerm $scan_pin]
        if {$scan eq "NULL"} continue
        lassign [chain_start $scan $repeater_depth] kind start
        switch $kind {
            flop { dict set successor $start $inst }
            port { dict set first $start $inst }
        }
    }
    set chain_of [dict create]
    set lengths [dict create]
    dict for {port inst} $first {
        if {![regexp {\[(\d+)\]} $port -> chain]} continue
        set length 0
        while {$inst ne "" && $length <= 100000} {
            incr length
            set name [plain [$inst getName]]
            dict set chain_of $name $chain
            set inst [expr {[dict exists $successor $name] ? [dict get $successor $name] : ""}]
        }
        dict set lengths $chain $length
    }
}
if {![dict size $lengths]} {
    verdict chains 0 "no chain from a scan input port"
    finish
}

dict for {key place} $places {
    lassign [dict get $place center] center_x center_y
    set near [dict create]
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {![dict exists $chain_of $name]} continue
        lassign [box_center [$inst getBBox]] x y
        if {hypot($x - $center_x, $y - $center_y) > $distance} continue
        set group [tree_group $inst]
        if {[lindex $group 0] ne [dict get $place clock]} continue
        dict incr near [dict get $chain_of $name]
    }
    foreach inst [dict get $place insts] {
        set name [plain [$inst getName]]
        if {[dict exists $chain_of $name] && ![dict exists $near [dict get $chain_of $name]]} {
            dict set near [dict get $chain_of $name] 0
        }
    }
    dict set places $key chains $near
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set out [expr {$report_path eq "" ? "stdout" : [open $report_path w]}]
proc line {{text ""}} {
    puts $::out $text
}

line
line [format "Room for the late change in %s within %.1f um, slow corner" [file tail [setting ROUTED_DEF {}]] $distance]
line
line [format "  cell area assumed       %8.2f um2 (plan %.2f, mean of %d logic cells %.2f)" \
    $cell_area $eco_cell_area $logic_count $mean_logic]
line [format "  site                    %8.4f um2, runs of %d sites or more count" $site_area $least_run]
line [format "  clock leaf fanout limit %8d" $max_fanout]
line [format "  scan chain limit        %8d flops" $scan_max_length]
line
line "Free sites, empty or under fillers, within the distance"
line
line [format "  %-24s %8s %8s %6s %7s %7s %7s %8s %8s" place x y flops spread free usable need cells]
dict for {key place} $places {
    lassign [dict get $place center] x y
    line [format "  %-24s %8.1f %8.1f %6d %7.1f %7d %7d %8d %8d" [dict get $place label] $x $y \
        [llength [dict get $place insts]] [dict get $place spread] [dict get $place free] \
        [dict get $place usable] [dict get $place need] [dict get $place cells]]
}
line "  (spread: mean way of the place's flops from their centroid, um)"
line
line "Usable free sites by radius (um)"
line
set heading [format "  %-24s" place]
foreach radius $sweep {
    append heading [format " %7s" [format %g $radius]]
}
line "$heading  least radius"
dict for {key place} $places {
    set text [format "  %-24s" [dict get $place label]]
    set least "beyond [format %g $widest]"
    foreach {radius figures} [dict get $place room] {
        append text [format " %7d" [lindex $figures 1]]
        if {[string match beyond* $least] && [lindex $figures 1] >= [dict get $place need]} {
            set least [format %g $radius]
        }
    }
    line "$text  $least"
}
line
line "Nearest clock leaves (slow corner, ns)"
line
line [format "  %-24s %-44s %-6s %6s %6s %6s %7s %7s" place leaf gated way loads spare slew arrival]
dict for {key place} $places {
    set listed 0
    foreach leaf [dict get $place leaves] {
        if {$listed >= $leaves_listed && ![dict get $leaf own]} continue
        if {$listed >= $leaves_listed + 4} break
        line [format "  %-24s %-44s %-6s %6.1f %6d %6d %7.3f %7s" [dict get $place label] \
            [dict get $leaf name][expr {[dict get $leaf own] ? " *" : ""}] \
            [expr {[dict get $leaf gated] ? "yes" : "no"}] [dict get $leaf way] [dict get $leaf loads] \
            [expr {$max_fanout - [dict get $leaf loads]}] [dict get $leaf slew] [ns [dict get $leaf arrival]]]
        incr listed
    }
}
line "  (* clocks the place's own flops)"
line
line "Scan chains with flops of the place's clock within the distance"
line
line [format "  %-24s %6s %8s %8s %10s" place chain flops near "with new"]
dict for {key place} $places {
    dict for {chain count} [dict get $place chains] {
        set length [dict get $lengths $chain]
        line [format "  %-24s %6d %8d %8d %10d" [dict get $place label] $chain $length $count \
            [expr {$length + [dict get $place flops]}]]
    }
}
line
line "Measured in [expr {[clock seconds] - $started}] s on $threads threads"
line
# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------
# The report ends with the verdicts too, so that it can be quoted alone.
proc judge {name ok detail} {
    if {$::out ne "stdout"} {
        line "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    }
    verdict $name $ok $detail
}

dict for {key place} $places {
    set label [dict get $place label]
    judge "sites $key" [expr {[dict get $place usable] >= [dict get $place need]}] \
        [format "%d usable free sites within %.1f um of the %s, %d needed for %d cells" \
        [dict get $place usable] $distance $label [dict get $place need] [dict get $place cells]]

    set flops [dict get $place flops]
    set fitting {}
    foreach leaf [dict get $place leaves] {
        if {[dict get $leaf way] <= $distance && $max_fanout - [dict get $leaf loads] >= $flops} {
            lappend fitting $leaf
        }
    }
    set kind [expr {[dict get $place gated] ? "" : "ungated "}]
    if {[llength $fitting]} {
        set best [lindex $fitting 0]
        judge "leaf $key" 1 [format "%d %s%s leaves within %.1f um with room for %d flops, nearest %s at %.1f um (%d of %d loads)" \
            [llength $fitting] $kind [dict get $place clock] $distance $flops [dict get $best name] \
            [dict get $best way] [dict get $best loads] $max_fanout]
    } else {
        judge "leaf $key" 0 [format "no %s%s leaf within %.1f um has room for %d flops" \
            $kind [dict get $place clock] $distance $flops]
    }

    set fitting {}
    dict for {chain count} [dict get $place chains] {
        if {[dict get $lengths $chain] + $flops <= $scan_max_length} {
            lappend fitting "$chain ([dict get $lengths $chain])"
        }
    }
    judge "chain $key" [expr {[llength $fitting] > 0}] \
        [format "chains near the %s that take %d more flops within %d: %s" $label $flops $scan_max_length \
        [expr {[llength $fitting] ? [join $fitting {, }] : "none"}]]
}

set longest [tcl::mathfunc::max {*}[dict values $lengths]]
judge chains [expr {[dict size $lengths] == $scan_chain_count && $longest <= $scan_max_length}] \
    "[dict size $lengths] of $scan_chain_count chains traced, longest $longest flops"
if {$out ne "stdout"} {
    close $out
    puts "check_eco_room: report in $report_path"
}
finish
