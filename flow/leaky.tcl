# ==============================================================================
# leaky.tcl
# Leaky-ionogram ECO on the routed base database
# ==============================================================================

source flow/common.tcl
source flow/scan_stitch.tcl
source flow/leaky_graft.tcl
source scripts/corner_timing.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set cap_margin          15
set slew_margin         15
set filler_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell        sg13g2_antennanp
set antenna_margin      10
set eco_max_slew        0.5
# The routed repair works on the change's cells until the paths through
# them keep the release 1.1 setup target (+0.40 ns) with a reserve, and
# until the hold ends of paths through them keep the hold target (+0.030
# ns) with the reserve that the base's last extracted repair keeps. A
# margin of 0.2 ns left the adder stage at +0.276 ns at sign-off, and ends
# were padded only where they missed, which left the scan link from the
# change's synchronizer into u_ionogram.old_q[18] at +0.017 ns (run r28).
set routed_setup_margin 0.45
set routed_hold_margin  0.08
set routed_rounds       3
set touch_up_cell       sg13g2_dlygate4sd1_1
set leaf_limit          $tree_fanout
set func_sdc            $::env(LEAKY_SDC)

load_views
read_db $::env(BASE_DB)
load_timing
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $thread_count
run_hook route
run_hook repair

set before [dict create]
foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}

# ------------------------------------------------------------------------------
# Graft
# ------------------------------------------------------------------------------
source $::env(GRAFT_TCL)
set scan_twins [dict create {*}$scan_flops]

proc scan_twin {cell} {
    global scan_twins
    if {![dict exists $scan_twins $cell]} {
        error "no scan flip-flop for $cell"
    }
    return [dict get $scan_twins $cell]
}

# Clock and reset pins of new flip-flops wait for their places, since they
# join the nearest leaf of their tree.
set pending {}
proc defer_pin {inst pin net} {
    global pending
    lappend pending [list $inst $pin $net]
}

remove_fillers
global_route -start_incremental
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set added [apply_graft scan_twin {CLK defer_pin RESET_B defer_pin}]
puts "graft: [llength $added] cells added, [llength $graft_removed] removed"

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell goes to the centroid of the placed cells that its outputs
# drive, so that a cone of new logic gathers at the register that it feeds
# and its long wires, if any, are its inputs, driven by standing cells. Cells
# that drive only new cells follow in later rounds. A centroid of all the
# nets' pins drew the read-back cells of CTRL[1] toward the buffers of the
# AHB input ports, up to 690 um from u_host.hrdata_q[1], where their small
# drivers ran slews of 0.7 to 1.4 ns.
proc load_centroid {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set load [$other getInst]
            if {![$other isInputSignal] || $load eq $inst || ![$load isPlaced]} continue
            lassign [center $load] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set unplaced $added
while {[llength $unplaced]} {
    set later {}
    set places {}
    foreach inst $unplaced {
        set place [load_centroid $inst]
        if {[llength $place]} {
            lappend places [list $inst {*}$place]
        } else {
            lappend later $inst
        }
    }
    if {![llength $places]} {
        error "[llength $later] new cells drive no placed cell, such as [[lindex $later 0] getName]"
    }
    foreach place $places {
        lassign $place inst x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    set unplaced $later
}
detailed_placement

# ------------------------------------------------------------------------------
# Clock, reset and scan of the new flip-flops
# ------------------------------------------------------------------------------
proc is_buffer {master} {
    set inputs 0
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs [$mterm getName]
        }
    }
    return [expr {$inputs == 1 && $outputs eq "X" && ![$master isSequential]}]
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Nets below the root through buffers, delay cells and inverter pairs, as
# the trees and later repairs built them. Nets behind an odd number of
# inverters carry the complement and are left out.
proc tree_nets {root} {
    set nets {}
    set queue [list [list $root 0]]
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {!$inverted} {
            lappend nets $net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_buffer $master]} {
                set next [[$inst findITerm X] getNet]
                set flip 0
            } elseif {[string match sg13g2_inv_* [$master getName]]} {
                set next [[$inst findITerm Y] getNet]
                set flip 1
            } else {
                continue
            }
            if {$next ne "NULL"} {
                lappend queue [list $next [expr {$inverted ^ $flip}]]
            }
        }
    }
    return $nets
}

