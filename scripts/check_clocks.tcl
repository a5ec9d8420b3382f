# ==============================================================================
# check_clocks.tcl
# Clock trees of the routed layout at one corner
# ==============================================================================

set check_name check_clocks
source scripts/routed_timing.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set corner          [setting CHECK_CORNER slow]
set lead_min        [setting CHECK_LEAD_MIN 0.3]
set lead_max        [setting CHECK_LEAD_MAX 0.8]
set lead_corner     slow
set threads         [setting CHECK_THREADS 4]
set clocks          {clk_sample clk_fabric}
set macro_masters   RM_IHPSG13_*
set macro_clock_pin A_CLK
set gate_masters    sg13g2_*lgcp_*
set repeater_depth  16

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc ns {value} {
    if {$value eq ""} {
        return -
    }
    return [format %.3f $value]
}

proc owner {pin_name} {
    return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
if {![dict exists {slow 1 fast 1} $corner]} {
    verdict inputs 0 "corner '$corner' is neither slow nor fast"
    finish
}
set libs [set ${corner}_libs]
if {![string is double -strict $lead_min] || ![string is double -strict $lead_max]} {
    verdict inputs 0 "lead window '$lead_min' to '$lead_max' is not a pair of numbers"
    finish
}

# ------------------------------------------------------------------------------
# Layout, parasitics and constraints
# ------------------------------------------------------------------------------
set started [clock seconds]
set block [load_routed $libs $threads]

# ------------------------------------------------------------------------------
# Registers by domain
# ------------------------------------------------------------------------------
set macros {}
set skipped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [string match $macro_masters $master]} {
        dict set macros [plain [$inst getName]] $inst
        dict set skipped [plain [$inst getName]] 1
    } elseif {[string match $gate_masters $master]} {
        dict set skipped [plain [$inst getName]] 1
    }
}

# The tap whose tree clocks a pin: the tree nets carry the tap's name, and a
# gate's own tree leads back to the tree net at its clock input. A branch
# that stays on its band's delay line counts with the band's tap, and the net
# of an evening pad (the tap's name and _even_N) with the tap it hangs on.
proc clock_tap {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[regexp {(clk_[a-z]+_tap_[a-z]+)(?:_even_\d+)?$} [$net getName] match tap]} {
            return $tap
        }
        if {[regexp {^(clk_[a-z]+)_(?:gate|macro)_([a-z]+)_\d+$} [$net getName] match clock band]} {
            return ${clock}_tap_$band
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set through NULL
        foreach name {CLK A} {
            if {[set candidate [$inst findITerm $name]] ne "NULL"} {
                set through $candidate
                break
            }
        }
        if {$through eq "NULL"} {
            return none
        }
        set net [$through getNet]
    }
    return none
}

set latency [dict create]
set register_clock [dict create]
set domains [dict create]
set taps [dict create]
attempt registers {
    foreach clock $clocks {
        set clock_object [get_clocks $clock]
        if {[llength $clock_object] != 1} {
            error "no clock $clock in the constraints"
        }
        lassign [$clock_object waveform] rise_time fall_time
        set edge_times [list rise [sta::time_sta_ui $rise_time] fall [sta::time_sta_ui $fall_time]]
        set times {}
        set slew 0.0
        set unmeasured 0
        set earliest ""
        set latest ""
        foreach {edge edge_time} $edge_times {
            foreach pin [all_registers -${edge}_clock $clock -clock_pins -edge_triggered] {
                set name [get_full_name $pin]
                set register [owner $name]
                if {[dict exists $skipped $register]} continue
                set arrival [get_property $pin arrival_max_$edge]
                if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
                    incr unmeasured
                    continue
                }
                set delay [expr {$arrival - $edge_time}]
                dict set latency $register $delay
                set iterm [sta::sta_to_db_pin $pin]
                dict lappend taps [expr {$iterm eq "NULL" ? "none" : [clock_tap $iterm]}] $delay
                dict set register_clock $register $clock
                lappend times $delay
                set slew [expr {max($slew, [get_property $pin slew_max])}]
                if {$earliest eq "" || $delay < [lindex $earliest 0]} {
                    set earliest [list $delay $name]
                }
                if {$latest eq "" || $delay > [lindex $latest 0]} {
                    set latest [list $delay $name]
                }
            }
        }
        dict set domains $clock [list $times $slew $unmeasured $earliest $latest]
    }
}

# ------------------------------------------------------------------------------
# Macro interface flops
# ------------------------------------------------------------------------------
# Buffers, inverters and hold delay cells stand between most interface flops
# and the macro pins after repair, so the search walks through cells with
# one input and one output.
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
        dict set single_io $key [expr {$inputs == 1 && $outputs == 1}]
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

proc launch_flops {iterm depth} {
    global latency
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set name [plain [$inst getName]]
        if {[dict exists $latency $name]} {
            return [list $name]
        }
        if {$depth > 0 && [is_repeater $inst]} {
            return [launch_flops [signal_pin $inst INPUT] [expr {$depth - 1}]]
        }
    }
    return {}
}

proc capture_flops {iterm depth} {
    global latency
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || $load eq $iterm} continue
        set inst [$load getInst]
        set name [plain [$inst getName]]
        if {[dict exists $latency $name] && [[$load getMTerm] getName] eq "D"} {
            lappend found $name
        } elseif {$depth > 0 && [is_repeater $inst]} {
            lappend found {*}[capture_flops [signal_pin $inst OUTPUT] [expr {$depth - 1}]]
        }
    }
    return $found
}

