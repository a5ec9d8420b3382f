# ==============================================================================
# trunk.tcl
# Clock trunks, band taps and macro clock branches
# ==============================================================================

# ------------------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------------------
# Band edges lie midway between the capture memories of the outer bands and
# the nearest memory of the center band. Returns {name low high} from south.
proc clock_bands {} {
    set macros [find_macros]
    set lanes [llength [dict keys $macros C*]]
    set north [expr {($lanes + 1) / 2}]
    set center_low {}
    set center_high {}
    foreach key [dict keys $macros] {
        if {[string index $key 0] ni {D T F}} continue
        set box [[dict get $macros $key] getBBox]
        lappend center_low [$box yMin]
        lappend center_high [$box yMax]
    }
    set north_low [[[dict get $macros C[expr {$north - 1}]] getBBox] yMin]
    set south_high [[[dict get $macros C$north] getBBox] yMax]
    set upper [expr {($north_low + [tcl::mathfunc::max {*}$center_high]) / 2}]
    set lower [expr {($south_high + [tcl::mathfunc::min {*}$center_low]) / 2}]
    set die [[block] getDieArea]
    return [list \
        south  [$die yMin] $lower \
        center $lower $upper \
        north  $upper [$die yMax]]
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
proc clock_cell {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [block] $master $name]
    $inst setSourceType TIMING
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType CLOCK
    return $net
}

# A buffer at x y between the net in and a new net of the given name. Nets
# and instances keep apart names, since parasitics files share one name map.
proc clock_buffer {master_name name x y in} {
    set inst [clock_cell $master_name ${name}_buffer $x $y]
    set out [clock_net $name]
    [$inst findITerm A] connect $in
    [$inst findITerm X] connect $out
    return $out
}

proc sink_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# The trunk rises from the clock port straight up the west column, one buffer
# per step. Each band's sinks move to a tap net, driven from the trunk at the
# band's center of sinks through a tap buffer. Each clock gate and each macro
# clock pin gets a branch of its own from the same point, so that the trees
# can be evened out once they stand. Returns the tap nets and the branch nets.
proc build_trunk {clock bands} {
    global trunk_buffer trunk_step tap_buffer branch_buffer trunk_x_max
    set port_net [[block] findNet $clock]
    set port [lindex [$port_net getBTerms] 0]
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(([$port_box xMin] + [$port_box xMax]) / 2, [dbu $trunk_x_max])}]

    # Sinks by band
    set sinks [dict create]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [sink_point $iterm] sink_x sink_y
        foreach {band low high} $bands {
            if {$sink_y >= $low && $sink_y < $high} {
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock]} {
                    set kind macro
                } elseif {[$master getName] eq $::clock_gate_cell} {
                    set kind gate
                } else {
                    set kind cells
                }
                dict lappend sinks $band $kind $iterm
                break
            }
        }
    }

    # Tap heights: the mean height of each band's cell sinks
    set taps {}
    foreach {band low high} $bands {
        if {![dict exists $sinks $band]} continue
        set total 0
        set count 0
        foreach {kind iterm} [dict get $sinks $band] {
            if {$kind ne "cells"} continue
            incr total [lindex [sink_point $iterm] 1]
            incr count
        }
        if {$count} {
            lappend taps [list [expr {$total / $count}] $band]
        }
    }
    set taps [lsort -integer -index 0 $taps]
    set top [lindex $taps end 0]

    # Trunk buffers from the port up to the highest tap
    set step [dbu $trunk_step]
    set segments {}
    set net $port_net
    set y [expr {[[[block] getCoreArea] yMin] + $step / 4}]
    set index 0
    while {1} {
        set net [clock_buffer $trunk_buffer "${clock}_trunk_$index" $x $y $net]
        lappend segments [list $y $net]
        incr index
        if {$y >= $top} break
        set y [expr {min($y + $step, $top)}]
    }

    # Taps and branches
    set tap_nets {}
    set branch_nets {}
    foreach tap $taps {
        lassign $tap tap_y band
        set feed [lindex $segments 0 1]
        foreach segment $segments {
            if {[lindex $segment 0] <= $tap_y} {
                set feed [lindex $segment 1]
            }
        }
        set tap_net [clock_buffer $tap_buffer "${clock}_tap_$band" $x $tap_y $feed]
        lappend tap_nets $tap_net
        set branch_index 0
        foreach {kind iterm} [dict get $sinks $band] {
            $iterm disconnect
            if {$kind eq "cells"} {
                $iterm connect $tap_net
                continue
            }
            set branch [clock_buffer $branch_buffer "${clock}_${kind}_${band}_$branch_index" $x $tap_y $feed]
            $iterm connect $branch
            lappend branch_nets $branch
            incr branch_index
        }
    }
    return [list $tap_nets $branch_nets]
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# Clock pins of registers and macros that a net feeds through buffers and
# gates
proc tree_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set out {}
            if {![$master isBlock] && ![is_flop $inst]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        set out [$other getNet]
                    }
                }
            }
            if {$out ne ""} {
                lappend queue $out
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Late arrival of a rising edge at the slow corner
proc pin_arrival {iterm} {
    set pin [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [pin_arrival $iterm]}]
    }
    return [expr {$total / [llength $iterms]}]
}