# Nets of the tree that reach the pin given on some cell
proc tree_leaves {root pin} {
    set leaves {}
    foreach net [tree_nets $root] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

proc net_center {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc net_driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [net_center $net]
}

# A clock pin joins the nearest leaf with room under the fanout limit. A
# reset or scan enable pin joins the nearest net of its tree with room,
# measured from the net's driver, since the leaves of those trees are full.
proc join_leaf {inst pin root} {
    global leaf_limit
    lassign [center $inst] x y
    set best ""
    if {$pin eq "CLK"} {
        set candidates [tree_leaves $root $pin]
    } else {
        set candidates [tree_nets $root]
    }
    foreach leaf $candidates {
        if {[load_count $leaf] >= $leaf_limit} continue
        if {$pin eq "CLK"} {
            lassign [net_center $leaf] lx ly
        } else {
            lassign [net_driver_center $leaf] lx ly
        }
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
        }
    }
    if {$best eq ""} {
        error "no leaf of [$root getName] with room for [$inst getName]/$pin"
    }
    lassign $best distance leaf
    [$inst findITerm $pin] connect $leaf
    return [format "%-50s %-8s %-40s %4d loads %8.1f um" [$inst getName] $pin [$leaf getName] \
        [load_count $leaf] [microns $distance]]
}

# A new flip-flop stands beside the nearest leaf of its clock with room, not
# at the centroid of its data, when that lies farther than the leaf reach.
# The control register's gated leaf lay 350 um from the centroid of its
# new flip-flop's data, and the wire gave the clock pin a slew of 404 ps.
set leaf_reach 40.0
set moved 0
foreach item $pending {
    lassign $item inst pin root
    if {$pin ne "CLK"} continue
    lassign [center $inst] x y
    set best ""
    foreach leaf [tree_leaves $root $pin] {
        if {[load_count $leaf] >= $leaf_limit} continue
        lassign [net_center $leaf] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $lx $ly]
        }
    }
    if {$best ne "" && [lindex $best 0] > [dbu $leaf_reach]} {
        lassign $best distance lx ly
        set master [$inst getMaster]
        $inst setLocation [expr {round($lx - [$master getWidth] / 2)}] [expr {round($ly - [$master getHeight] / 2)}]
        incr moved
    }
}
if {$moved} {
    detailed_placement
}

set handle [open $reports/leaky_leaves.rpt w]
set scan_en_net [[[block] findBTerm scan_en] getNet]
foreach item $pending {
    lassign $item inst pin root
    puts $handle [join_leaf $inst $pin $root]
}
set new_flops [lsort -unique [lmap item $pending {lindex $item 0}]]
foreach inst $new_flops {
    puts $handle [join_leaf $inst SCE $scan_en_net]
}
close $handle

# Each new flip-flop breaks the nearest link between two flip-flops of its
# own domain, so no chain end changes.
proc scan_links {domain} {
    global scan_twins
    set twins [dict values $scan_twins]
    set links {}
    foreach inst [[block] getInsts] {
        if {[lsearch -exact $twins [[$inst getMaster] getName]] < 0} continue
        set scd [$inst findITerm SCD]
        set net [$scd getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [clock_root [$inst findITerm CLK]] ne $domain} continue
        lappend links [list $driver $inst]
    }
    return $links
}

set handle [open $reports/leaky_scan.rpt w]
foreach inst $new_flops {
    set domain [clock_root [$inst findITerm CLK]]
    lassign [center $inst] x y
    set best ""
    foreach link [scan_links $domain] {
        lassign $link from to
        if {$from in $new_flops || $to in $new_flops} continue
        lassign [center $from] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $from $to]
        }
    }
    if {$best eq ""} {
        error "no scan link in $domain for [$inst getName]"
    }
    lassign $best distance from to
    set link_net [[$from findITerm Q] getNet]
    [$to findITerm SCD] disconnect
    [$inst findITerm SCD] connect $link_net
    [$to findITerm SCD] connect [output_net $inst]
    puts $handle [format "%-50s between %s and %s (%s)" [$inst getName] [$from getName] [$to getName] $domain]
}
close $handle

