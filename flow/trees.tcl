# ==============================================================================
# trees.tcl
# Buffer trees of the reset and scan enable nets
# ==============================================================================

# Nets that reach many asynchronous reset or scan enable pins. Timing repair
# buffers them as chains along its worst paths, and a constant net under case
# analysis gets no repair at all.
proc tree_nets {} {
    global tree_pins tree_least_sinks
    set nets {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set count 0
        foreach iterm [$net getITerms] {
            if {[lsearch -exact $tree_pins [[$iterm getMTerm] getName]] >= 0} {
                incr count
            }
        }
        if {$count >= $tree_least_sinks} {
            lappend nets $net
        }
    }
    return $nets
}

proc load_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits points {x y item} into the given number of groups by halving along
# the longer side, the counts of points in step with the counts of groups.
proc split_points {points groups} {
    if {$groups == 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
    set low [expr {$groups / 2}]
    set cut [expr {([llength $sorted] * $low + $groups - 1) / $groups}]
    return [concat \
        [split_points [lrange $sorted 0 [expr {$cut - 1}]] $low] \
        [split_points [lrange $sorted $cut end] [expr {$groups - $low}]]]
}

# One buffer at the centre of each group of loads drives it. The buffer and
# its net are named apart, since parasitics files share one name map.
# Returns the buffer's input as a load point of the level above.
proc drive_group {points stem} {
    global tree_buffer tree_count
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]

    incr tree_count
    set master [[ord::get_db] findMaster $tree_buffer]
    set buffer [odb::dbInst_create [block] $master "${stem}_tree_buffer_$tree_count"]
    $buffer setSourceType TIMING
    set net [odb::dbNet_create [block] "${stem}_tree_$tree_count"]
    [$buffer findITerm X] connect $net
    foreach point $points {
        set load [lindex $point 2]
        $load disconnect
        $load connect $net
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return [list $x $y [$buffer findITerm A]]
}

# Levels from the loads up: each takes the fewest groups that the fanout
# limit allows, until the root can drive what is left.
proc build_tree {net} {
    global tree_count tree_fanout
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend points [concat [load_point $iterm] [list $iterm]]
        }
    }
    set loads [llength $points]
    set stem [regsub -all {[^A-Za-z0-9_]} [string map {\\ ""} [$net getName]] _]
    set tree_count 0
    set levels 0
    while {[llength $points] > $tree_fanout} {
        set groups [expr {([llength $points] + $tree_fanout - 1) / $tree_fanout}]
        set points [lmap group [split_points $points $groups] {drive_group $group $stem}]
        incr levels
    }
    foreach point $points {
        [lindex $point 2] connect $net
    }
    return [list $loads $tree_count $levels]
}

proc build_trees {} {
    global reports
    set handle [open $reports/trees.rpt w]
    foreach net [tree_nets] {
        set name [string map {\\ ""} [$net getName]]
        lassign [build_tree $net] loads buffers levels
        puts $handle [format "%-40s %6d loads %5d buffers %2d levels" $name $loads $buffers $levels]
    }
    close $handle
    global_connect
}
