# ==============================================================================
# leaky_graft.tcl
# Grafting of the leaky revision's logic onto a block
# ==============================================================================

# The lists graft_registers, graft_cells, graft_rewires and graft_sinks come
# from scripts/leaky_graft.py. A net is given as one of
#   {base {INST PIN} ...}  the net on the first of these pins that exists;
#                          {INST PIN up} names an input pin, and the net is
#                          the one above it through buffers and inverter
#                          pairs, since repairs may have rebuilt its driver
#   {pin {INST PIN}}       the net that drives this input pin before the graft
#   {port NAME}            the net of a port
#   {const 0|1}            a tie cell of the graft
#   {new NAME}             a net that the graft makes

proc graft_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "graft: no cell $name"
    }
    return $master
}

proc graft_tie {value} {
    global graft_ties tie_low tie_high graft_added
    if {[dict exists $graft_ties $value]} {
        return [dict get $graft_ties $value]
    }
    lassign [expr {$value ? $tie_high : $tie_low}] cell pin
    set inst [odb::dbInst_create [block] [graft_master $cell] "leaky_tie_$value"]
    set net [odb::dbNet_create [block] "leaky_tie_${value}_net"]
    [$inst findITerm $pin] connect $net
    lappend graft_added $inst
    dict set graft_ties $value $net
    return $net
}

# Logic meets an input port behind its port buffer, so that the port keeps
# its single load. Repairs may have made that buffer an inverter pair, so
# the first net behind an even number of inverters is taken.
# A new inverter on a base net, for a value that the layout's repairs left
# only in its complement
proc graft_inverter {net} {
    global graft_added
    set name "leaky_inv_[string map {\\ {} [ _ ] _} [$net getName]]"
    set inst [odb::dbInst_create [block] [graft_master sg13g2_inv_1] $name]
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create [block] ${name}_y]
    [$inst findITerm Y] connect $output
    lappend graft_added $inst
    return $output
}

proc port_side_net {bterm} {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT"} {
        return $net
    }
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] current inverted
        set queue [lrange $queue 1 end]
        if {$current ne $net && !$inverted} {
            return $current
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
                lappend queue [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* $name]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $net
}

# The net above NET through buffers and inverter pairs
proc graft_tree_root {net} {
    while 1 {
        set driver [graft_driver $net]
        if {$driver eq ""} {
            return $net
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set above [[$driver findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set first [[$driver findITerm A] getNet]
            set before [expr {$first eq "NULL" ? "" : [graft_driver $first]}]
            if {$before eq "" || ![string match sg13g2_inv_* [[$before getMaster] getName]]} {
                return $net
            }
            set above [[$before findITerm A] getNet]
        } else {
            return $net
        }
        if {$above eq "NULL"} {
            return $net
        }
        set net $above
    }
}

proc graft_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc graft_net {reference} {
    global graft_before
    set kind [lindex $reference 0]
    switch $kind {
        base {
            foreach choice [lrange $reference 1 end] {
                lassign $choice name pin up
                if {$pin in {net net_inverted}} {
                    set net [[block] findNet $name]
                    if {$net eq "NULL" || [graft_driver $net] eq ""} continue
                    return [expr {$pin eq "net" ? $net : [graft_inverter $net]}]
                }
                set inst [[block] findInst $name]
                if {$inst eq "NULL"} continue
                set iterm [$inst findITerm $pin]
                set net [$iterm getNet]
                if {$up eq "up"} {
                    if {$net eq "NULL"} continue
                    return [graft_tree_root $net]
                }
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create [block] "${name}_$pin"]
                    $iterm connect $net
                }
                return $net
            }
            error "graft: none of [lrange $reference 1 end] is in the block"
        }
        pin {
            set key [lindex $reference 1]
            if {![dict exists $graft_before $key]} {
                error "graft: pin $key was not read before the graft"
            }
            return [dict get $graft_before $key]
        }
        port {
            set bterm [[block] findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL"} {
                error "graft: no port [lindex $reference 1]"
            }
            return [port_side_net $bterm]
        }
        const {
            return [graft_tie [lindex $reference 1]]
        }
        new {
            set name [lindex $reference 1]
            set net [[block] findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] $name]
            }
            return $net
        }
    }
    error "graft: unknown net reference $reference"
}

proc graft_iterm {name pin} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "graft: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "graft: $name has no pin $pin"
    }
    return $iterm
}

