# ==============================================================================
# leaky.tcl
# Leaky-ionogram ECO on the routed base database
# ==============================================================================

source flow/common.tcl
source flow/scan_stitch.tcl
source flow/leaky_graft.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set cap_margin      15
set slew_margin     15
set filler_cells    {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell    sg13g2_antennanp
set antenna_margin  10
set eco_max_slew    0.5
set leaf_limit      $tree_fanout
set func_sdc        $::env(LEAKY_SDC)

load_views
read_db $::env(BASE_DB)
load_timing
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $thread_count
run_hook route

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[hook_options extract]
run_hook report
set handle [open $reports/leaky_before.rpt w]
slack_table $handle "setup, extracted"
slack_table $handle "hold, extracted" min
close $handle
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

# Each new cell goes to the centroid of the placed cells that it shares nets
# with, supplies and clocks aside. Cells that touch only new cells follow
# in later rounds.
set unplaced $added
for {set round 0} {[llength $unplaced] && $round < 64} {incr round} {
    set later {}
    set places {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in {CLK RESET_B}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                lassign [center $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} {
            lappend later $inst
            continue
        }
        set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
        set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
        lappend places [list $inst $x $y]
    }
    if {![llength $places]} break
    foreach place $places {
        lassign $place inst x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    set unplaced $later
}
if {[llength $unplaced]} {
    error "[llength $unplaced] new cells touch no placed cell"
}

# A new flip-flop that feeds only another new flip-flop, as a first
# synchronizer stage does, stands beside it, so that the pair resolves over
# a short wire.
foreach inst $added {
    if {![[$inst getMaster] isSequential]} continue
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [lindex $loads 0] in $added && [[[lindex $loads 0] getMaster] isSequential]} {
        set box [[lindex $loads 0] getBBox]
        $inst setLocation [$box xMin] [$box yMin]
    }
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
puts "repair: [dict size $free_insts] cells and [dict size $free_nets] nets free"

global_route -start_incremental
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
# The change's read-back cells can stand far from their loads (up to 313 um
# on the base of release 1.1), and their small drivers then ran slews of 0.6
# to 1.3 ns at the slow corner on the read path from ahb_haddr into
# u_host.hrdata_q, which sign-off, with its capacitance 12 % up, read 0.65 ns
# slower than these estimates and 0.11 ns short. The nets that the repair may
# change are held to the memories' slew limit at the slow corner.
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
    set worst [find_timing_paths -through $pins -path_delay max -group_path_count 1]
    return [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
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

foreach inst [[block] getInsts] {
    $inst setDoNotTouch 0
}
foreach net [[block] getNets] {
    $net setDoNotTouch 0
}

# Hold touch-ups: a delay cell ahead of each input pin that the list names.
# Sign-off of the revision found hold misses that the flow's own timing of
# the ECO does not read (eco/hold_touchups.txt gives each with its reason).
# Each new cell stands at its pin and is placed and routed with the change.
if {[info exists ::env(LEAKY_HOLD_TOUCHUPS)] && $::env(LEAKY_HOLD_TOUCHUPS) ne ""} {
    set file [open $::env(LEAKY_HOLD_TOUCHUPS)]
    set count 0
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign [regexp -all -inline {\S+} $line] inst_name pin_name cell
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
filler_placement $filler_cells
global_connect
write_outputs 7_leaky

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set handle [open $reports/leaky.rpt w]
puts $handle [format "cells grafted        %7d" [llength $added]]
puts $handle [format "cells removed        %7d" [llength $graft_removed]]
puts $handle [format "cells changed        %7d" [llength $changed]]
puts $handle [format "nets rerouted        %7d" $rerouted]
close $handle
report_routed leaky

# The routed report's slack rests on the router's estimates; the table of
# the ECO's record is taken on extraction, as the one before the ECO was.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[hook_options extract]
run_hook report
set handle [open $reports/leaky_after.rpt w]
slack_table $handle "setup, extracted"
slack_table $handle "hold, extracted" min
close $handle
