# ==============================================================================
# eco_metal.tcl
# Leaky change on the routed base's spare cells
# ==============================================================================

source flow/common.tcl
source flow/scan_stitch.tcl
source flow/leaky_graft.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set spare_pattern   spare_*
set split_buffer    sg13g2_buf_4
set hold_cell       sg13g2_dlygate4sd3_1
set kept_flop_pins  {CLK SCD SCE}
set leaf_limit      $tree_fanout
set fanout_limit    $::env(MAX_FANOUT)
set func_sdc        $::env(LEAKY_SDC)

# Sign-off's slow corner reads a load about 15 % above this extraction (323 fF
# for 282 fF on u_detector.pw_power[5] of the spare base), so a load is held
# to 85 % of its limit here. Only nets that span more than load_span can come
# near a limit.
set load_margin     15
set load_span       400.0

load_views
read_db $::env(BASE_DB)
load_timing

# The base keeps its logic spares from every change. The revision frees them
# here and keeps again, before it writes, those that it left free.
set kept_spares {}
foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept_spares $inst
    }
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $thread_count
run_hook route

# ------------------------------------------------------------------------------
# Electrical limits
# ------------------------------------------------------------------------------
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Driver pins of long nets whose load passes the margin, as
# {name iterm limit_pf load_pf}, with no iterm for a port
proc heavy_loads {} {
    global load_margin load_span reports
    set file $reports/metal_load_net.rpt
    set heavy {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [net_span $net] < [dbu $load_span]} continue
        report_check_types -max_capacitance -net [string map {\\ ""} [$net getName]] -digits 4 > $file
        set handle [open $file]
        set text [read $handle]
        close $handle
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $line -> pin limit load]} continue
            if {$load > $limit * (100 - $load_margin) / 100.0} {
                set iterm [expr {[string first / $pin] < 0 ? "" : [sta::sta_to_db_pin [get_pins $pin]]}]
                lappend heavy [list $pin $iterm $limit $load]
            }
        }
    }
    file delete $file
    return $heavy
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

proc fanout_faults {} {
    global fanout_limit
    set nets {}
    foreach net [[block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [load_count $net] > $fanout_limit} {
            lappend nets $net
        }
    }
    return $nets
}

# A port's net reaches logic only through a buffer, inverter or delay cell;
# antenna diodes may share it. Returns {bterm pins} for each port that does
# not, with the logic pins of an input or the driver of an output.
proc port_faults {} {
    set faults {}
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_antenna* $master]} continue
            set buffer [regexp {^sg13g2_(buf|inv|dlygate)} $master]
            if {[$bterm getIoType] eq "INPUT"} {
                if {[$iterm isInputSignal] && !$buffer} {
                    lappend pins $iterm
                }
            } elseif {[$iterm isInputSignal] || ([$iterm isOutputSignal] && !$buffer)} {
                lappend pins $iterm
            }
        }
        if {[llength $pins]} {
            lappend faults [list $bterm $pins]
        }
    }
    return $faults
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[hook_options extract]
run_hook report
set handle [open $reports/metal_before.rpt w]
slack_table $handle "setup, extracted"
slack_table $handle "hold, extracted" min
close $handle
set heavy_base [heavy_loads]
run_hook repair

# Every cell keeps its master, place and orientation. The object handles
# stay the same across renames, so the snapshot is kept by handle.
proc cell_snapshot {} {
    set snapshot [dict create]
    foreach inst [[block] getInsts] {
        dict set snapshot $inst [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}
set base_cells [cell_snapshot]

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [net_driver $net]
    return [expr {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]}]
}

# A spare is free while its inputs hang on tie nets and its outputs drive
# nothing but a scan link.
proc spare_free {inst} {
    global kept_flop_pins
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            if {[$mterm getName] ni $kept_flop_pins && ![tie_net $net]} {
                return 0
            }
        } elseif {$net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} {
                    return 0
                }
            }
            if {[llength [$net getBTerms]]} {
                return 0
            }
        }
    }
    return 1
}

set free [dict create]
set spare_count 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $spare_pattern [$inst getName]] || [string match sg13g2_tie* $master]} continue
    incr spare_count
    if {[spare_free $inst]} {
        dict lappend free $master $inst
    }
}