# A net and the nets that buffers and inverters drive from it, as port
# buffers and repairs left them
proc through_buffers {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output ""
        if {[is_buffer [$inst getMaster]]} {
            set output X
        } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            set output Y
        }
        if {$output ne ""} {
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend nets {*}[through_buffers $next]
            }
        }
    }
    return $nets
}

# Chains traced from their inputs, in the report form of the base
set handle [open $reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    set domain ""
    set last ""
    while {1} {
        set found {}
        foreach hop [through_buffers $net] {
            foreach iterm [$hop getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                    lappend found [$iterm getInst]
                }
            }
        }
        if {[llength $found] > 1} {
            error "scan chain $chain forks at [$net getName]"
        }
        if {![llength $found]} break
        set next [lindex $found 0]
        if {$domain eq ""} {
            set domain [clock_root [$next findITerm CLK]]
        }
        incr count
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    set ends {}
    foreach hop [through_buffers $net] {
        foreach bterm [$hop getBTerms] {
            lappend ends [$bterm getName]
        }
    }
    if {"scan_out\[$chain\]" ni $ends} {
        error "scan chain $chain ends on [$net getName], not on scan_out\[$chain\]"
    }
    if {$count > $scan_max_length} {
        error "scan chain $chain holds $count flip-flops"
    }
    if {[regexp $sync_first_stage [$last getName]]} {
        error "scan chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts $handle [format "chain %2d  %-10s  %5d flops" $chain $domain $count]
}
close $handle

# ------------------------------------------------------------------------------
# Inputs of the new cells
# ------------------------------------------------------------------------------
# Each input of a new cell reads the copy of its signal whose driver stands
# nearest, among the nets that buffers and inverter pairs drive from one
# source, with room under the fanout limit. The AHB inputs reach the host
# through buffers from their pins, and the graft takes the net behind the
# pin's own buffer, about 500 um from the read-back cells at
# u_host.hrdata_q[1]. Only standing buffers and inverters count, so that no
# input can move behind its own cell, and nets behind delay cells and the
# port's own net are left out. Clock, reset and scan pins keep the nets that
# they joined above.
proc copy_root {net} {
    global before
    while 1 {
        set driver [graft_driver $net]
        if {$driver eq "" || ![dict exists $before [$driver getName]]} {
            return $net
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {[string match sg13g2_inv_* $master]} {
            set previous [graft_driver [[$driver findITerm A] getNet]]
            if {$previous ne "" && [string match sg13g2_inv_* [[$previous getMaster] getName]]} {
                set net [[$previous findITerm A] getNet]
                continue
            }
        }
        return $net
    }
}

proc signal_copies {net} {
    global before
    set copies {}
    set queue [list [list [copy_root $net] 0]]
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] current inverted
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        if {!$inverted && ![llength [$current getBTerms]]} {
            lappend copies $current
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] || ![dict exists $before [[$iterm getInst] getName]]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set next [[[$iterm getInst] findITerm X] getNet]
                set flip 0
            } elseif {[string match sg13g2_inv_* $master]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
                set flip 1
            } else {
                continue
            }
            if {$next ne "NULL"} {
                lappend queue [list $next [expr {$inverted ^ $flip}]]
            }
        }
    }
    return $copies
}

set handle [open $reports/leaky_inputs.rpt w]
foreach inst $added {
    lassign [center $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
        set driver [graft_driver $net]
        if {$driver ne "" && ![dict exists $before [$driver getName]]} continue
        lassign [net_driver_center $net] dx dy
        set best [list [expr {abs($dx - $x) + abs($dy - $y)}] $net]
        foreach copy [signal_copies $net] {
            if {$copy eq $net || [load_count $copy] >= $leaf_limit || [graft_driver $copy] eq ""} continue
            lassign [net_driver_center $copy] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < [lindex $best 0]} {
                set best [list $distance $copy]
            }
        }
        set copy [lindex $best 1]
        if {$copy ne $net} {
            lappend graft_old_nets [$net getName]
            $iterm disconnect
            $iterm connect $copy
            puts $handle [format "%-44s %-6s %-40s for %-40s %8.1f um" [$inst getName] \
                [[$iterm getMTerm] getName] [$copy getName] [$net getName] [microns [lindex $best 0]]]
        }
    }
}
close $handle

