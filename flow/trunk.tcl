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
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
    $inst setSourceType TIMING
    place_beside $inst $x $y
    return $inst
}

proc place_beside {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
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

# Nets of a tap's tree through its buffers, not through gates nor into the
# branches hung on it, each with the late arrival at its driver's output and
# the driver's place.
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
            if {$out ne "NULL" && [$out getNet] ne "NULL" && ![is_branch_net [$out getNet]]} {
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
# Nets that a branch's own buffers or its pads drive, which no other branch
# may hang on
proc is_branch_net {net} {
    regexp {_(gate|macro)_[a-z]+_\d+|_hang_\d+$} [$net getName]
}

# The net of the candidates that brings a pin nearest the target: {cost net
# arrival pads x y}, or {} where none does. The pin comes the base delay
# after the net's driver, and the slope more for every um of way from the
# driver. Up to the given number of pads may fill the time to the target, in
# steps of a hang pad. Ways due within half the window of the target go
# first. Among them a way costs its miss, its length at the wire price and
# its pads at their delay, since a long way to a far net that needs no pad
# came out up to 0.15 ns off the linear estimate of its delay. Other ways
# serve only where none is due in the window, and only if they miss by less
# than a pad. Candidates beyond the reach are left out where a reach is
# given, and the pin's own net needs no room.
proc choose_net {candidates target base slope pin reach pad_limit {own {}} {window {}}} {
    global hang_window hang_pad_step tree_fanout wire_price
    if {$window eq ""} {
        set window $hang_window
    }
    lassign $pin x y
    set best {}
    foreach candidate $candidates {
        lassign $candidate net arrival net_x net_y
        if {$net ne $own && [net_loads $net] >= $tree_fanout} continue
        set way [microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
        if {$reach ne "" && $way > $reach} continue
        for {set pads 0} {$pads <= $pad_limit} {incr pads} {
            set due [expr {$arrival + $base + $slope * $way + $pads * $hang_pad_step}]
            set miss [expr {abs($target - $due)}]
            if {$due > $target + $window / 2} break
            if {$miss <= $window / 2} {
                set cost [expr {$miss + $wire_price * $way + $pads * $hang_pad_step}]
            } elseif {$miss <= $hang_pad_step} {
                set cost [expr {100 + $miss + $wire_price * $way}]
            } else {
                continue
            }
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $net $due $pads $net_x $net_y]
            }
        }
    }
    return $best
}

proc way_between {from to} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    microns [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

# A hang pad drives a branch's first buffer or a clock pin, not another pad
# as on a delay line, and took about 0.12 ns where a line's pad took 0.08 ns.
# The step is measured on the pads that stand once there are some.
set hang_pad_step $pad_delay
proc measure_pad_step {} {
    global hang_pad_step
    set steps {}
    foreach inst [[block] getInsts] {
        if {![is_pad $inst]} continue
        set input [$inst findITerm A]
        lappend steps [expr {[pin_arrival [behind_pads_once $input]] - [pin_arrival $input]}]
    }
    if {[llength $steps]} {
        set hang_pad_step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
    }
    return $hang_pad_step
}

# Connects a pin to a net through the given number of pads beside the net's
# driver. Pads in front of a branch or gate are named hang, so that no other
# branch hangs on them, and pads inside a tap's tree even.
proc hang_on {pin net pads stem x y {word hang}} {
    for {set index 1} {$index <= $pads} {incr index} {
        set net [clock_buffer $::pad_buffer ${stem}_${word}_[incr ::pad_count] $x $y $net]
    }
    $pin disconnect
    $pin connect $net
}

proc stem_of {name} {
    regsub -all {[^A-Za-z0-9_]} [string map {\\ ""} $name] _
}

# Moves the pin at the end of a branch onto a tree net of its band, due at
# the target within half the window or padded up to it (choose_net). A net
# within the reach of the pin takes the pin itself, and the branch goes. A
# farther net takes the branch's first buffer, moved beside the net's
# driver, so that the branch still drives the long way and the tree net sees
# one input pin: a gate or memory wired straight to a tree net from 400 to
# 900 um away made the whole subtree under that net up to 0.3 ns late (run
# r15). Returns the arrival due and whether the pin hangs straight, or {}
# where no net serves.
proc hang_branch {branch_net candidates target} {
    global hang_reach hang_wire_delay hang_pads
    set cells [branch_cells $branch_net]
    set head [lindex $cells 0]
    set head_input [$head findITerm A]
    set pin [branch_pin $branch_net]
    set pin_place [sink_point $pin]
    set head_delay [expr {[pin_arrival $pin] - [pin_arrival $head_input]
        - $hang_wire_delay * [way_between [sink_point $head_input] $pin_place]}]
    set direct [choose_net $candidates $target 0.0 0.0 $pin_place $hang_reach $hang_pads]
    set buffered [choose_net $candidates $target $head_delay $hang_wire_delay $pin_place {} $hang_pads]
    if {![llength $direct] && ![llength $buffered]} {
        return {}
    }
    set stem [stem_of [$branch_net getName]]
    if {[llength $direct] && (![llength $buffered] || [lindex $direct 0] <= [lindex $buffered 0])} {
        lassign $direct cost net arrival pads x y
        foreach cell $cells {
            set output [[$cell findITerm X] getNet]
            odb::dbInst_destroy $cell
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
        }
        hang_on $pin $net $pads $stem $x $y
        return [list $arrival 1]
    }
    lassign $buffered cost net arrival pads x y
    hang_on $head_input $net $pads $stem $x $y
    place_beside $head $x $y
    return [list $arrival 0]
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
            set hung [hang_branch $branch $candidates $target]
            if {![llength $hung]} {
                lappend kept $branch
                puts $handle [format "  %-6s %-52s target %6.3f ns  kept on its branch" $kind $label $target]
            } else {
                lassign $hung arrival direct
                puts $handle [format "  %-6s %-52s target %6.3f ns  on the tree at %6.3f ns%s" $kind $label $target $arrival \
                    [expr {$direct ? "" : ", by its buffer"}]]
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
# every group of the clock end with the latest tap, so the delay is shared as
# far as it can be. A branch that ends later on its own stays late rather
# than delay every tap. Returns the lines' nets with their arrivals.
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
    foreach group [lrange $groups 0 [llength $taps]-1] {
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

# ------------------------------------------------------------------------------
# Evening on the route's estimates
# ------------------------------------------------------------------------------
# Register clock pins on a tap's own buffers, under no gate or branch
proc direct_sinks {tap_net} {
    set sinks {}
    foreach item [tree_nets_of $tap_net] {
        foreach iterm [[lindex $item 0] getITerms] {
            if {![$iterm isOutputSignal] && [is_flop [$iterm getInst]]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Gates and memories hung on a tap's tree: {point pin}, where the point is
# the pin on the tree net, the clock pin itself or the input of the first
# buffer of the branch that leads to it.
proc hung_sinks {tap_net} {
    global clock_gate_cell
    set hung {}
    foreach item [tree_nets_of $tap_net] {
        foreach iterm [[lindex $item 0] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set output [$inst findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [is_branch_net [$output getNet]]} {
                lappend hung [list $iterm [branch_pin [$output getNet]]]
            } elseif {[$master isBlock] || [$master getName] eq $clock_gate_cell} {
                lappend hung [list $iterm $iterm]
            }
        }
    }
    return $hung
}

# Moves a hang point so that the pin at the end of its branch comes at the
# target (choose_net): a clock pin or a tree buffer's input within the
# reach, a branch's first buffer anywhere, moved beside the new driver, and a
# pin on a delay line to any point of it without pads of its own. The pads
# in front of the point go first. Returns the arrival due, or {} where it
# stays.
# Within a round of gates or memories a net takes one moved pin, since the
# arrivals are those from before the round: the lock table's small gates all
# moved onto the one net due for them and ended 0.2 ns late under its new
# load (run r28).
set hang_one_a_net 0
set hang_taken {}
proc move_hang {point pin candidates target kind} {
    global hang_reach hang_macro_reach hang_wire_delay hang_pad_step hang_pads
    global hang_window macro_hang_window
    set inner [behind_pads $point]
    set pads 0
    for {set cell $point} {$cell ne $inner} {set cell [behind_pads_once $cell]} {
        incr pads
    }
    set base [expr {[pin_arrival $pin] - [net_arrival [$point getNet]] - $pads * $hang_pad_step}]
    set slope 0.0
    set reach {}
    set window $hang_window
    set pad_limit [expr {$kind eq "line" ? 0 : $hang_pads}]
    if {$kind eq "buffer"} {
        set slope $hang_wire_delay
        set base [expr {$base - $slope * [way_between [sink_point $inner] [sink_point $pin]]}]
    } elseif {$kind in {pin tree} && [[[$pin getInst] getMaster] isBlock]} {
        # A memory's clock pin may lie far from the net it hangs on: its
        # wire counts at the branch's rate per um, beyond the way it has now.
        set reach $hang_macro_reach
        set window $macro_hang_window
        set slope $hang_wire_delay
        set output [[net_driver [$point getNet]] findITerm X]
        if {$output ne "NULL"} {
            set base [expr {$base - $slope * [way_between [sink_point $output] [sink_point $pin]]}]
        }
    } elseif {$kind in {pin tree}} {
        set reach $hang_reach
    }
    set point [strip_pads $point]
    set current [$point getNet]
    set place [sink_point $pin]
    set others [lsearch -all -inline -not -index 0 $candidates $current]
    if {$::hang_one_a_net} {
        set others [lmap candidate $others {
            if {[dict exists $::hang_taken [lindex $candidate 0]]} continue
            set candidate
        }]
    }
    set best [choose_net $others $target $base $slope $place $reach $pad_limit {} $window]
    set stay [choose_net [lsearch -all -inline -index 0 $candidates $current] $target $base $slope $place {} $pad_limit $current $window]
    if {[llength $stay] && (![llength $best] || [lindex $stay 0] <= [lindex $best 0] + 1e-3)} {
        set best $stay
    }
    if {![llength $best]} {
        return {}
    }
    lassign $best cost net arrival pads x y
    if {$net ne $current || $pads} {
        if {$::hang_one_a_net} {
            dict set ::hang_taken $net 1
        }
        hang_on $point $net $pads [stem_of [[$point getInst] getName]] $x $y \
            [expr {$kind eq "tree" ? "even" : "hang"}]
        if {$kind eq "buffer"} {
            place_beside [$point getInst] $x $y
        }
    }
    return $arrival
}

# The pin behind the pads in front of a hang point
proc behind_pads_once {point} {
    foreach iterm [[[[$point getInst] findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc is_pad {inst} {
    regexp {_(hang|even)_\d+_buffer$} [$inst getName]
}

proc behind_pads {point} {
    while {[is_pad [$point getInst]]} {
        set point [behind_pads_once $point]
    }
    return $point
}

# Takes out the pads in front of a hang point. Returns the pin behind them,
# now on the point's net.
proc strip_pads {point} {
    set net [$point getNet]
    set pin [behind_pads $point]
    while {[is_pad [$point getInst]]} {
        set inst [$point getInst]
        set output [[$inst findITerm X] getNet]
        set point [lindex [lmap iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }] 0]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    if {[$pin getNet] ne $net} {
        $pin connect $net
    }
    return $pin
}

# Late arrival at the output of a net's driver
proc net_arrival {net} {
    pin_arrival [[net_driver $net] findITerm X]
}

# The trunk net that feeds an input through pads, and every point of the
# lines from it: {net arrival x y}, the trunk net first.
proc line_points {input} {
    global pad_buffer
    set net [$input getNet]
    while {1} {
        set driver [net_driver $net]
        if {[[$driver getMaster] getName] ne $pad_buffer || ![regexp {_(line|hang)_} [$driver getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    set points {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set output [[net_driver $net] findITerm X]
        lappend points [list $net [pin_arrival $output] {*}[sink_point $output]]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [[$inst getMaster] getName] eq $pad_buffer
                    && [string match *_line_* [$inst getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $points
}

# Pads and tree buffers that feed nothing, after moves that left them behind
proc prune_clock_cells {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[block] getInsts] {
            set output [$inst findITerm X]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            if {![regexp {_(line|hang|even)_|_tap_} [$net getName]] || [net_loads $net] > 0 || [llength [$net getBTerms]]} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
    return $removed
}

# Moves each tap, and each gate still on its branch, along its band's line
# so that its registers end with the latest group fed straight from the
# trunk. A gate counts as well as a tap: the detector's gate, fed from the
# trunk, ended 0.82 ns after every tap once the enable banks were gated.
# A line that is too short for its group grows by pads.
proc trim_lines {taps gates handle} {
    global pad_buffer pad_delay hang_window
    set rows {}
    set latest {}
    foreach net [concat $taps $gates] {
        set input [[net_driver $net] findITerm A]
        set sinks [direct_sinks $net]
        if {![llength $sinks]} {
            set sinks [register_sinks $net]
        }
        set points [line_points $input]
        set fed [net_arrival [$input getNet]]
        set end [mean_arrival $sinks]
        set bare [expr {$end - ($fed - [lindex $points 0 1])}]
        if {$latest eq "" || $bare > $latest} {
            set latest $bare
        }
        lappend rows [list $net $input $fed $end $points]
    }
    foreach row $rows {
        lassign $row net input fed end points
        set name [string map {\\ ""} [$net getName]]
        set target [expr {[pin_arrival $input] + $latest - $end}]
        lassign [lindex [lsort -real -index 1 $points] end] last_net last_arrival last_x last_y
        while {$target - [pin_arrival $input] + $fed > $last_arrival + $hang_window / 2} {
            set last_net [clock_buffer $pad_buffer "[$last_net getName]_line_[incr ::pad_count]" \
                [expr {round($last_x)}] [expr {round($last_y)}] $last_net]
            set last_arrival [expr {$last_arrival + $pad_delay}]
            lappend points [list $last_net $last_arrival $last_x $last_y]
        }
        set old [pin_arrival $input]
        set arrival [move_hang $input $input $points $target line]
        if {$arrival eq ""} {
            puts $handle [format "  %-44s ends %+6.3f ns from the latest, stays" $name [expr {$end - $latest}]]
        } else {
            puts $handle [format "  %-44s ends %+6.3f ns from the latest, moved %+6.3f ns along its line" \
                $name [expr {$end - $latest}] [expr {$arrival - $old}]]
        }
    }
    return $latest
}

# Moves each gate or memory of one kind that hangs on a tap's tree, or on a
# delay line, by what it is off: a gate's registers should end with the
# tap's own, a memory should come the macro lead ahead of its interface
# flip-flops. Those within half the window stay.
proc rehang {taps branches kind handle} {
    global macro_lead macro_lead_flops hang_window macro_hang_window
    set ::hang_one_a_net 1
    set ::hang_taken [dict create]
    puts $handle [format "  %-6s pads of %.3f ns" $kind [measure_pad_step]]
    foreach tap $taps {
        set band [tap_band $tap]
        set mean [mean_arrival [direct_sinks $tap]]
        set candidates [tree_nets_of $tap]
        set items [lmap item [hung_sinks $tap] {list {*}$item tree}]
        foreach branch $branches {
            if {[branch_band $branch] ne $band} continue
            set head [[lindex [branch_cells $branch] 0] findITerm A]
            lappend items [list $head [branch_pin $branch] line]
        }
        foreach item $items {
            lassign $item point pin place
            set inst [$pin getInst]
            set is_macro [[$inst getMaster] isBlock]
            if {$is_macro != ($kind eq "macro")} continue
            set label [string map {\\ ""} [$inst getName]]
            if {$is_macro} {
                set flop_pins [interface_clock_pins $pin]
                set goal [expr {([llength $flop_pins] >= $macro_lead_flops ? [mean_arrival $flop_pins] : $mean) - $macro_lead}]
                set error [expr {[pin_arrival $pin] - $goal}]
            } else {
                set sinks [register_sinks [[$inst findITerm GCLK] getNet]]
                if {![llength $sinks]} continue
                set error [expr {[mean_arrival $sinks] - $mean}]
            }
            if {abs($error) <= ($is_macro ? $macro_hang_window : $hang_window) / 2} {
                puts $handle [format "  %-6s %-52s off %+6.3f ns  stays" $kind $label $error]
                continue
            }
            set target [expr {[pin_arrival $pin] - $error}]
            if {$place eq "line"} {
                set arrival [move_hang $point $pin [line_points $point] $target line]
            } elseif {[behind_pads $point] eq $pin} {
                set arrival [move_hang $point $pin $candidates $target pin]
            } else {
                set arrival [move_hang $point $pin $candidates $target buffer]
            }
            if {$arrival eq ""} {
                puts $handle [format "  %-6s %-52s off %+6.3f ns  no net serves" $kind $label $error]
            } else {
                puts $handle [format "  %-6s %-52s off %+6.3f ns  due %+6.3f ns" $kind $label $error \
                    [expr {$arrival - $target}]]
            }
        }
    }
    set ::hang_one_a_net 0
}

# Each gate's registers against its tap's own, and each memory's lead over
# its interface flip-flops, for the report
proc report_hung {handle taps} {
    global macro_lead_flops
    foreach tap $taps {
        set mean [mean_arrival [direct_sinks $tap]]
        puts $handle [format "  %-52s %6d  %7.3f" [string map {\\ ""} [$tap getName]] [llength [direct_sinks $tap]] $mean]
        foreach item [hung_sinks $tap] {
            set pin [lindex $item 1]
            set inst [$pin getInst]
            set name [string map {\\ ""} [$inst getName]]
            if {[[$inst getMaster] isBlock]} {
                set flop_pins [interface_clock_pins $pin]
                set flops [expr {[llength $flop_pins] >= $macro_lead_flops ? [mean_arrival $flop_pins] : $mean}]
                puts $handle [format "    %-50s macro   %7.3f  lead %6.3f" $name [pin_arrival $pin] [expr {$flops - [pin_arrival $pin]}]]
            } else {
                set sinks [register_sinks [[$inst findITerm GCLK] getNet]]
                if {![llength $sinks]} continue
                set arrivals [lmap sink $sinks {pin_arrival $sink}]
                puts $handle [format "    %-50s %6d  %7.3f  off %+6.3f  %7.3f %7.3f" $name [llength $sinks] \
                    [mean_arrival $sinks] [expr {[mean_arrival $sinks] - $mean}] \
                    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
            }
        }
    }
}

# Moves the subtrees of a tap's own tree whose registers end more than half
# the window off the tap's mean, from the top down. The subtree's first
# buffer goes onto a net of the tree outside the subtree, tapped within the
# reach, that brings it to the mean, with pads where it is early. The
# builder's chains of single small buffers came out up to 0.22 ns slower on
# the route's estimates than it had built them for. A subtree behind pads
# moves by its own first buffer, and pads left without loads go afterwards.
# Returns the moves.
proc even_tree {tap handle} {
    global hang_window
    set order [tree_nets_of $tap]
    set parent [dict create]
    set children [dict create]
    set sum [dict create]
    set count [dict create]
    set candidates {}
    foreach item $order {
        lassign $item net arrival
        dict set children $net {}
        dict set sum $net 0.0
        dict set count $net 0
        foreach iterm [$net getITerms] {
            lappend candidates [list $net $arrival {*}[sink_point $iterm]]
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                dict set sum $net [expr {[dict get $sum $net] + [pin_arrival $iterm]}]
                dict incr count $net
            }
        }
        if {$net ne $tap} {
            set above [[[net_driver $net] findITerm A] getNet]
            dict set parent $net $above
            dict lappend children $above $net
        }
    }
    foreach item [lreverse $order] {
        set net [lindex $item 0]
        if {$net eq $tap} continue
        set above [dict get $parent $net]
        dict set sum $above [expr {[dict get $sum $above] + [dict get $sum $net]}]
        dict set count $above [expr {[dict get $count $above] + [dict get $count $net]}]
    }
    set mean [expr {[dict get $sum $tap] / [dict get $count $tap]}]

    set moves 0
    set moved [dict create]
    foreach item $order {
        set net [lindex $item 0]
        if {$net eq $tap} continue
        if {[dict exists $moved [dict get $parent $net]]} {
            dict set moved $net 1
            continue
        }
        if {![dict get $count $net] || [is_pad [net_driver $net]]} continue
        set error [expr {[dict get $sum $net] / [dict get $count $net] - $mean}]
        if {abs($error) <= $hang_window / 2} continue
        set below [dict create $net 1]
        set queue [list $net]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            foreach child [dict get $children $current] {
                dict set below $child 1
                lappend queue $child
            }
        }
        set input [[net_driver $net] findITerm A]
        set target [expr {[pin_arrival $input] - $error}]
        set arrival [move_hang $input $input [lmap candidate $candidates {
            if {[dict exists $below [lindex $candidate 0]]} continue
            set candidate
        }] $target tree]
        if {$arrival ne ""} {
            dict set moved $net 1
            incr moves
            puts $handle [format "  %-44s %4d registers off %+6.3f ns, due %+6.3f ns" \
                [string map {\\ ""} [$net getName]] [dict get $count $net] $error [expr {$arrival - $target}]]
        }
    }
    return $moves
}