# Tie nets of each free spare's inputs, to which a spare goes back when a
# cell leaves it
set spare_ties [dict create]
dict for {master insts} $free {
    foreach inst $insts {
        set ties [dict create]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict set ties [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        dict set spare_ties $inst $ties
    }
}
if {![dict size $free]} {
    error "no free spare cell matches $spare_pattern"
}
set handle [open $reports/metal_inventory.rpt w]
puts $handle [format "%-24s %6s" master free]
foreach master [lsort [dict keys $free]] {
    puts $handle [format "%-24s %6d" $master [llength [dict get $free $master]]]
}
close $handle
puts "spares: $spare_count cells, [tcl::mathop::+ {*}[lmap {master insts} $free {llength $insts}]] free"

# ------------------------------------------------------------------------------
# Change cells
# ------------------------------------------------------------------------------
source $::env(GRAFT_TCL)
set scan_twins [dict create {*}$scan_flops]

# Pins that the pieces read as they are now, as apply_graft takes them
set graft_before [dict create]
foreach item [concat $graft_registers $graft_cells] {
    foreach {pin reference} [lindex $item 2] {
        if {[lindex $reference 0] eq "pin"} {
            set key [lindex $reference 1]
            dict set graft_before $key [[graft_iterm {*}$key] getNet]
        }
    }
}

set cells [dict create]
foreach item $graft_registers {
    lassign $item name cell connections
    if {![dict exists $scan_twins $cell]} {
        error "no scan flip-flop for $cell of $name"
    }
    dict set cells $name [dict create master [dict get $scan_twins $cell] register 1 pins $connections]
}
foreach item $graft_cells {
    lassign $item name cell connections
    dict set cells $name [dict create master $cell register 0 pins $connections]
}
# Demand of the change against the free spares, by master
set demand [dict create]
foreach name [dict keys $cells] {
    dict incr demand [dict get $cells $name master]
}
set short {}
set handle [open $reports/metal_inventory.rpt a]
puts $handle ""
puts $handle [format "%-24s %6s %6s" master needed free]
foreach master [lsort [dict keys $demand]] {
    set count [expr {[dict exists $free $master] ? [llength [dict get $free $master]] : 0}]
    puts $handle [format "%-24s %6d %6d" $master [dict get $demand $master] $count]
    if {$count < [dict get $demand $master]} {
        lappend short "$master ([dict get $demand $master] needed, $count free)"
    }
}
close $handle
if {[llength $short]} {
    error "too few free spares: [join $short {, }]"
}

# Readers and drivers of each net that the change makes, by cell
set new_users [dict create]
foreach name [dict keys $cells] {
    foreach {pin reference} [dict get $cells $name pins] {
        if {[lindex $reference 0] eq "new"} {
            dict lappend new_users [lindex $reference 1] [list $name $pin]
        }
    }
}

# Base pins that will move onto a net of the change: the loads that the
# rewires take and the sinks that it drives
set graft_added {}
set moving [dict create]
foreach item $graft_rewires {
    lassign $item target reference
    foreach iterm [rewire_loads [[graft_iterm {*}$target] getNet]] {
        dict lappend moving [lindex $reference 1] [center [$iterm getInst]]
    }
}
foreach item $graft_sinks {
    lassign $item target reference
    if {[lindex $target 0] eq "port"} {
        set box [[[block] findBTerm [lindex $target 1]] getBBox]
        set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
        set place [center [[graft_iterm {*}$target] getInst]]
    }
    if {[lindex $reference 0] eq "new"} {
        dict lappend moving [lindex $reference 1] $place
    }
}

# The first stage of a synchronizer stands beside its second: a register
# whose output only another new register reads takes that register's place
# alone as its anchor, so that the pair resolves over a short wire.
set follows [dict create]
foreach name [dict keys $cells] {
    if {![dict get $cells $name register]} continue
    set q [dict get [dict get $cells $name pins] Q]
    set readers [lsearch -all -inline -not -exact -index 0 [dict get $new_users [lindex $q 1]] $name]
    if {[llength $readers] == 1} {
        lassign [lindex $readers 0] reader pin
        if {[dict get $cells $reader register] && $pin eq "D"} {
            dict set follows $name $reader
        }
    }
}

# Clock tree of a register: the nets below its clock through buffers and
# inverter pairs, as the base's trees and repairs built them
proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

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

# A net and the nets that buffers and inverters drive from it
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

proc chain_end {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach hop [through_buffers $net] {
        if {[llength [$hop getBTerms]]} {
            return 1
        }
    }
    return 0
}

# Registers go only onto spare flip-flops on their own clock tree.
set candidates [dict create]
foreach name [dict keys $cells] {
    set master [dict get $cells $name master]
    if {![dict get $cells $name register]} {
        dict set candidates $name [dict get $free $master]
        continue
    }
    set clock_root [graft_net [dict get [dict get $cells $name pins] CLK]]
    set tree [dict create]
    foreach net [tree_nets $clock_root] {
        dict set tree [$net getName] 1
    }
    # A scan chain must not end on a synchronizer's first stage.
    set fitting {}
    foreach inst [dict get $free $master] {
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || ![dict exists $tree [$net getName]]} continue
        if {[dict exists $follows $name] && [chain_end $inst]} continue
        lappend fitting $inst
    }
    if {![llength $fitting]} {
        error "no free spare $master on the clock tree of [$clock_root getName] for $name"
    }
    dict set candidates $name $fitting
}

# ------------------------------------------------------------------------------
# Assignment
# ------------------------------------------------------------------------------
# A cell goes to the free spare of its master nearest to its anchors: the
# drivers of the standing nets that it reads, the standing pins that move
# onto its outputs and the spares already given to cells that share its
# nets. Cells whose pins touch standing cells go first, the rest in rounds.
# Within a round the pair of cell and spare that lie closest is taken first.
set assigned [dict create]
set used [dict create]

