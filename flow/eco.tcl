# ==============================================================================
# eco.tcl
# Last slew and load repairs on the routed database
# ==============================================================================

source flow/common.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# Sign-off's slow corner takes the extracted capacitance 12 % up, so loads
# are repaired with that much and a little more in hand.
set cap_margin      15
set setup_margin    0.45
# Sign-off reads the scan-in ports' links into lane 2's control up to 40 ps
# below this stage's extraction (+0.021 ns for +0.06 ns, run r28).
set extracted_hold_margin 0.08
set slew_margin     15
set filler_cells    {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

load_views
read_db $::env(ROUTE_DB)
load_timing
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $thread_count
run_hook route

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
run_hook extract
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[hook_options extract]

set before [dict create]
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Cells that stand stay where they are; only new and resized cells move.
remove_fillers
global_route -start_incremental
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# A port meets logic only through a buffer. The balance stage's scan
# reorder ties each scan_out port to its chain's new last flip-flop, which
# drops the port buffer of the placement, and where that flip-flop also
# drives logic the port shares its net (scan_out[5] to [8] in run r21,
# failed by sign-off's electrical check). Setup repair can also take the
# buffer of an input port into its own rebuffering (ahb_hwdata[0] once the
# spares were in). Such a port gets a buffer again. An output's buffer
# stands beside the net's driver, so that the long way to the south edge
# lies behind the buffer, where repair can cut it: a buffer beside the pin
# of scan_out[28] left 4.1 mm of the chain's last net in front of it, which
# sign-off read at 3.09 ns of slew.
proc is_repeater_pin {iterm} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]
}

set port_buffers 0
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set driver NULL
    set logic 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
            lappend loads $iterm
            if {![is_repeater_pin $iterm]} {
                set logic 1
            }
        } elseif {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {[$bterm getIoType] eq "OUTPUT" ? ![llength $loads] : !$logic} continue
    set name [$bterm getName]
    set stem [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $port_buffer] ${stem}_port_buffer]
    $buffer setSourceType TIMING
    if {[$bterm getIoType] eq "OUTPUT"} {
        set outside [odb::dbNet_create [block] ${stem}_port]
        $bterm disconnect
        $bterm connect $outside
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $outside
        set place [expr {$driver ne "NULL" ? [$driver getBBox] : [$bterm getBBox]}]
    } else {
        # An input keeps its net, which bears the port's name in the netlist,
        # and its loads move behind the buffer; a new net on the port would
        # leave two nets of that name, one undriven.
        set inside [odb::dbNet_create [block] ${stem}_buffered]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $inside
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inside
        set place [$bterm getBBox]
    }
    set master [$buffer getMaster]
    $buffer setLocation [expr {([$place xMin] + [$place xMax]) / 2 - [$master getWidth] / 2}] \
        [expr {([$place yMin] + [$place yMax]) / 2 - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
puts "port buffers put back: $port_buffers"

# An output whose driver stands beyond the reach of its pin gets a second
# buffer at the pin. The long wire then lies between two buffers, where
# repair can cut it, and the port sees a short wire only. With the buffer
# beside the driver alone, scan_out[30] carried 4 mm of wire to the south
# edge and left the block with 2.56 ns of slew at the slow corner.
set pin_reach [dbu 100.0]
set pin_buffers 0
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [regexp {^sg13g2_tie} [[$driver getMaster] getName]]} continue
    set pin [$bterm getBBox]
    set from [$driver getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set way [expr {abs(([$from xMin] + [$from xMax]) / 2 - $x) + abs(([$from yMin] + [$from yMax]) / 2 - $y)}]
    if {$way <= $pin_reach} continue

    set stem [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $port_buffer] ${stem}_pin_buffer]
    $buffer setSourceType TIMING
    # The port keeps its net's name, which a written netlist gives the port
    # itself: a net named irq behind the buffer of port irq made the port
    # two drivers and a loop in sign-off's netlist.
    set name [$net getName]
    $net rename ${stem}_drive
    set outside [odb::dbNet_create [block] $name]
    $bterm disconnect
    $bterm connect $outside
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $outside
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr pin_buffers
}
puts "pin buffers of long outputs: $pin_buffers"

