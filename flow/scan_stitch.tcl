# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement, one clock domain each
# ==============================================================================

# The clock port that reaches a pin, through buffers, inverters and clock
# gates of the netlist.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set through NULL
        foreach name {CLK A} {
            set candidate [$inst findITerm $name]
            if {$candidate ne "NULL"} {
                set through $candidate
                break
            }
        }
        if {$through eq "NULL"} {
            return ""
        }
        set net [$through getNet]
    }
    return ""
}

proc flop_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in a serpentine over bands of the die, so that each chain is one
# compact stretch of it.
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [flop_center $inst] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Removes the cells that drive a net nothing reads, and then those before them.
proc sweep_dead {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL"} continue
            if {[$iterm isOutputSignal] && $other ne $net} {
                return
            }
            if {[$iterm isInputSignal]} {
                lappend inputs $other
            }
        }
    }
    foreach inst $drivers {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach other [lsort -unique $inputs] {
        sweep_dead $other
    }
}

# Hangs a port on the net given and removes its old driver, such as the
# tie-off of the RTL.
proc drive_port {name net} {
    set bterm [[block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL"} {
        sweep_dead $old
    }
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc stitch_scan_chains {} {
    global scan_flops scan_chain_count scan_max_length scan_fabric_chains sync_first_stage reports
    set twins [dict values $scan_flops]

    # Flops by domain
    set domains [dict create clk_sample {} clk_fabric {}]
    foreach inst [[block] getInsts] {
        if {[lsearch -exact $twins [[$inst getMaster] getName]] < 0} continue
        set root [clock_root [$inst findITerm CLK]]
        if {![dict exists $domains $root]} {
            error "flop [$inst getName] is clocked from '$root', no scan domain"
        }
        dict lappend domains $root $inst
    }

    # Chains by domain
    set chains [dict create clk_sample {} clk_fabric {}]
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set domain [expr {[lsearch -exact $scan_fabric_chains $chain] >= 0 ? "clk_fabric" : "clk_sample"}]
        dict lappend chains $domain $chain
    }

    set band [dbu 40.0]
    set handle [open $reports/scan_chains.rpt w]
    dict for {domain flops} $domains {
        set indexes [dict get $chains $domain]
        set count [llength $indexes]
        set total [llength $flops]
        if {$total > $count * $scan_max_length} {
            puts "Warning: $total flops of $domain need more than $count chains of $scan_max_length"
        }
        set ordered [serpentine $flops $band]
        set start 0
        foreach chain $indexes position [lsearch -all $indexes *] {
            set end [expr {($position + 1) * $total / $count}]
            set members [lrange $ordered $start [expr {$end - 1}]]
            set start $end

            # A chain must not end on a synchronizer's first stage, since
            # its output would then leave the block unsynchronized.
            set last [expr {[llength $members] - 1}]
            for {set back $last} {$back >= 0} {incr back -1} {
                if {![regexp $sync_first_stage [string map {\\ ""} [[lindex $members $back] getName]]]} break
            }
            if {$back < 0} {
                error "scan chain $chain holds only synchronizer first stages"
            }
            if {$back != $last} {
                set moved [lindex $members $back]
                set members [linsert [lreplace $members $back $back] end $moved]
            }

            set previous [port_net "scan_in\[$chain\]"]
            foreach inst $members {
                [$inst findITerm SCD] connect $previous
                set previous [output_net $inst]
            }
            drive_port "scan_out\[$chain\]" $previous
            puts $handle [format "chain %2d  %-10s  %5d flops" $chain $domain [llength $members]]
        }
    }
    close $handle
}

# Rank of each scan flop in the depth-first order of the clock trees, so that
# the flops of one leaf, and the leaves of one branch, follow each other.
proc clock_tree_ranks {} {
    global scan_flops
    set twins [dict values $scan_flops]
    set ranks [dict create]
    set rank 0
    foreach port {clk_sample clk_fabric} {
        set stack [list [[[block] findBTerm $port] getNet]]
        while {[llength $stack]} {
            set net [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[lsearch -exact $twins [$master getName]] >= 0} {
                    if {[[$iterm getMTerm] getName] eq "CLK"} {
                        dict set ranks $inst [incr rank]
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend stack [$output getNet]
                    }
                }
            }
        }
    }
    return $ranks
}

# The scan-in pin that a net reaches through buffers, delay cells and
# inverter pairs, which repair may have put on the way, or the scan-out port.
proc scan_successor {net chain} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                return port
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $inst
            }
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    error "scan chain $chain breaks off"
}

# After the clock trees stand, each chain keeps its flops but takes them in
# the trees' order. Neighbours on a chain then share their clock path up to a
# leaf or a near branch, so the derates of unshared clock paths, which set
# most shift-mode hold misses, fall away.
proc reorder_scan_chains {} {
    global scan_chain_count sync_first_stage
    set ranks [clock_tree_ranks]
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set members {}
        set next [scan_successor [[[block] findBTerm "scan_in\[$chain\]"] getNet] $chain]
        while {$next ne "port"} {
            if {![dict exists $ranks $next]} {
                error "scan flop [$next getName] of chain $chain hangs on no clock tree"
            }
            lappend members [list [dict get $ranks $next] $next]
            set next [scan_successor [[$next findITerm Q] getNet] $chain]
        }
        set members [lmap item [lsort -integer -index 0 $members] {lindex $item 1}]

        # A chain must not end on a synchronizer's first stage.
        set last [expr {[llength $members] - 1}]
        for {set back $last} {$back >= 0} {incr back -1} {
            if {![regexp $sync_first_stage [string map {\\ ""} [[lindex $members $back] getName]]]} break
        }
        if {$back != $last} {
            set moved [lindex $members $back]
            set members [linsert [lreplace $members $back $back] end $moved]
        }

        set old {}
        set previous [[[block] findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $members {
            set pin [$inst findITerm SCD]
            lappend old [[$pin getNet] getName]
            $pin disconnect
            $pin connect $previous
            set previous [output_net $inst]
        }
        drive_port "scan_out\[$chain\]" $previous
        foreach name [lsort -unique $old] {
            set net [[block] findNet $name]
            if {$net ne "NULL"} {
                sweep_dead $net
            }
        }
    }
}