proc anchors {name} {
    global cells new_users moving assigned follows
    if {[dict exists $follows $name]} {
        set leader [dict get $follows $name]
        if {[dict exists $assigned $leader]} {
            return [list [center [dict get $assigned $leader]]]
        }
        return {}
    }
    set points {}
    foreach {pin reference} [dict get $cells $name pins] {
        if {$pin in {CLK RESET_B SCE SCD}} continue
        switch [lindex $reference 0] {
            const {}
            new {
                set net_name [lindex $reference 1]
                foreach user [dict get $new_users $net_name] {
                    lassign $user other
                    if {$other ne $name && [dict exists $assigned $other]} {
                        lappend points [center [dict get $assigned $other]]
                    }
                }
                if {[dict exists $moving $net_name]} {
                    lappend points {*}[dict get $moving $net_name]
                }
            }
            default {
                set net [graft_net $reference]
                set driver [net_driver $net]
                if {$driver ne ""} {
                    lappend points [center $driver]
                } else {
                    foreach bterm [$net getBTerms] {
                        set box [$bterm getBBox]
                        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                            [expr {([$box yMin] + [$box yMax]) / 2}]]
                    }
                }
            }
        }
    }
    return $points
}

proc by_distance {insts x y} {
    set pairs {}
    foreach inst $insts {
        lassign [center $inst] sx sy
        lappend pairs [list [expr {abs($sx - $x) + abs($sy - $y)}] $inst]
    }
    return [lsort -integer -index 0 $pairs]
}