# The late change moves loads of the ionogram stage's registers and cannot
# split a buffer that feeds both its loads and others, so the repairs leave
# those registers' output nets alone. A buffer that setup repair put on
# u_ionogram.old_q[0] stopped the leaky revision's graft.
set stage_nets {}
foreach inst [[block] getInsts] {
    set output [$inst findITerm Q]
    if {$output ne "NULL" && [regexp $eco_room_registers [string map {\\ ""} [$inst getName]]]} {
        set net [$output getNet]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend stage_nets $net
        }
    }
}
repair_design -cap_margin $cap_margin -slew_margin $slew_margin

# Setup is repaired once more on the extracted wires where the worst path
# misses a margin. Placement estimates read lane 2's oscillator path 0.35 ns
# better than extraction (+0.54 against +0.18 ns at sign-off's timing, run
# r26), so a repair on the estimates saw nothing to do.
run_hook report
set setup_slack [worst_slack -max]
puts [format "setup slack before the repair %.3f ns" $setup_slack]
run_hook repair
if {$setup_slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}

# Hold is repaired on placement estimates. Hold repaired on the extracted
# wires put in 712 delay cells where the estimates need about 30.
estimate_parasitics -placement

# A slew repair can speed up a flip-flop whose long scan link had met the
# hold of a memory input on its own (u_detector.word[14] into a detector
# memory, 0.26 ns short at the slow corner once buffered), so hold is
# repaired again behind it.
# The port buffers keep their size through the hold repairs. The repair on
# the extracted wires turned the buffers of scan_in[12] and scan_in[18] into
# delay cells, which then drove 3 mm of scan link at up to 475 fF and
# 3.1 ns of slew, over the limits that sign-off holds (run r28).
set port_buffer_cells [get_cells *_port_buffer]
set_dont_touch $port_buffer_cells
run_hook hold
repair_hold

# Hold is read once more on the extracted wires and repaired where it misses
# a small margin: after the setup repair on extracted wires an input port
# register read 13 ps short at sign-off's fast corner (run r26), where the
# estimates had it met.
run_hook extract
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[hook_options extract]
run_hook hold
repair_timing -hold -hold_margin $extracted_hold_margin {*}[hook_options hold]
unset_dont_touch $port_buffer_cells

foreach net $stage_nets {
    $net setDoNotTouch 0
}

set changed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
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

# The wires of every net at a new or resized cell are routed anew, where
# the repair left them.
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
global_route -end_incremental

# ------------------------------------------------------------------------------
# Route and fill
# ------------------------------------------------------------------------------
detailed_route -output_drc $reports/final_drc.rpt -verbose 1
filler_placement $filler_cells
global_connect

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Every spare keeps the master, place and orientation that placement gave
# it, or the layout is not written.
set spare_list [odb::dbStringProperty_find [block] spare_cells]
if {$spare_list eq "NULL"} {
    error "the layout holds no list of spare cells"
}
set spare_faults {}
set spare_count 0
foreach line [split [$spare_list getValue] \n] {
    lassign $line name master x y orient
    incr spare_count
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        lappend spare_faults "$name is gone"
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne $master} {
        lappend spare_faults "$name is [[$inst getMaster] getName], not $master"
    }
    if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orient} {
        lappend spare_faults "$name stands at [$box xMin] [$box yMin] [$inst getOrient], not $x $y $orient"
    }
}
if {[llength $spare_faults]} {
    error "[llength $spare_faults] of $spare_count spare cells changed: [join [lrange $spare_faults 0 4] {; }]"
}
puts "spare cells: $spare_count kept their masters and places"
write_outputs 6_eco

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set handle [open $reports/eco.rpt w]
puts $handle [format "cells changed        %7d" [llength $changed]]
puts $handle [format "nets rerouted        %7d" $rerouted]
close $handle
report_routed final
