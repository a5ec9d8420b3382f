# ==============================================================================
# macros.tcl
# Macro column: query, channel heights and placement
# ==============================================================================

# ------------------------------------------------------------------------------
# Query
# ------------------------------------------------------------------------------
# Every block instance must match exactly one group by master and path.
proc find_macros {} {
    global macro_groups
    set macros [dict create]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [string map {\\ ""} [$inst getName]]
        set keys {}
        foreach {group master_name pattern} $macro_groups {
            if {[$master getName] eq $master_name && [regexp "${pattern}\\.u_macro\$" $name -> index]} {
                lappend keys $group$index
            }
        }
        if {[llength $keys] != 1} {
            error "macro $name ([$master getName]) matches [llength $keys] groups"
        }
        dict set macros [lindex $keys 0] $inst
    }
    return $macros
}

# Rows from north to south; the capture memories are split by lane, the first
# half (rounded up) to the north band.
proc column_rows {macros} {
    global macro_column
    set lanes [llength [dict keys $macros C*]]
    set north [expr {($lanes + 1) / 2}]
    set rows {}
    foreach entry $macro_column {
        switch -- $entry {
            capture_north {
                for {set lane 0} {$lane < $north} {incr lane} {
                    lappend rows [list C$lane]
                }
            }
            capture_south {
                for {set lane $north} {$lane < $lanes} {incr lane} {
                    lappend rows [list C$lane]
                }
            }
            detector {
                foreach key [lsort -dictionary [dict keys $macros D*]] {
                    lappend rows [list $key]
                }
            }
            default {
                lappend rows $entry
            }
        }
    }

    set used {}
    foreach row $rows {
        if {$row eq "strip"} continue
        foreach key $row {
            if {![dict exists $macros $key]} {
                error "macro column names $key, which the netlist lacks"
            }
            lappend used $key
        }
    }
    foreach key [dict keys $macros] {
        if {[lsearch -exact $used $key] < 0} {
            error "macro $key has no row in the macro column"
        }
    }
    return $rows
}

# ------------------------------------------------------------------------------
# Column plan
# ------------------------------------------------------------------------------
# Items from north to south: {row KEYS ORIENT}, {channel KEYS ROWS} for a pin
# channel, the macros facing it and their rows, {gap} between two backs, and
# {strip KEYS ROWS}.
# The first row turns its pins south, each row after it the other way, and the
# row after the strip faces it.
proc column_items {rows} {
    set items {}
    set open {}
    set orient R0
    foreach row $rows {
        if {$row eq "strip"} {
            lappend items [list strip $open [list $open]]
            set open {}
            set orient MX
            continue
        }
        if {$orient eq "R0"} {
            if {[llength $items] && [lindex $items end 0] eq "row"} {
                lappend items gap
            }
            lappend items [list row $row R0]
            set open $row
            set orient MX
        } else {
            if {[llength $items] && [lindex $items end 0] eq "row"} {
                lappend items [list channel [concat $open $row] [list $open $row]]
            } elseif {[lindex $items end 0] eq "strip"} {
                lset items end 1 [concat [lindex $items end 1] $row]
                lset items end 2 [concat [lindex $items end 2] [list $row]]
            }
            lappend items [list row $row MX]
            set open {}
            set orient R0
        }
    }
    if {[llength $open]} {
        lappend items [list channel $open [list $open]]
    }
    return $items
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc row_size {macros row} {
    global macro_halo
    set width 0.0
    set height 0.0
    foreach key $row {
        lassign [macro_size [dict get $macros $key]] w h
        set width [expr {$width + $w}]
        set height [expr {max($height, $h)}]
    }
    set width [expr {$width + ([llength $row] - 1) * $macro_halo}]
    return [list $width $height]
}

# Interface cells of one macro: a flop on every used signal pin and a hold
# delay cell on every input but the clock.
proc interface_area {inst} {
    global scan_flop_area hold_cell_area
    set area 0.0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set name [$mterm getName]
        if {[string match *BIST* $name] || [string match *DLY* $name] || [string match *_CLK $name]} continue
        set area [expr {$area + $scan_flop_area}]
        if {[$mterm getIoType] eq "INPUT"} {
            set area [expr {$area + $hold_cell_area}]
        }
    }
    return $area
}

# Flops of each macro's own logic, for sharing the free height.
proc macro_weights {macros} {
    global group_units scan_flops
    set flops [concat [dict keys $scan_flops] [dict values $scan_flops]]
    set weights [dict create]
    set shared [dict create]
    dict for {key inst} $macros {
        dict set weights $key 0.0
    }
    set other 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[lsearch -exact $flops [$master getName]] < 0} continue
        set name [string map {\\ ""} [$inst getName]]
        set owner ""
        foreach {group pattern} $group_units {
            if {[regexp "^$pattern" $name -> index]} {
                set owner [expr {$index eq "" ? $group : "$group$index"}]
                break
            }
        }
        if {$owner eq ""} {
            incr other
        } else {
            dict incr shared $owner
        }
    }
    dict for {owner count} $shared {
        set keys [expr {[dict exists $macros $owner] ? $owner : [dict keys $macros ${owner}*]}]
        foreach key $keys {
            dict set weights $key [expr {[dict get $weights $key] + double($count) / [llength $keys]}]
        }
    }
    return [list $weights $other]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Channels get their pin-count floor plus a share of the rest of the column