proc same_clock {flops clock} {
    global register_clock
    set kept {}
    foreach flop $flops {
        if {[dict get $register_clock $flop] eq $clock} {
            lappend kept $flop
        }
    }
    return $kept
}

proc mean_latency {flops} {
    global latency
    if {![llength $flops]} {
        return {}
    }
    return [expr {[tcl::mathop::+ {*}[lmap flop $flops {dict get $latency $flop}]] / [llength $flops]}]
}

set macro_rows {}
attempt macros {
    foreach name [lsort [dict keys $macros]] {
        set macro [dict get $macros $name]
        set pin [get_pins $name/$macro_clock_pin]
        set clock [lmap object [get_property $pin clocks] {get_name $object}]
        set arrival [get_property $pin arrival_max_rise]
        if {[llength $clock] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e3} {
            lappend macro_rows [list $name [join $clock /] {} {} {} {}]
            continue
        }

        set launch {}
        set capture {}
        foreach iterm [$macro getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL" || [string match *BIST* [$mterm getName]]} continue
            if {[$mterm getName] eq $macro_clock_pin} continue
            if {[$iterm isOutputSignal]} {
                lappend capture {*}[capture_flops $iterm $repeater_depth]
            } else {
                lappend launch {*}[launch_flops $iterm $repeater_depth]
            }
        }
        set flops [same_clock [lsort -unique [concat $launch $capture]] $clock]
        set launch [same_clock [lsort -unique $launch] $clock]
        lappend macro_rows [list $name $clock $arrival [llength $flops] [mean_latency $flops] [mean_latency $launch]]
    }
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
puts ""
puts "Clock trees at the $corner corner, late arrivals in ns"
puts ""
puts [format "  %-12s %9s %7s %7s %7s %7s %7s" clock registers min mean max skew slew]
dict for {clock measures} $domains {
    lassign $measures times slew
    if {[llength $times]} {
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "  %-12s %9d %7.3f %7.3f %7.3f %7.3f %7.3f" $clock [llength $times] $low $mean $high [expr {$high - $low}] $slew]
    } else {
        puts [format "  %-12s %9d %7s %7s %7s %7s %7s" $clock 0 - - - - -]
    }
}

puts ""
puts "Clock trees by tap, late arrivals in ns"
puts ""
puts [format "  %-24s %9s %7s %7s %7s %7s" tap registers min mean max skew]
foreach tap [lsort [dict keys $taps]] {
    set times [dict get $taps $tap]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "  %-24s %9d %7.3f %7.3f %7.3f %7.3f" $tap [llength $times] $low $mean $high [expr {$high - $low}]]
}

puts ""
set heading "  %-42s %-11s %7s %6s %9s %7s %7s"
puts [format $heading macro clock $macro_clock_pin flops "flop mean" lead "lead in"]
foreach row $macro_rows {
    lassign $row name clock arrival flops flop_mean launch_mean
    set lead {}
    set lead_in {}
    if {$arrival ne "" && $flop_mean ne ""} {
        set lead [expr {$flop_mean - $arrival}]
    }
    if {$arrival ne "" && $launch_mean ne ""} {
        set lead_in [expr {$launch_mean - $arrival}]
    }
    puts [format $heading $name [expr {$clock eq "" ? "-" : $clock}] [ns $arrival] \
        [expr {$flops eq "" ? "-" : $flops}] [ns $flop_mean] [ns $lead] [ns $lead_in]]
}
puts ""
puts "Measured in [expr {[clock seconds] - $started}] s on $threads threads"
puts ""

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------
dict for {clock measures} $domains {
    lassign $measures times slew unmeasured earliest latest
    if {![llength $times]} {
        verdict $clock 0 "no register clock pin reached by $clock"
    } elseif {$unmeasured} {
        verdict $clock 0 "$unmeasured register clock pins without a clock arrival"
    } else {
        verdict $clock 1 [format "%d registers, skew %.3f ns from %s to %s, slew up to %.3f ns" \
            [llength $times] [expr {[lindex $latest 0] - [lindex $earliest 0]}] \
            [lindex $earliest 1] [lindex $latest 1] $slew]
    }
}

if {![llength $macro_rows]} {
    verdict macros 0 "no instance of $macro_masters in the layout"
}
foreach row $macro_rows {
    lassign $row name clock arrival flops flop_mean
    if {$arrival eq ""} {
        verdict "lead $name" 0 "no single clock arrival at $macro_clock_pin"
    } elseif {$flop_mean eq ""} {
        verdict "lead $name" 0 "no interface flop on $clock found"
    } else {
        set lead [expr {$flop_mean - $arrival}]
        if {$corner eq $lead_corner} {
            verdict "lead $name" [expr {$lead >= $lead_min && $lead <= $lead_max}] \
                [format "%.3f ns over %d flops (window %.2f to %.2f ns)" $lead $flops $lead_min $lead_max]
        } else {
            verdict "lead $name" 1 [format "%.3f ns over %d flops (window applies at the %s corner)" \
                $lead $flops $lead_corner]
        }
    }
}

finish
