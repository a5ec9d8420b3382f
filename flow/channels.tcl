# ==============================================================================
# channels.tcl
# Global route overflow by macro channel
# ==============================================================================

# Channels lie between macros stacked in the column: the overlap of their x
# spans, from the top of the lower macro to the bottom of the upper one.
proc macro_channels {} {
    set boxes {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [string map {\\ ""} [$inst getName]]]
        }
    }
    set boxes [lsort -integer -index 0 $boxes]
    set channels {}
    foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
        lassign $lower low_y low_x0 low_x1 low_top low_name
        lassign $upper up_y up_x0 up_x1 up_top up_name
        set x0 [expr {max($low_x0, $up_x0)}]
        set x1 [expr {min($low_x1, $up_x1)}]
        if {$x1 > $x0 && $up_y > $low_top} {
            lappend channels [list $low_name $up_name $x0 $low_top $x1 $up_y]
        }
    }
    return $channels
}

# Congestion markers that the last global route left in the database, each
# as its overflow in tracks and its box.
proc route_markers {} {
    set markers {}
    set pending [list [[block] findMarkerCategory "Global route"]]
    while {[llength $pending]} {
        set category [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$category eq "NULL"} continue
        lappend pending {*}[$category getMarkerCategories]
        foreach marker [$category getMarkers] {
            if {![regexp {congestion:(\d+)} [$marker getComment] match overflow]} {
                error "congestion marker without a track count: [$marker getComment]"
            }
            set box [$marker getBBox]
            lappend markers [list $overflow [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $markers
}

# Markers of an earlier global route stay in the database until removed,
# and a route without overflow stores none of its own.
proc clear_route_markers {} {
    set category [[block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}

# Sums the overflow of each congestion marker whose box touches a channel,
# or the rest. Returns the overflow in the channels and that outside them.
proc channel_overflow {handle} {
    set channels [macro_channels]
    set counts [lrepeat [llength $channels] 0]
    set other 0
    set total 0
    foreach marker [route_markers] {
        lassign $marker overflow x0 y0 x1 y1
        set found 0
        foreach channel $channels index [lsearch -all $channels *] {
            lassign $channel low up cx0 cy0 cx1 cy1
            if {$x1 >= $cx0 && $x0 <= $cx1 && $y1 >= $cy0 && $y0 <= $cy1} {
                lset counts $index [expr {[lindex $counts $index] + $overflow}]
                set found 1
                break
            }
        }
        if {!$found} {
            incr other $overflow
        }
        incr total $overflow
    }
    puts $handle [format "%-44s %-44s %9s" "lower macro" "upper macro" overflow]
    foreach channel $channels count $counts {
        puts $handle [format "%-44s %-44s %9d" [lindex $channel 0] [lindex $channel 1] $count]
    }
    puts $handle [format "%-89s %9d" "outside the channels" $other]
    puts $handle [format "%-89s %9d" "total" $total]
    return [list [expr {$total - $other}] $other]
}