# height in proportion to the flops of the logic beside their macros. Returns
# the strip's lower and upper edge.
proc place_macro_column {} {
    global macro_halo channel_density eco_room_cells eco_cell_area route_gcell
    set macros [find_macros]
    set items [column_items [column_rows $macros]]
    lassign [macro_weights $macros] weights other

    set core [[block] getCoreArea]
    set core_left   [microns [$core xMin]]
    set core_bottom [microns [$core yMin]]
    set core_right  [microns [$core xMax]]
    set core_top    [microns [$core yMax]]
    set site [[lindex [[block] getRows] 0] getSite]
    set row_height  [microns [$site getHeight]]
    set site_width  [microns [$site getWidth]]

    # Floors and weights
    set fixed 0.0
    set floors {}
    set shares {}
    foreach item $items {
        lassign $item kind keys faced
        switch -- $kind {
            row {
                lassign [row_size $macros $keys] width height
                set fixed [expr {$fixed + $height}]
                lappend floors 0.0
                lappend shares 0.0
            }
            gap {
                set fixed [expr {$fixed + $macro_halo}]
                lappend floors 0.0
                lappend shares 0.0
            }
            default {
                set area 0.0
                set span 0.0
                set share [expr {$kind eq "strip" ? double($other) : 0.0}]
                foreach key $keys {
                    set inst [dict get $macros $key]
                    set area [expr {$area + [interface_area $inst]}]
                    if {[string match I* $key]} {
                        set area [expr {$area + $eco_room_cells * $eco_cell_area / 2.0}]
                    }
                    set share [expr {$share + [dict get $weights $key]}]
                }
                foreach row $faced {
                    if {[llength $row]} {
                        set span [expr {max($span, [lindex [row_size $macros $row] 0])}]
                    }
                }
                set floor [expr {2 * $macro_halo + $area / ($channel_density * $span)}]
                lappend floors $floor
                lappend shares $share
            }
        }
    }
    # Each row's lower edge snaps down by up to one row height.
    set rows_count [llength [lsearch -all -index 0 $items row]]
    set fixed [expr {$fixed + $rows_count * $row_height}]
    set free [expr {$core_top - $core_bottom - $fixed - [tcl::mathop::+ {*}$floors]}]
    if {$free < 0} {
        error [format "macro column needs %.1f um more core height" [expr {-$free}]]
    }
    set total_share [tcl::mathop::+ {*}$shares]

    # Rows from the top down, each macro's lower edge on the row grid
    set y $core_top
    set strip {}
    set report {}
    set last [expr {[llength $items] - 1}]
    foreach item $items floor $floors share $shares index [lsearch -all $items *] {
        lassign $item kind keys orient
        switch -- $kind {
            row {
                lassign [row_size $macros $keys] width height
                set bottom [expr {$core_bottom + floor(($y - $height - $core_bottom) / $row_height) * $row_height}]
                set east $core_right
                foreach key [lreverse $keys] {
                    set inst [dict get $macros $key]
                    lassign [macro_size $inst] w h
                    if {$::macro_gcell_snap} {
                        set x [expr {floor(($east - $w) / $route_gcell) * $route_gcell}]
                    } else {
                        set x [expr {$core_left + floor(($east - $w - $core_left) / $site_width) * $site_width}]
                    }
                    set sites [expr {($x - $core_left) / $site_width}]
                    if {abs($sites - round($sites)) > 1e-6} {
                        error [format "macro %s at x %.2f um is off the site grid" [$inst getName] $x]
                    }
                    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orient -exact
                    $inst setPlacementStatus FIRM
                    set east [expr {$x - $macro_halo}]
                }
                if {$bottom < $core_bottom} {
                    error "macro row $keys falls below the core"
                }
                set y $bottom
                lappend report [format "%-8s %-10s %-3s y %8.2f" row $keys $orient $bottom]
            }
            gap {
                set y [expr {$y - $macro_halo}]
            }
            default {
                set height [expr {$floor + ($total_share > 0 ? $free * $share / $total_share : 0.0)}]
                set height [expr {round($height / $row_height) * $row_height}]
                set top $y
                set y [expr {$index == $last ? $core_bottom : max($core_bottom, $y - $height)}]
                if {$kind eq "strip"} {
                    set strip [list $y $top]
                }
                lappend report [format "%-8s %-10s     height %8.2f floor %7.2f" $kind $keys [expr {$top - $y}] $floor]
            }
        }
    }
    return [list $strip $report]
}
