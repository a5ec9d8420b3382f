# ==============================================================================
# interface.tcl
# Macro interface flip-flops placed at their pins
# ==============================================================================

proc is_flop {inst} {
    global scan_flops
    set name [[$inst getMaster] getName]
    return [expr {[dict exists $scan_flops $name] || [lsearch -exact [dict values $scan_flops] $name] >= 0}]
}

proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Flops that take read data straight from a macro output, and flops whose Q
# drives a macro input, each with the x of its macro pins.
proc interface_flops {macro} {
    set pins [dict create]
    foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [string match *BIST* [$mterm getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst ne $macro && [[$other getMTerm] getName] eq "D" && [is_flop $inst]} {
                    dict lappend pins $inst [pin_x $iterm]
                }
            }
        } else {
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst ne $macro && [$other isOutputSignal] && [[$other getMTerm] getName] eq "Q" && [is_flop $inst]} {
                    dict lappend pins $inst [pin_x $iterm]
                }
            }
        }
    }
    return $pins
}

# Rows of the channel in front of a macro's pin edge, nearest first.
proc channel_rows {macro depth} {
    global macro_halo
    set box [$macro getBBox]
    set reach [dbu [expr {$macro_halo + $depth}]]
    set rows {}
    foreach row [[block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        if {[$macro getOrient] eq "R0"} {
            set gap [expr {[$box yMin] - [$row_box yMax]}]
        } else {
            set gap [expr {[$row_box yMin] - [$box yMax]}]
        }
        if {$gap >= 0 && $gap <= $reach} {
            lappend rows [list $gap $row]
        }
    }
    set nearest {}
    foreach item [lsort -integer -index 0 $rows] {
        lappend nearest [lindex $item 1]
    }
    return $nearest
}

# Each flop, in the order of its pin x, takes the row and site that are
# nearest its pins, left to right in each row. The flops are fixed for
# global placement, so the rest of the logic is placed around them.
proc place_interface_flops {} {
    global interface_depth interface_spacing
    set site [[lindex [[block] getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set spacing [expr {round([dbu $interface_spacing] / double($site_width)) * $site_width}]

    # Flops by macro; a flop that serves several macros goes to the one
    # with most of its pins.
    set owners [dict create]
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict for {flop xs} [interface_flops $inst] {
            if {![dict exists $owners $flop] || [llength $xs] > [llength [lindex [dict get $owners $flop] 1]]} {
                dict set owners $flop [list $inst $xs]
            }
        }
    }
    set by_macro [dict create]
    dict for {flop owner} $owners {
        lassign $owner macro xs
        dict lappend by_macro $macro [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $flop]
    }

    # Placement, one macro at a time
    set frontier [dict create]
    set placed 0
    set worst 0
    set handle [open $::reports/interface_flops.rpt w]
    dict for {macro flops} $by_macro {
        set rows [channel_rows $macro $interface_depth]
        if {![llength $rows]} {
            error "macro [$macro getName] has no rows in front of its pins"
        }
        set farthest 0
        foreach item [lsort -integer -index 0 $flops] {
            lassign $item target flop
            set width [[$flop getMaster] getWidth]
            set best {}
            foreach row $rows depth [lsearch -all $rows *] {
                set row_box [$row getBBox]
                set low [$row_box xMin]
                if {[dict exists $frontier $row]} {
                    set low [dict get $frontier $row]
                }
                set last [expr {[$row_box xMin] + (([$row_box xMax] - $width - [$row_box xMin]) / $site_width) * $site_width}]
                set x [expr {max($low, min($target - $width / 2, $last))}]
                set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
                if {$x > $last} continue
                set cost [expr {abs($x + $width / 2 - $target) + $depth * $row_height}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $row $x $depth]
                }
            }
            if {![llength $best]} {
                error "no room for interface flop [$flop getName] in front of [$macro getName]"
            }
            lassign $best cost row x depth
            $flop setOrient [$row getOrient]
            $flop setLocation $x [[$row getBBox] yMin]
            $flop setPlacementStatus FIRM
            dict set frontier $row [expr {$x + $width + $spacing}]
            set farthest [expr {max($farthest, $depth)}]
            set worst [expr {max($worst, abs($x + $width / 2 - $target))}]
            incr placed
        }
        puts $handle [format "%-48s %4d flops  %2d rows" [string map {\\ ""} [$macro getName]] [llength $flops] [expr {$farthest + 1}]]
    }
    puts $handle [format "%-48s %4d flops, farthest %.1f um from its pin x" total $placed [microns $worst]]
    close $handle
    puts "Placed $placed macro interface flops at their pins"
    return [dict keys $owners]
}

proc release_interface_flops {flops} {
    foreach flop $flops {
        $flop setPlacementStatus PLACED
    }
}