# ------------------------------------------------------------------------------
# Tree queries
# ------------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc register_sinks {net} {
    lmap sink [tree_sinks $net] {
        if {[[[$sink getInst] getMaster] isBlock]} continue
        set sink
    }
}

# Nets of a tap's tree through its buffers, not through gates, each with the
# late arrival at its driver's output and the driver's place.
proc tree_nets_of {tap_net} {
    set found {}
    set queue [list $tap_net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set output [[net_driver $net] findITerm X]
        lappend found [list $net [pin_arrival $output] {*}[sink_point $output]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set out [[$iterm getInst] findITerm X]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend queue [$out getNet]
            }
        }
    }
    return $found
}

# The buffers from a branch buffer to the pin at the branch's end
proc branch_cells {branch_net} {
    set cells [list [net_driver $branch_net]]
    set net $branch_net
    while {1} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set out [[$iterm getInst] findITerm X]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend cells [$iterm getInst]
                set next [$out getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    return $cells
}

proc branch_pin {branch_net} {
    set net [[[lindex [branch_cells $branch_net] end] findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc branch_band {branch_net} {
    regsub {^.*_(gate|macro)_([a-z]+)_\d+$} [$branch_net getName] {\2}
}

proc tap_band {tap_net} {
    regsub {^.*_tap_} [$tap_net getName] ""
}

# ------------------------------------------------------------------------------
# Branches onto the tap trees
# ------------------------------------------------------------------------------
# Moves the pin at the end of a branch onto the tree net whose driver is due
# no later than the target, within the window, and has room for a load, and
# removes the branch. Of those, the net whose driver is due nearest the
# target counts the way to the pin at the wire price. Returns the driver's
# arrival, or {} where no net of the tree is due in the window.
proc hang_branch {branch_net candidates target} {
    global hang_window tree_fanout wire_price
    set cells [branch_cells $branch_net]
    set pin [branch_pin $branch_net]
    lassign [sink_point $pin] x y
    set best {}
    foreach candidate $candidates {
        lassign $candidate net arrival net_x net_y
        if {$arrival > $target || $arrival < $target - $hang_window} continue
        if {[net_loads $net] >= $tree_fanout} continue
        set distance [microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
        set cost [expr {$target - $arrival + $wire_price * $distance}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $net $arrival]
        }
    }
    if {![llength $best]} {
        return {}
    }
    $pin disconnect
    $pin connect [lindex $best 1]
    foreach cell $cells {
        set net [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    return [lindex $best 2]
}

# Clocks that reach a pin
proc pin_clocks {iterm} {
    set pin [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    return [lsort [lmap object [get_property $pin clocks] {get_name $object}]]
}

# Clock pins of the flip-flops that a memory's pins join straight, on the
# clock of the memory's own clock pin
proc interface_clock_pins {macro_pin} {
    set clocks [pin_clocks $macro_pin]
    set pins {}
    foreach flop [dict keys [interface_flops [$macro_pin getInst]]] {
        set clock_pin [$flop findITerm CLK]
        if {$clock_pin ne "NULL" && [pin_clocks $clock_pin] eq $clocks} {
            lappend pins $clock_pin
        }
    }
    return $pins
}

# Hangs the branches of one kind on their band's tree. A gate goes where its
# own tree then ends with the tap's, a macro the macro lead ahead of its
# interface flip-flops, which can lie early or late in a band's spread, or
# ahead of the tap's registers where it has fewer than macro_lead_flops.
# Writes a line for each branch; returns the branches kept.
proc hang_branches {taps branches kind handle} {
    global macro_lead macro_lead_flops
    estimate_parasitics -placement
    set named [lmap branch $branches {list [$branch getName] [branch_band $branch] $branch}]
    set kept {}
    foreach tap $taps {
        set band [tap_band $tap]
        set mean [mean_arrival [register_sinks $tap]]
        set candidates [tree_nets_of $tap]
        foreach item $named {
            lassign $item name branch_band branch
            if {$branch_band ne $band} continue
            if {![string match "*_${kind}_*" $name]} {
                lappend kept $branch
                continue
            }
            set pin [branch_pin $branch]
            set label [string map {\\ ""} [[$pin getInst] getName]]
            if {$kind eq "gate"} {
                set target [expr {$mean - [mean_arrival [register_sinks $branch]] + [pin_arrival $pin]}]
            } else {
                set flop_pins [interface_clock_pins $pin]
                if {[llength $flop_pins] >= $macro_lead_flops} {
                    set target [expr {[mean_arrival $flop_pins] - $macro_lead}]
                } else {
                    set target [expr {$mean - $macro_lead}]
                }
                append label [format " (%d flops)" [llength $flop_pins]]
            }
            set arrival [hang_branch $branch $candidates $target]
            if {$arrival eq ""} {
                lappend kept $branch
                puts $handle [format "  %-6s %-52s target %6.3f ns  kept on its branch" $kind $label $target]
            } else {
                puts $handle [format "  %-6s %-52s target %6.3f ns  on the tree at %6.3f ns" $kind $label $target $arrival]
            }
        }
    }
    return $kept
}

# ------------------------------------------------------------------------------
# Delay lines
# ------------------------------------------------------------------------------
# Each band gets one line of pad buffers from its trunk feed. The tap and the
# branches that stayed take their input from the point of the line that has
# every group of the clock end at once, so the delay is shared as far as it
# can be. Returns the lines' nets with their arrivals.
set pad_count 0
proc build_delay_lines {taps branches handle} {
    global pad_buffer pad_delay tree_fanout macro_lead
    estimate_parasitics -placement

    # Groups: {band input delay lead name}, the delay from the input to the
    # registers, or to the memory with the macro lead to keep
    set groups {}
    foreach net [concat $taps $branches] {
        set input [[net_driver $net] findITerm A]
        set sinks [register_sinks $net]
        set lead 0.0
        if {![llength $sinks]} {
            set sinks [tree_sinks $net]
            set lead $macro_lead
        }
        set band [expr {[lsearch -exact $taps $net] >= 0 ? [tap_band $net] : [branch_band $net]}]
        set delay [expr {[mean_arrival $sinks] - [pin_arrival $input]}]
        lappend groups [list $band $input $delay $lead [string map {\\ ""} [$net getName]]]
    }
    set latest 0.0
    foreach group $groups {
        lassign $group band input delay lead
        set latest [expr {max($latest, [pin_arrival $input] + $delay + $lead)}]
    }

    # One line a band, as long as its longest need
    set lines [dict create]
    foreach group $groups {
        lassign $group band input delay lead
        set need [expr {$latest - [pin_arrival $input] - $delay - $lead}]
        if {![dict exists $lines $band] || $need > [dict get $lines $band]} {
            dict set lines $band $need
        }
    }
    set points [dict create]
    dict for {band need} $lines {
        set input [lindex [lsearch -inline -index 0 $groups $band] 1]
        set net [$input getNet]
        lassign [sink_point $input] x y
        set nets [list $net]
        for {set index 0} {$index < int($need / $pad_delay) + 1} {incr index} {
            set net [clock_buffer $pad_buffer "[$net getName]_line_[incr ::pad_count]" $x $y $net]
            lappend nets $net
        }
        dict set points $band $nets
    }

    # Each group to its point, by the arrivals along the line, then again by
    # the measured ends
    estimate_parasitics -placement
    set placed {}
    foreach group $groups {
        lassign $group band input delay lead name
        set target [expr {$latest - $delay - $lead}]
        set nets [dict get $points $band]
        set best {}
        foreach net $nets index [lsearch -all $nets *] {
            if {[net_loads $net] >= $tree_fanout} continue
            set arrival [pin_arrival [[net_driver $net] findITerm X]]
            if {![llength $best] || abs($arrival - $target) < [lindex $best 0]} {
                set best [list [expr {abs($arrival - $target)}] $index]
            }
        }
        $input disconnect
        $input connect [lindex $nets [lindex $best 1]]
        lappend placed [lindex $best 1]
    }
    estimate_parasitics -placement
    foreach group $groups index $placed {
        lassign $group band input delay lead name
        set sinks [register_sinks [[[$input getInst] findITerm X] getNet]]
        if {![llength $sinks]} {
            set sinks [tree_sinks [[[$input getInst] findITerm X] getNet]]
        }
        set error [expr {[mean_arrival $sinks] + $lead - $latest}]
        set nets [dict get $points $band]
        set moved [expr {max(0, min([llength $nets] - 1, $index - round($error / $pad_delay)))}]
        if {$moved != $index && [net_loads [lindex $nets $moved]] < $tree_fanout} {
            $input disconnect
            $input connect [lindex $nets $moved]
        }
        puts $handle [format "  %-44s %-7s ends %+6.3f ns from the latest, fed %2d pads down the line" \
            $name $band $error $moved]
    }

    # Unused ends of the lines
    dict for {band nets} $points {
        foreach net [lreverse [lrange $nets 1 end]] {
            if {[net_loads $net] > 0} break
            set driver [net_driver $net]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
    return $latest
}

# Mean arrival of every tap and branch, for the report
proc report_clock_groups {handle nets} {
    foreach net $nets {
        set sinks [register_sinks $net]
        set kind cells
        if {![llength $sinks]} {
            set sinks [tree_sinks $net]
            set kind macro
        }
        set arrivals [lmap sink $sinks {pin_arrival $sink}]
        puts $handle [format "  %-40s %-6s %6d  %7.3f %7.3f %7.3f" \
            [string map {\\ ""} [$net getName]] $kind [llength $sinks] \
            [tcl::mathfunc::min {*}$arrivals] [mean_arrival $sinks] [tcl::mathfunc::max {*}$arrivals]]
    }
}