# Moves a pin to another net and keeps its old net for the sweep.
proc graft_move {iterm net} {
    global graft_old_nets
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend graft_old_nets [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
}

# Removes the gates that drive a net that nothing reads, then those before
# them. Registers, macros, clock gates and ties stay.
proc graft_sweep {name} {
    global graft_removed
    set net [[block] findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match *tie* [$master getName]]} return
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal] && $other ne $net} return
            if {[$iterm isInputSignal]} {
                lappend inputs $other
            }
        }
    }
    foreach inst $drivers {
        lappend graft_removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach other [lsort -unique [lmap item $inputs {$item getName}]] {
        graft_sweep $other
    }
}

# The database keeps the escapes of bus brackets in names.
proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

# Register and macro pins that the cone of a cell reaches
proc forward_reach {inst} {
    set reached [dict create]
    set seen [dict create]
    set queue [list $inst]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                dict set reached "port/[$bterm getName]" 1
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set other [$load getInst]
                set master [$other getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    dict set reached "[plain_name $other]/[[$load getMTerm] getName]" 1
                } else {
                    lappend queue $other
                }
            }
        }
    }
    return [dict keys $reached]
}

# Loads of a register's output whose cones reach the mended sinks alone.
# Scan inputs, the graft's own cells and loads that reach other registers
# stay; a load that reaches both cannot be split and stops the graft.
proc rewire_loads {net} {
    global graft_rewire_sinks graft_added
    set sinks [dict create]
    foreach item $graft_rewire_sinks {
        dict set sinks [join $item /] 1
    }
    set grafted [lmap inst $graft_added {$inst getName}]
    set moving {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
        set inst [$iterm getInst]
        if {[$inst getName] in $grafted} continue
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        set inside 0
        set outside 0
        foreach point [forward_reach $inst] {
            if {[dict exists $sinks $point]} {
                incr inside
            } else {
                incr outside
            }
        }
        if {$inside && $outside} {
            error "graft: [$inst getName] on [$net getName] feeds mended and other registers"
        }
        if {$inside} {
            lappend moving $iterm
        }
    }
    return $moving
}

# The graft itself. Register pins that a given procedure names are left to
# it: {PIN proc} is called as proc INST PIN NET.
proc apply_graft {register_master register_pins} {
    global graft_registers graft_cells graft_rewires graft_sinks graft_rewire_sinks
    global graft_before graft_old_nets graft_added graft_removed graft_ties
    set graft_before [dict create]
    set graft_old_nets {}
    set graft_added {}
    set graft_removed {}
    set graft_ties [dict create]

    # Pins that pieces read as they are now
    foreach item [concat $graft_registers $graft_cells] {
        foreach {pin reference} [lindex $item 2] {
            if {[lindex $reference 0] eq "pin"} {
                set key [lindex $reference 1]
                dict set graft_before $key [[graft_iterm {*}$key] getNet]
            }
        }
    }

    foreach item $graft_registers {
        lassign $item name cell connections
        set inst [odb::dbInst_create [block] [graft_master [$register_master $cell]] $name]
        lappend graft_added $inst
        foreach {pin reference} $connections {
            set net [graft_net $reference]
            if {[dict exists $register_pins $pin]} {
                [dict get $register_pins $pin] $inst $pin $net
            } else {
                [$inst findITerm $pin] connect $net
            }
        }
    }

    foreach item $graft_cells {
        lassign $item name cell connections
        set inst [odb::dbInst_create [block] [graft_master $cell] $name]
        lappend graft_added $inst
        foreach {pin reference} $connections {
            [$inst findITerm $pin] connect [graft_net $reference]
        }
    }

    foreach item $graft_rewires {
        lassign $item target reference
        set net [graft_net $reference]
        foreach iterm [rewire_loads [[graft_iterm {*}$target] getNet]] {
            graft_move $iterm $net
        }
    }

    foreach item $graft_sinks {
        lassign $item target reference
        set net [graft_net $reference]
        if {[lindex $target 0] eq "port"} {
            set bterm [[block] findBTerm [lindex $target 1]]
            lappend graft_old_nets [[$bterm getNet] getName]
            $bterm disconnect
            $bterm connect $net
        } else {
            graft_move [graft_iterm {*}$target] $net
        }
    }

    foreach net [lsort -unique $graft_old_nets] {
        graft_sweep $net
    }
    return $graft_added
}
