# ==============================================================================
# netlist_walks.tcl
# Netlist and clock tree walks of the routed layout
# ==============================================================================

set clock_pins  {CLK A_CLK}
set tree_groups {^(clk_sample|clk_fabric)_(tap|gate|macro)_([a-z]+)}

# ------------------------------------------------------------------------------
# Names and units
# ------------------------------------------------------------------------------
proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# Names in the database keep the escapes of the DEF.
proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc owner {pin_name} {
    return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

proc pin_of {pin_name} {
    return [string range $pin_name [expr {[string last / $pin_name] + 1}] end]
}

proc mean {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {![llength $values]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ns {value} {
    if {$value eq ""} {
        return -
    }
    return [format %.3f $value]
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
set single_io [dict create]
proc is_repeater {inst} {
    global single_io
    set master [$inst getMaster]
    set key [$master getName]
    if {![dict exists $single_io $key]} {
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            switch [$mterm getIoType] {
                INPUT  { incr inputs }
                OUTPUT { incr outputs }
            }
        }
        dict set single_io $key [expr {![$master isBlock] && $inputs == 1 && $outputs == 1}]
    }
    return [dict get $single_io $key]
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        if {[[$iterm getMTerm] getIoType] eq $direction} {
            return $iterm
        }
    }
    return NULL
}

proc box_center {box} {
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_register {inst} {
    return [expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}]
}

# The driver behind an input through repeaters: {kind name passed}, kind
# flop, port or other, with the repeaters passed on the way whose names match
# the pattern given.
proc chain_start {iterm depth {counted {^$}}} {
    set holds 0
    set net [$iterm getNet]
    while {$net ne "NULL" && $depth > 0} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [plain [$bterm getName]] $holds]
            }
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [list [expr {[$inst findITerm CLK] ne "NULL" ? "flop" : "other"}] [plain [$inst getName]] $holds]
        }
        incr holds [regexp $counted [plain [$inst getName]]]
        set net [[signal_pin $inst INPUT] getNet]
        incr depth -1
    }
    return [list other "" $holds]
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
proc clock_iterm {inst} {
    global clock_pins
    foreach name $clock_pins {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# The net that feeds the driver of a clock net, through buffers and gates
set parents [dict create]
proc parent_net {net} {
    global parents
    if {![dict exists $parents $net]} {
        set parent ""
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set driver [$pin getInst]
            foreach name {A CLK} {
                set input [$driver findITerm $name]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set parent [$input getNet]
                    break
                }
            }
        }
        dict set parents $net $parent
    }
    return [dict get $parents $net]
}

set lineage [dict create]
proc ancestors {net} {
    global lineage
    if {![dict exists $lineage $net]} {
        set found [list $net]
        set current $net
        for {set depth 0} {$depth < 64} {incr depth} {
            set current [parent_net $current]
            if {$current eq ""} break
            lappend found $current
        }
        dict set lineage $net $found
    }
    return [dict get $lineage $net]
}

# The tap or branch of the trunk whose tree clocks an instance: {clock band
# group}, or {} where its clock pin reaches none.
proc tree_group {inst} {
    global tree_groups
    set iterm [clock_iterm $inst]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return {}
    }
    foreach net [ancestors [$iterm getNet]] {
        set name [plain [$net getName]]
        if {[regexp $tree_groups $name -> clock kind band]} {
            return [list $clock $band $name]
        }
    }
    return {}
}

# {early late} rising arrivals at a pin
set pin_times [dict create]
proc pin_arrivals {name} {
    global pin_times
    if {![dict exists $pin_times $name]} {
        set found {}
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e3} {
                set found [list $early $late]
            }
        }
        dict set pin_times $name $found
    }
    return [dict get $pin_times $name]
}

proc clock_arrivals {inst} {
    set iterm [clock_iterm $inst]
    if {$iterm eq "NULL"} {
        return {}
    }
    return [pin_arrivals [plain [$inst getName]]/[[$iterm getMTerm] getName]]
}

proc net_arrivals {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [pin_arrivals [plain [[$pin getInst] getName]]/[[$pin getMTerm] getName]]
        }
    }
    return {0.0 0.0}
}