# ------------------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------------------
# Nets that lost or gained a pin, the graft's own nets among them, are
# routed anew.
proc destroy_wires {names} {
    set count 0
    foreach name [lsort -unique $names] {
        set net [[block] findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

proc cell_nets {insts} {
    set names {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend names [$net getName]
            }
        }
    }
    return $names
}

set touched [concat $graft_old_nets [cell_nets $new_flops] [cell_nets $added]]
foreach item $pending {
    lappend touched [[lindex $item 2] getName]
}
set rerouted [destroy_wires $touched]
global_route -end_incremental
estimate_parasitics -global_routing

# Repair may touch only the graft, its nets and the base cells that its
# outputs drive on the way to the changed registers. A repair of the whole
# block would chase estimates of wires that are routed and met every limit.
# Tree nets and clock nets stay as they are.
set free_insts [dict create]
foreach inst $added {
    dict set free_insts [$inst getName] 1
}
foreach item $graft_rewires {
    set net [graft_net [lindex $item 1]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set queue [list [$iterm getInst]]
        while {[llength $queue]} {
            set current [lindex $queue 0]
            set queue [lrange $queue 1 end]
            set master [$current getMaster]
            if {[$master isSequential] || [$master isBlock] || [dict exists $free_insts [$current getName]]} continue
            dict set free_insts [$current getName] 1
            foreach out [$current getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                foreach load [[$out getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend queue [$load getInst]
                    }
                }
            }
        }
    }
}
set tree_names [dict create]
foreach item $pending {
    foreach net [tree_nets [lindex $item 2]] {
        dict set tree_names [$net getName] 1
    }
}
foreach net [tree_nets $scan_en_net] {
    dict set tree_names [$net getName] 1
}
set free_nets [dict create]
foreach name [dict keys $free_insts] {
    foreach iterm [[[block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $tree_names [$net getName]]} {
            dict set free_nets [$net getName] 1
        }
    }
}
proc hold_outside_change {} {
    global free_insts free_nets
    foreach inst [[block] getInsts] {
        if {![dict exists $free_insts [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [[block] getNets] {
        if {![dict exists $free_nets [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}

proc release_all {} {
    foreach inst [[block] getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [[block] getNets] {
        $net setDoNotTouch 0
    }
}
hold_outside_change
puts "repair: [dict size $free_insts] cells and [dict size $free_nets] nets free"

global_route -start_incremental
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
# Some inputs of the change still come from far off (the AHB control inputs
# from their pins, the synchronizer's from the host). The nets that the
# repair may change are held to the memories' slew limit at the slow corner,
# so that those wires get buffers.
set_max_transition $eco_max_slew [current_design]
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
lassign [group_slack clk_sample] sample_wns
lassign [group_slack clk_fabric] fabric_wns
# Worst setup slack of the paths through the cells that repair may change
proc change_slack {names} {
    set pins {}
    foreach name $names {
        # A cell that an earlier repair removed has no pins to read.
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pins [get_pins [string map {\\ ""} $name]/[[$iterm getMTerm] getName]]
            }
        }
    }
    # One path comes back for each path group, in the order of the groups.
    set slack ""
    foreach path [find_timing_paths -through $pins -path_delay max -group_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return [expr {$slack eq "" ? 0.0 : $slack}]
}

# The estimates of the routed nets outside the change read some paths short
# that sign-off finds met on extracted wires (the AHB write strobe into the
# row FIFO's address, about -0.5 ns), and repair goes by the worst end. It
# first sizes the free cells alone, and buffers only while a path through
# them still misses.
if {$sample_wns < 0 || $fabric_wns < 0} {
    repair_timing -setup -skip_buffering -skip_last_gasp -skip_gate_cloning {*}[hook_options eco_setup]
    set slack [change_slack [dict keys $free_insts]]
    puts [format "repair: worst path through the free cells after sizing %.3f ns" $slack]
    if {$slack < 0} {
        repair_timing -setup -skip_last_gasp -skip_gate_cloning {*}[hook_options eco_setup]
    }
}
lassign [group_slack clk_sample min] sample_hold
lassign [group_slack clk_fabric min] fabric_hold
if {$sample_hold < 0 || $fabric_hold < 0} {
    repair_timing -hold -hold_margin $hold_margin -skip_last_gasp {*}[hook_options eco_hold]
}

release_all

# Hold touch-ups: a delay cell ahead of an input pin, standing at the pin,
# placed and routed with the change
proc touch_up {inst_name pin_name cell} {
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst_name [string map {[ \\[ ] \\]} [string map {\\ ""} $inst_name]]
        set inst [[block] findInst $inst_name]
    }
    if {$inst eq "NULL"} {
        error "hold touch-up: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "hold touch-up: no connected pin $pin_name on $inst_name"
    }
    set box [$iterm getBBox]
    set place [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell $cell -load_pins [list [get_pins [string map {\\ ""} $inst_name]/$pin_name]] \
        -location $place -buffer_name leaky_hold_touchup -net_name leaky_hold_touchup
}

# The committed list names pins whose misses sign-off found and the flow's
# timing did not (eco/hold_touchups.txt gives each with its reason).
if {[info exists ::env(LEAKY_HOLD_TOUCHUPS)] && $::env(LEAKY_HOLD_TOUCHUPS) ne ""} {
    set file [open $::env(LEAKY_HOLD_TOUCHUPS)]
    set count 0
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        touch_up {*}[regexp -all -inline {\S+} $line]
        incr count
    }
    close $file
    puts "hold touch-up: $count delay cells inserted"
}

set changed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
detailed_placement
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
incr rerouted [destroy_wires [cell_nets $changed]]
global_route -end_incremental
write_db $results/7_leaky_global.odb

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------
detailed_route -output_drc $reports/leaky_drc.rpt -verbose 1
if {[check_antennas -report_file $reports/leaky_antenna.rpt]} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $reports/leaky_drc.rpt -verbose 1
}

# ------------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------------
# The repair above reads the new nets on global-route estimates, and the
# stage's extracted figures of release 1.1 took 2 ohms a via and the nominal
# capacitance at both corners: they read the read-back path of CTRL[1] at
# +0.595 ns where sign-off read -0.110 ns, and memory inputs' hold up to
# 50 ps better. The routed change is timed here as sign-off times it (the
# kit's via resistance, each corner's capacitance, the port budgets read
# again on these parasitics). Where a path through the change falls below
# the margin or an end misses hold, the new cells alone are sized and the
# misses padded on these parasitics, and the change is placed and routed
# again.
set free_insts [dict create]
set free_nets [dict create]
foreach inst [[block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        dict set free_insts [$inst getName] 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $tree_names [$net getName]]} {
                dict set free_nets [$net getName] 1
            }
        }
    }
}

# Hold ends of the paths that run through the change or end on it, with
# less than the margin
proc change_hold_short {names margin} {
    set outs {}
    set ins {}
    foreach name $names {
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [get_pins [plain_name $inst]/[[$iterm getMTerm] getName]]
            if {[$iterm isOutputSignal]} {
                lappend outs $pin
            } elseif {[$iterm isInputSignal]} {
                lappend ins $pin
            }
        }
    }
    set ends {}
    foreach group {clk_sample clk_fabric} {
        foreach path [concat \
            [find_timing_paths -through $outs -path_group $group -path_delay min \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] \
            [find_timing_paths -to $ins -path_group $group -path_delay min \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]] {
            lappend ends [get_full_name [get_property $path endpoint]]
        }
    }
    return [lsort -unique $ends]
}

proc hold_misses {} {
    set ends {}
    foreach group {clk_sample clk_fabric} {
        foreach path [find_timing_paths -path_group $group -path_delay min -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0.0] {
            lappend ends [get_full_name [get_property $path endpoint]]
        }
    }
    return [lsort -unique $ends]
}

# Worst slew on the pins of the free nets, both corners
proc change_slew {} {
    global free_nets
    set worst 0.0
    dict for {name flag} $free_nets {
        set net [[block] findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set pin [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

proc master_names {} {
    set names [dict create]
    foreach inst [[block] getInsts] {
        dict set names [$inst getName] [[$inst getMaster] getName]
    }
    return $names
}

for {set round 1} {1} {incr round} {
    corner_parasitics $results/7_leaky {slow fast}
    read_sdc $func_sdc
    run_hook report
    set setup [change_slack [dict keys $free_insts]]
    set slew [change_slew]
    set misses [hold_misses]
    set short [change_hold_short [dict keys $free_insts] $routed_hold_margin]
    puts [format "routed repair %d: worst path through the change %.3f ns, worst slew %.3f ns, %d ends miss hold, %d ends of the change under the hold margin" \
        $round $setup $slew [llength $misses] [llength $short]]
    if {($setup >= $routed_setup_margin && $slew <= $eco_max_slew && ![llength $misses] && ![llength $short]) \
        || $round > $routed_rounds} break

    set masters [master_names]
    global_route -start_incremental
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free_insts [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    hold_outside_change
    if {$slew > $eco_max_slew} {
        repair_design -cap_margin $cap_margin -slew_margin $slew_margin
    }
    if {$setup < $routed_setup_margin} {
        repair_timing -setup -setup_margin $routed_setup_margin -skip_buffering -skip_last_gasp \
            -skip_gate_cloning {*}[hook_options eco_setup]
        if {[change_slack [dict keys $free_insts]] < $routed_setup_margin} {
            repair_timing -setup -setup_margin $routed_setup_margin -skip_last_gasp -skip_gate_cloning \
                {*}[hook_options eco_setup]
        }
    }
    if {[llength $misses] || [llength $short]} {
        repair_timing -hold -hold_margin $hold_margin -skip_last_gasp {*}[hook_options eco_hold]
    }
    release_all
    # A miss, or an end of the change under the margin, at a standing cell's
    # pin, which the repair may not touch, gets a delay cell ahead of the pin.
    foreach end [lsort -unique [concat [hold_misses] \
                                     [change_hold_short [dict keys $free_insts] $routed_hold_margin]]] {
        set inst_name [file dirname $end]
        if {[string first / $end] < 0} continue
        if {![dict exists $free_insts [string map {[ \\[ ] \\]} $inst_name]]} {
            touch_up $inst_name [file tail $end] $touch_up_cell
            puts "routed repair $round: delay cell ahead of $end"
        }
    }

    set resized {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    incr rerouted [destroy_wires [cell_nets $resized]]
    global_route -end_incremental
    detailed_route -output_drc $reports/leaky_drc.rpt -verbose 1
    if {[check_antennas -report_file $reports/leaky_antenna.rpt]} {
        repair_antennas $antenna_cell -ratio_margin $antenna_margin
        detailed_placement
        global_route -start_incremental
        global_route -end_incremental
        detailed_route -output_drc $reports/leaky_drc.rpt -verbose 1
    }
}
if {$setup < 0 || $slew > $eco_max_slew || [llength $misses]} {
    error [format "routed timing of the change: worst path through it %.3f ns, worst slew %.3f ns, hold missed at %s" \
        $setup $slew [expr {[llength $misses] ? [join $misses {, }] : "no end"}]]
}

filler_placement $filler_cells
global_connect
write_outputs 7_leaky

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# Fill adds no wire, so the last extraction of the routed repair stands.
report_routed leaky

set changed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set handle [open $reports/leaky.rpt a]
puts $handle ""
puts $handle [format "cells grafted        %7d" [llength $added]]
puts $handle [format "cells removed        %7d" [llength $graft_removed]]
puts $handle [format "cells changed        %7d" [llength $changed]]
puts $handle [format "nets rerouted        %7d" $rerouted]
close $handle

set handle [open $reports/leaky_after.rpt w]
corner_slack_table $handle func slow slow
puts $handle ""
corner_slack_table $handle func fast fast
close $handle

# New cells by the distance to their farthest load, with the worst slew on
# their output nets
set rows {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] || [[$inst getMaster] getType] ne "CORE"} continue
    lassign [center $inst] x y
    set reach 0
    set slew 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set slew [expr {max($slew, [get_property [get_pins [plain_name $inst]/[[$iterm getMTerm] getName]] slew_max])}]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            lassign [center [$load getInst]] lx ly
            set reach [expr {max($reach, abs($lx - $x) + abs($ly - $y))}]
            set pin [get_pins [plain_name [$load getInst]]/[[$load getMTerm] getName]]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    lappend rows [list $name [[$inst getMaster] getName] [microns $reach] $slew]
}
set handle [open $reports/leaky_places.rpt w]
puts $handle [format "%-44s %-22s %14s %14s" cell master "farthest (um)" "slew (ns)"]
foreach row [lsort -real -decreasing -index 2 $rows] {
    puts $handle [format "%-44s %-22s %14.1f %14.3f" {*}$row]
}
close $handle