set unassigned [dict keys $cells]
set rounds 0
while {[llength $unassigned]} {
    incr rounds
    set round {}
    set later {}
    foreach name $unassigned {
        set points [anchors $name]
        if {![llength $points]} {
            lappend later $name
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        dict set round $name [by_distance [dict get $candidates $name] $x $y]
    }
    if {![dict size $round]} {
        error "[llength $later] change cells have no anchor: [lrange $later 0 4]"
    }
    while {[dict size $round]} {
        set best ""
        foreach name [dict keys $round] {
            set queue [dict get $round $name]
            while {[llength $queue] && [dict exists $used [lindex $queue 0 1]]} {
                set queue [lrange $queue 1 end]
            }
            if {![llength $queue]} {
                error "no free spare [dict get $cells $name master] left for $name"
            }
            dict set round $name $queue
            if {$best eq "" || [lindex $queue 0 0] < [lindex $best 0]} {
                set best [list [lindex $queue 0 0] $name [lindex $queue 0 1]]
            }
        }
        lassign $best distance name inst
        dict set assigned $name $inst
        dict set used $inst $name
        dict unset round $name
    }
    set unassigned $later
}

# The greedy rounds leave cells of a net strewn where nearer spares were
# taken first. Passes over the gates move each to a free spare of its
# master, or swap it with a cell of the same master, wherever that shortens
# the half-perimeter of its nets. Registers keep the spare of their tree.
set net_points [dict create]
set net_cells [dict create]
set cell_nets [dict create]
foreach name [dict keys $cells] {
    foreach {pin reference} [dict get $cells $name pins] {
        if {$pin in {CLK RESET_B SCE SCD}} continue
        switch [lindex $reference 0] {
            const continue
            new {
                set key "new:[lindex $reference 1]"
                if {![dict exists $net_points $key]} {
                    dict set net_points $key [expr {[dict exists $moving [lindex $reference 1]] ?
                        [dict get $moving [lindex $reference 1]] : {}}]
                }
            }
            default {
                set net [graft_net $reference]
                set key "net:[$net getName]"
                set driver [net_driver $net]
                dict set net_points $key [expr {$driver eq "" ? {} : [list [center $driver]]}]
            }
        }
        dict lappend net_cells $key $name
        dict lappend cell_nets $name $key
    }
}
foreach name [dict keys $cell_nets] {
    dict set cell_nets $name [lsort -unique [dict get $cell_nets $name]]
}
foreach key [dict keys $net_cells] {
    dict set net_cells $key [lsort -unique [dict get $net_cells $key]]
}
set places [dict create]
foreach master [dict keys $free] {
    foreach inst [dict get $free $master] {
        dict set places $inst [center $inst]
    }
}

proc net_cost {key} {
    global net_points net_cells assigned places
    set points [dict get $net_points $key]
    foreach name [dict get $net_cells $key] {
        lappend points [dict get $places [dict get $assigned $name]]
    }
    if {[llength $points] < 2} {
        return 0
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc cells_cost {names} {
    global cell_nets
    set keys {}
    foreach name $names {
        lappend keys {*}[dict get $cell_nets $name]
    }
    set cost 0
    foreach key [lsort -unique $keys] {
        incr cost [net_cost $key]
    }
    return $cost
}

# Centroid of the other pins on a cell's nets
proc cell_target {name} {
    global cell_nets net_points net_cells assigned places
    set xs {}
    set ys {}
    foreach key [dict get $cell_nets $name] {
        foreach point [dict get $net_points $key] {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
        foreach other [dict get $net_cells $key] {
            if {$other eq $name} continue
            lassign [dict get $places [dict get $assigned $other]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return [dict get $places [dict get $assigned $name]]
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set refine_choices 12
set total [cells_cost [dict keys $cells]]
set start_cost $total
for {set pass 0} {$pass < 6} {incr pass} {
    set gained 0
    foreach name [dict keys $cells] {
        if {[dict get $cells $name register]} continue
        set master [dict get $cells $name master]
        set own [dict get $assigned $name]
        lassign [cell_target $name] x y
        set choices [lrange [by_distance [dict get $free $master] $x $y] 0 $refine_choices-1]
        set best ""
        foreach choice $choices {
            set spare [lindex $choice 1]
            if {$spare eq $own} continue
            set other [expr {[dict exists $used $spare] ? [dict get $used $spare] : ""}]
            if {$other ne "" && [dict get $cells $other register]} continue
            set group [expr {$other eq "" ? [list $name] : [list $name $other]}]
            set before_cost [cells_cost $group]
            dict set assigned $name $spare
            if {$other ne ""} {
                dict set assigned $other $own
            }
            set delta [expr {[cells_cost $group] - $before_cost}]
            dict set assigned $name $own
            if {$other ne ""} {
                dict set assigned $other $spare
            }
            if {$delta < 0 && ($best eq "" || $delta < [lindex $best 0])} {
                set best [list $delta $spare $other]
            }
        }
        if {$best eq ""} continue
        lassign $best delta spare other
        dict unset used $own
        dict set assigned $name $spare
        dict set used $spare $name
        if {$other ne ""} {
            dict set assigned $other $own
            dict set used $own $other
        }
        incr gained [expr {-$delta}]
    }
    set total [expr {$total - $gained}]
    if {$gained < 0.01 * $total} break
}
puts [format "assignment: %d cells onto spares in %d rounds, wire %.0f um after %.0f um" \
    [dict size $assigned] $rounds [microns $total] [microns $start_cost]]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

proc move_pin {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Nets of the change that an existing output already carries: a spare
# flip-flop's output keeps its scan link, and the change's net joins it.
set aliases [dict create]
proc metal_net {reference} {
    global aliases
    if {[lindex $reference 0] eq "new" && [dict exists $aliases [lindex $reference 1]]} {
        return [dict get $aliases [lindex $reference 1]]
    }
    return [graft_net $reference]
}

# A constant input stays on the spare's own tie net where that gives the
# value, and otherwise takes the tie net of that value with room nearest the
# spare.
proc constant_net {inst value} {
    global fanout_limit
    set wanted [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    lassign [center $inst] x y
    set best ""
    foreach tie [[block] getInsts] {
        if {[[$tie getMaster] getName] ne $wanted} continue
        foreach iterm [$tie getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[load_count [$iterm getNet]] >= $fanout_limit} continue
            lassign [center $tie] tx ty
            set distance [expr {abs($tx - $x) + abs($ty - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance [$iterm getNet]]
            }
        }
    }
    if {$best eq ""} {
        error "no $wanted net for [$inst getName]"
    }
    return [lindex $best 1]
}

# A reset pin joins the net of its tree with room that lies nearest,
# measured from the net's driver. The port's own net is never taken, since
# its logic must stand behind the port buffer.
proc join_tree {iterm root} {
    global leaf_limit
    lassign [center [$iterm getInst]] x y
    set best ""
    foreach net [tree_nets $root] {
        if {[load_count $net] >= $leaf_limit || [llength [$net getBTerms]]} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        lassign [center $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "no net of [$root getName] with room for [[$iterm getInst] getName]"
    }
    lassign $best distance net
    move_pin $iterm $net
    return [format "%-50s %-8s %-40s %4d loads %8.1f um" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] [load_count $net] [microns $distance]]
}

global_route -start_incremental

# Registers first, so that their outputs are known to the gates. A spare
# flip-flop takes the register's name, which the checks and sign-off pair
# with the resynthesized netlist.
set handle [open $reports/metal_registers.rpt w]
set spare_names [dict create]
foreach name [dict keys $cells] {
    if {![dict get $cells $name register]} continue
    set inst [dict get $assigned $name]
    dict set spare_names $name [$inst getName]
    if {[[block] findInst $name] ne "NULL"} {
        error "the base already holds a cell named $name"
    }
    $inst rename $name
    set pins [dict get $cells $name pins]
    dict set aliases [lindex [dict get $pins Q] 1] [output_net $inst]
    touch [output_net $inst]
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        switch $pin {
            CLK - Q {}
            RESET_B {
                puts $handle [join_tree $iterm [graft_net $reference]]
            }
            default {
                if {[lindex $reference 0] eq "const"} {
                    move_pin $iterm [constant_net $inst [lindex $reference 1]]
                } else {
                    move_pin $iterm [metal_net $reference]
                }
            }
        }
    }
}
close $handle

foreach name [dict keys $cells] {
    if {[dict get $cells $name register]} continue
    set inst [dict get $assigned $name]
    foreach {pin reference} [dict get $cells $name pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] ([dict get $cells $name master]) has no pin $pin"
        }
        if {[lindex $reference 0] eq "const"} {
            set value [lindex $reference 1]
            set net [$iterm getNet]
            set tie [expr {$net eq "NULL" ? "" : [net_driver $net]}]
            if {$tie ne "" && [[$tie getMaster] getName] eq ($value ? "sg13g2_tiehi" : "sg13g2_tielo")} continue
            move_pin $iterm [constant_net $inst $value]
            continue
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "spare [$inst getName] for $name already drives [[$iterm getNet] getName]"
        }
        move_pin $iterm [metal_net $reference]
    }
}

# A spare that a gate takes is named after that gate, as the all-layer
# graft names its new cells, so that only free spares keep the spare names.
foreach name [dict keys $cells] {
    if {[dict get $cells $name register]} continue
    set inst [dict get $assigned $name]
    dict set spare_names $name [$inst getName]
    if {[[block] findInst $name] ne "NULL"} {
        error "the base already holds a cell named $name"
    }
    $inst rename $name
}

# Rewires and sinks as the all-layer graft makes them, with the spares as
# the graft's own cells
set graft_added [dict values $assigned]
set graft_old_nets {}
foreach item $graft_rewires {
    lassign $item target reference
    set net [metal_net $reference]
    foreach iterm [rewire_loads [[graft_iterm {*}$target] getNet]] {
        move_pin $iterm $net
    }
}
foreach item $graft_sinks {
    lassign $item target reference
    set net [metal_net $reference]
    if {[lindex $target 0] eq "port"} {
        set bterm [[block] findBTerm [lindex $target 1]]
        touch [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
        touch $net
    } else {
        move_pin [graft_iterm {*}$target] $net
    }
}

# Nets that gained or lost a pin, tie nets among them, are routed anew.
proc destroy_wires {names} {
    set count 0
    foreach name $names {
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
set rerouted [destroy_wires [dict keys $touched]]
global_route -end_incremental
estimate_parasitics -global_routing
puts "connections: [dict size $touched] nets touched, $rerouted wires removed"


# ------------------------------------------------------------------------------
# Repair with spares
# ------------------------------------------------------------------------------
# No cell may be added, so timing and limits are repaired by spare buffers
# and delay cells alone: a buffer takes the far loads of a slow net, a delay
# cell stands ahead of a pin that misses hold.
set repair_reach    40.0
set repair_least_delay 0.3
set repair_least_gain  0.01
set max_repairs     40
set repair_count    0
set repair_lines    {}

proc change_pins {} {
    global assigned
    set pins {}
    foreach inst [dict values $assigned] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins [plain_name $inst]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc worst_change_path {delay} {
    set paths [find_timing_paths -through [change_pins] -path_delay $delay -group_path_count 1 -sort_by_slack]
    return [lindex $paths 0]
}

proc change_slack {delay} {
    set path [worst_change_path $delay]
    return [expr {$path eq "" ? 0.0 : [get_property $path slack]}]
}

proc free_spare {master x y {avoid {}}} {
    global free used
    set best ""
    foreach inst [dict get $free $master] {
        if {[dict exists $used $inst] || $inst in $avoid} continue
        lassign [center $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    return [lindex $best 1]
}

# Puts SPARE, a buffer or delay cell, between NET and the given loads, and
# returns what takes it out again.
proc hang_spare {spare net loads purpose} {
    global used assigned repair_count repair_lines touched spare_names
    incr repair_count
    set label "metal_repair_$repair_count"
    dict set used $spare $label
    dict set assigned $label $spare
    set touched [dict create]
    global_route -start_incremental
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set tie [$input getNet]
    set spare_name [$spare getName]
    $spare rename $label
    move_pin $input $net
    set out_net [odb::dbNet_create [block] ${label}_net]
    $output connect $out_net
    touch $out_net
    foreach iterm $loads {
        move_pin $iterm $out_net
    }
    destroy_wires [dict keys $touched]
    global_route -end_incremental
    estimate_parasitics -global_routing
    dict set spare_names $label $spare_name
    lappend repair_lines [format "%-18s %-28s %-22s %3d loads of %s" $label $spare_name \
        $purpose [llength $loads] [$net getName]]
    return [list $label $spare $input $tie $output $out_net $net $loads $spare_name]
}

proc unhang_spare {hung} {
    global used assigned repair_lines touched spare_names
    lassign $hung label spare input tie output out_net net loads spare_name
    set touched [dict create]
    global_route -start_incremental
    foreach iterm $loads {
        move_pin $iterm $net
    }
    move_pin $input $tie
    $output disconnect
    destroy_wires [dict keys $touched]
    odb::dbNet_destroy $out_net
    global_route -end_incremental
    estimate_parasitics -global_routing
    $spare rename $spare_name
    dict unset used $spare
    dict unset assigned $label
    dict unset spare_names $label
    set repair_lines [lrange $repair_lines 0 end-1]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Stages of a path, slowest first, whose driver is a logic cell and whose
# load lies beyond the reach, as {driver_iterm load_iterm delay}
proc slow_stages {path} {
    global split_buffer repair_reach repair_least_delay
    set points [get_property $path points]
    set stages {}
    for {set index 1} {$index + 1 < [llength $points]} {incr index} {
        set out [get_property [lindex $points $index] pin]
        set load [get_property [lindex $points $index+1] pin]
        if {[get_property $out direction] ne "output" || [get_property $out is_port] || [get_property $load is_port]} continue
        set stage [expr {[get_property [lindex $points $index+1] arrival] - [get_property [lindex $points $index-1] arrival]}]
        if {$stage < $repair_least_delay} continue
        set driver [[block] findInst [get_full_name [get_property $out instance]]]
        set sink [[block] findInst [get_full_name [get_property $load instance]]]
        if {$driver eq "NULL" || $sink eq "NULL" || [[$driver getMaster] getName] eq $split_buffer} continue
        if {[distance [center $driver] [center $sink]] < [dbu $repair_reach]} continue
        lappend stages [list [$driver findITerm [get_name [get_property $out liberty_port]]] \
            [$sink findITerm [get_name [get_property $load liberty_port]]] $stage]
    }
    return [lsort -real -decreasing -index 2 $stages]
}

# Loads of a net that lie nearer a point than the driver does
proc loads_toward {net point driver} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set place [center [$iterm getInst]]
        if {[distance $place $point] < [distance $place [center $driver]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Moves a gate of the change from its spare to another free spare of its
# master: the other spare takes its nets and name, and the first goes back
# to its own tie nets and spare name.
proc move_cell {name target} {
    global assigned used spare_ties spare_names touched kept_flop_pins
    set source [dict get $assigned $name]
    set touched [dict create]
    global_route -start_incremental
    foreach iterm [$source getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        set other [$target findITerm [$mterm getName]]
        if {[$iterm isInputSignal]} {
            move_pin $other $net
            move_pin $iterm [dict get [dict get $spare_ties $source] [$mterm getName]]
        } elseif {$net ne "NULL"} {
            touch $net
            $iterm disconnect
            $other connect $net
        }
    }
    set target_name [$target getName]
    $target rename "${name}_moving"
    $source rename [dict get $spare_names $name]
    $target rename $name
    dict set spare_names $name $target_name
    dict unset used $source
    dict set used $target $name
    dict set assigned $name $target
    destroy_wires [dict keys $touched]
    global_route -end_incremental
    estimate_parasitics -global_routing
    return $source
}

# The buffer that lies best between two places, nearer the first
proc split_spare {from to} {
    global free used split_buffer
    set best ""
    foreach inst [dict get $free $split_buffer] {
        if {[dict exists $used $inst]} continue
        set place [center $inst]
        set cost [expr {2 * [distance $from $place] + [distance $place $to]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $inst]
        }
    }
    return [lindex $best 1]
}

# ------------------------------------------------------------------------------
# Electrical repairs
# ------------------------------------------------------------------------------
proc bterm_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
    set points [lmap iterm $iterms {center [$iterm getInst]}]
    return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

proc pin_name {iterm} {
    return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc setup_slack {iterm} {
    set slack [get_property [get_pins [pin_name $iterm]] slack_max]
    return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

# make eco-metal-fails runs the stage without these repairs, so that its
# own check at the end meets the base's faults and the change's.
if {![info exists ::env(METAL_ELECTRICAL_REPAIR)] || $::env(METAL_ELECTRICAL_REPAIR)} {
    # Logic on an input port's net goes behind a free buffer between the pin
    # and that logic.
    foreach fault [port_faults] {
        lassign $fault bterm pins
        if {[$bterm getIoType] ne "INPUT"} {
            error "output port [$bterm getName] shares its net with [join [lmap pin $pins {pin_name $pin}] {, }]"
        }
        set spare [split_spare [bterm_center $bterm] [centroid $pins]]
        if {$spare eq ""} {
            error "no free $split_buffer left for the port [$bterm getName]"
        }
        hang_spare $spare [$bterm getNet] $pins "port [$bterm getName]"
    }

    # A net over the fanout limit hands the change's loads, then the base
    # loads with the most setup slack, to a free buffer: as many as bring both
    # nets within the limit.
    foreach net [fanout_faults] {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "net [$net getName] has [load_count $net] loads and no driver"
        }
        set own {}
        set base {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[dict exists $used [$iterm getInst]]} {
                lappend own $iterm
            } else {
                lappend base [list [setup_slack $iterm] $iterm]
            }
        }
        set order [concat $own [lmap item [lsort -real -decreasing -index 0 $base] {lindex $item 1}]]
        set loads [lrange $order 0 [expr {[load_count $net] - $fanout_limit}]]
        set spare [split_spare [center $driver] [centroid $loads]]
        if {$spare eq ""} {
            error "no free $split_buffer left for net [$net getName]"
        }
        hang_spare $spare $net $loads "fanout [load_count $net]"
    }

    # A long wire of a base driver is cut by the free buffer nearest the
    # driver, which takes the loads beyond it.
    foreach item $heavy_base {
        lassign $item name iterm limit load
        if {$iterm eq ""} {
            puts "load: the port $name drives [format %.0f [expr {1000 * $load}]] fF"
            continue
        }
        set net [$iterm getNet]
        set from [center [$iterm getInst]]
        set spare [free_spare $split_buffer {*}$from]
        if {$spare eq ""} {
            error "no free $split_buffer left for net [$net getName]"
        }
        set reach [expr {max([dbu $repair_reach], [distance $from [center $spare]])}]
        set loads {}
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal] && [distance $from [center [$pin getInst]]] > $reach} {
                lappend loads $pin
            }
        }
        if {![llength $loads]} {
            puts "load: $name drives [format %.0f [expr {1000 * $load}]] fF and no load beyond its nearest buffer"
            continue
        }
        hang_spare $spare $net $loads [format "load %.0f fF" [expr {1000 * $load}]]
    }
}

puts "electrical: [llength $repair_lines] spares hung for ports, fanout and long wires"

# Setup by moves: a gate on the worst path through the change goes to the
# free spare of its master nearest the middle of the cells before and after
# it on the path, and stays there only where the worst slack gains.
set max_moves 30
set move_count 0
set move_lines {}
set moved_cells [dict create]
while {$move_count < $max_moves} {
    set path [worst_change_path max]
    if {$path eq "" || [get_property $path slack] >= 0} break
    set slack [get_property $path slack]
    set points [get_property $path points]
    set kept 0
    for {set index 1} {$index + 1 < [llength $points] && !$kept} {incr index} {
        set pin [get_property [lindex $points $index] pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set inst [[block] findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || ![dict exists $used $inst]} continue
        set name [dict get $used $inst]
        if {![dict exists $cells $name] || [dict get $cells $name register] || [dict exists $moved_cells $name]} continue
        dict set moved_cells $name 1
        if {$index < 2} continue
        set places {}
        foreach end [list [get_property [lindex $points $index-2] pin] [get_property [lindex $points $index+1] pin]] {
            if {[get_property $end is_port]} continue
            set other [[block] findInst [get_full_name [get_property $end instance]]]
            if {$other ne "NULL" && $other ne $inst} {
                lappend places [center $other]
            }
        }
        if {[llength $places] < 2} continue
        lassign [lindex $places 0] x0 y0
        lassign [lindex $places 1] x1 y1
        set target [free_spare [dict get $cells $name master] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        if {$target eq "" || [distance [center $target] [center $inst]] < [dbu $repair_reach]} continue
        incr move_count
        set source [move_cell $name $target]
        if {[change_slack max] > $slack + $repair_least_gain} {
            set kept 1
            lappend move_lines [format "%-40s %-28s %-14s from %s" $name [dict get $spare_names $name] \
                "move [format %.3f $slack]" [$source getName]]
        } else {
            move_cell $name $source
        }
    }
    if {!$kept} break
}
puts "repair: [llength $move_lines] of $move_count moves kept"

# Setup: the slow long stages of the worst path through the change, slowest
# first, each get the free buffer that lies best between driver and load,
# and the loads on that side move behind it. A buffer stays only where the
# worst slack gains; a short net gains nothing from one, since the buffer's
# own delay outweighs the load it takes off.
set tried [dict create]
while {$repair_count < $max_repairs} {
    set path [worst_change_path max]
    if {$path eq "" || [get_property $path slack] >= 0} break
    set slack [get_property $path slack]
    set kept 0
    foreach stage [slow_stages $path] {
        lassign $stage driver_pin load_pin delay
        set net [$driver_pin getNet]
        if {[dict exists $tried [$net getName]]} continue
        dict set tried [$net getName] 1
        set spare [split_spare [center [$driver_pin getInst]] [center [$load_pin getInst]]]
        if {$spare eq ""} break
        set loads [loads_toward $net [center $spare] [$driver_pin getInst]]
        if {$load_pin ni $loads} {
            lappend loads $load_pin
        }
        set hung [hang_spare $spare $net $loads "setup [format %.3f $slack]"]
        if {[change_slack max] > $slack + $repair_least_gain} {
            set kept 1
            break
        }
        unhang_spare $hung
    }
    if {!$kept} break
}

# Limits: a net of the change over its slew or load limit gets a buffer
# in the same way, toward its farthest load.
proc limit_violations {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set handle [open $file]
    set pins {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $handle
    return [lsort -unique $pins]
}

proc change_nets {} {
    global assigned
    set nets [dict create]
    foreach inst [dict values $assigned] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![tie_net $net]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

set limit_misses 0
for {set round 0} {$repair_count < $max_repairs && $round < $max_repairs} {incr round} {
    set nets [change_nets]
    set target ""
    foreach pin [limit_violations $reports/metal_limits.rpt] {
        set inst_name [join [lrange [split $pin /] 0 end-1] /]
        set inst [[block] findInst $inst_name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [lindex [split $pin /] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[dict exists $nets [$net getName]] && ![dict exists $tried [$net getName]]} {
            set target $net
            break
        }
    }
    if {$target eq ""} break
    dict set tried [$target getName] 1
    set driver [net_driver $target]
    if {$driver eq ""} break
    set from [center $driver]
    set far ""
    foreach iterm [$target getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$far eq "" || [distance $from [center [$iterm getInst]]] > [distance $from [center [$far getInst]]]} {
            set far $iterm
        }
    }
    set spare [split_spare $from [center [$far getInst]]]
    if {$spare eq ""} break
    set loads [loads_toward $target [center $spare] $driver]
    if {$far ni $loads} {
        lappend loads $far
    }
    hang_spare $spare $target $loads "limits"
}

# Hold: a delay cell ahead of each endpoint pin of the change that misses
# hold, where the setup slack at that pin leaves room for it.
set hold_room 1.0
for {set round 0} {$repair_count < $max_repairs && $round < $max_repairs} {incr round} {
    set path [worst_change_path min]
    if {$path eq "" || [get_property $path slack] >= 0} break
    set pin [get_property $path endpoint]
    set inst [[block] findInst [get_full_name [get_property $pin instance]]]
    set iterm [$inst findITerm [get_name [get_property $pin liberty_port]]]
    if {[dict exists $tried "hold:[$iterm getName]"]} break
    dict set tried "hold:[$iterm getName]" 1
    if {[get_property $pin slack_max] < $hold_room} {
        puts "hold: [get_full_name $pin] misses hold but has no setup slack for a delay cell"
        break
    }
    lassign [center $inst] x y
    set spare [free_spare $hold_cell $x $y]
    if {$spare eq ""} break
    hang_spare $spare [$iterm getNet] [list $iterm] "hold [format %.3f [get_property $path slack]]"
}

set handle [open $reports/metal_repairs.rpt w]
puts $handle [join [concat $move_lines $repair_lines] \n]
close $handle
puts "repair: [llength $repair_lines] spares hung after $repair_count trials"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
report_checks -through [change_pins] -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $reports/metal_global_setup.rpt
report_checks -through [change_pins] -path_delay min -group_path_count 5 -fields {slew cap fanout} \
    > $reports/metal_global_hold.rpt
puts [format "timing: change paths on global routes, setup %.3f ns, hold %.3f ns" \
    [change_slack max] [change_slack min]]
write_db $results/7_metal_global.odb

detailed_route -output_drc $reports/metal_drc.rpt -verbose 1 {*}[hook_options metal_route]
set antennas [check_antennas -report_file $reports/metal_antenna.rpt]
global_connect

# A netlist reader refuses a cell that shares its name with a net.
foreach inst [dict values $assigned] {
    if {[[block] findNet [$inst getName]] ne "NULL"} {
        error "cell [$inst getName] has the name of a net"
    }
}

# Nothing but connections and wires may differ from the base.
set final_cells [cell_snapshot]
set cells_added 0
set cells_changed 0
dict for {inst place} $final_cells {
    if {![dict exists $base_cells $inst]} {
        incr cells_added
    } elseif {[dict get $base_cells $inst] ne $place} {
        incr cells_changed
    }
}
set cells_removed [expr {[dict size $base_cells] + $cells_added - [dict size $final_cells]}]
foreach inst $kept_spares {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
write_outputs 7_metal

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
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
        set last [lindex $found 0]
        if {$domain eq ""} {
            set domain [clock_root [$last findITerm CLK]]
        }
        incr count
        set net [[$last findITerm Q] getNet]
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
    if {[dict exists $follows [plain_name $last]] || [regexp $sync_first_stage [$last getName]]} {
        error "scan chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts $handle [format "chain %2d  %-10s  %5d flops" $chain $domain $count]
}
close $handle

# Spares by the cell they took, with the way to their farthest load
set handle [open $reports/metal_spares.rpt w]
puts $handle [format "%-44s %-30s %-20s %9s %9s %10s" cell spare master x y "load (um)"]
foreach name [lsort [dict keys $assigned]] {
    set inst [dict get $assigned $name]
    set spare [expr {[dict exists $spare_names $name] ? [dict get $spare_names $name] : [$inst getName]}]
    set place [center $inst]
    set farthest 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                set farthest [expr {max($farthest, [distance $place [center [$load getInst]]])}]
            }
        }
    }
    puts $handle [format "%-44s %-30s %-20s %9.1f %9.1f %10.1f" $name $spare [[$inst getMaster] getName] \
        [microns [lindex $place 0]] [microns [lindex $place 1]] [microns $farthest]]
}
close $handle

set handle [open $reports/metal_summary.rpt w]
puts $handle [format "spares taken         %7d" [dict size $assigned]]
puts $handle [format "repair spares        %7d" [llength $repair_lines]]
puts $handle [format "cells added          %7d" $cells_added]
puts $handle [format "cells moved/resized  %7d" $cells_changed]
puts $handle [format "cells removed        %7d" $cells_removed]
puts $handle [format "antenna violations   %7d" $antennas]
close $handle
report_routed metal

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[hook_options extract]
run_hook report
set handle [open $reports/metal_after.rpt w]
slack_table $handle "setup, extracted"
slack_table $handle "hold, extracted" min
close $handle

# Ports, fanout and loads on the extraction, as sign-off judges them
set faults {}
foreach fault [port_faults] {
    lassign $fault bterm pins
    lappend faults "port [$bterm getName] meets [join [lmap pin $pins {pin_name $pin}] {, }] with no buffer between"
}
foreach net [fanout_faults] {
    lappend faults "net [plain_name $net] has [load_count $net] loads, over $fanout_limit"
}
foreach item [heavy_loads] {
    lassign $item name iterm limit load
    lappend faults [format "pin %s drives %.1f fF, over %d %% of its limit of %.0f fF" $name \
        [expr {1000 * $load}] [expr {100 - $load_margin}] [expr {1000 * $limit}]]
}
set handle [open $reports/metal_electrical.rpt w]
puts $handle [format "%-24s %5d" "ports meeting logic" [llength [lsearch -all -glob $faults "port *"]]]
puts $handle [format "%-24s %5d" "nets over fanout $fanout_limit" [llength [lsearch -all -glob $faults "net *"]]]
puts $handle [format "%-24s %5d" "loads over [expr {100 - $load_margin}] % of limit" [llength [lsearch -all -glob $faults "pin *"]]]
foreach fault $faults {
    puts $handle "  $fault"
}
close $handle

if {$cells_added || $cells_changed || $cells_removed} {
    error "the metal-only change added $cells_added, changed $cells_changed and removed $cells_removed cells"
}
if {$antennas} {
    error "$antennas antenna violations are left after the bridges (reports/metal_antenna.rpt)"
}
if {[llength $faults]} {
    error "[llength $faults] electrical faults are left (reports/metal_electrical.rpt), first: [lindex $faults 0]"
}
