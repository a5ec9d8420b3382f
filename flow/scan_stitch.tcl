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
