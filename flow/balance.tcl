# ==============================================================================
# balance.tcl
# Clock trees evened on the first global route, timing repair
# ==============================================================================

source flow/common.tcl
source flow/interface.tcl
source flow/trunk.tcl
source flow/scan_stitch.tcl

load_views
read_db $::env(CTS_DB)
load_timing
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_thread_count $thread_count
run_hook balance

# ------------------------------------------------------------------------------
# Taps and branches
# ------------------------------------------------------------------------------
proc clock_nets {pattern} {
    set nets {}
    foreach net [[block] getNets] {
        if {[regexp $pattern [$net getName]]} {
            lappend nets $net
        }
    }
    return $nets
}

# Nets of the taps and of the branches still fed from a delay line, by clock
proc taps_of {clock} {
    clock_nets "^${clock}_tap_\[a-z\]+\$"
}

proc kept_branches {clock kind} {
    lmap net [clock_nets "^${clock}_${kind}_\[a-z\]+_\\d+\$"] {
        set head [net_driver $net]
        if {[is_branch_net [[$head findITerm A] getNet]]} continue
        set driver [net_driver [[$head findITerm A] getNet]]
        if {![regexp {_(trunk|line)_} [$driver getName]]} continue
        set net
    }
}

# Routes of the nets that the last edits touched, and the estimates from them
proc update_routes {} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}

proc write_groups {name} {
    global reports
    set handle [open $reports/$name w]
    puts $handle [format "  %-40s %-6s %6s  %7s %7s %7s" group kind sinks "min ns" "mean ns" "max ns"]
    foreach clock {clk_sample clk_fabric} {
        report_clock_groups $handle [concat [taps_of $clock] [kept_branches $clock gate] [kept_branches $clock macro]]
    }
    puts $handle ""
    puts $handle "  Gates and memories on the tap trees, late arrivals in ns"
    report_hung $handle [concat [taps_of clk_sample] [taps_of clk_fabric]]
    close $handle
}

# ------------------------------------------------------------------------------
# First global route
# ------------------------------------------------------------------------------
global_route -allow_congestion
estimate_parasitics -global_routing
write_groups clock_groups_placed.rpt
global_route -start_incremental

# ------------------------------------------------------------------------------
# Tap trees, delay lines, gates and memories
# ------------------------------------------------------------------------------
# Subtrees of the taps' own trees move to end with their tap's registers.
# The taps and the gates still on their branches move along their lines so
# that all end with the latest fed straight from the trunk. Then each gate
# on a tap's tree moves to end with the tap's own registers, and each memory
# to lead its interface flip-flops.
set handle [open $reports/clock_balance.rpt w]
# A third round, since the second still found subtrees of the center tap up
# to 0.32 ns off once the first had moved the large ones (run r28).
foreach round {1 2 3} {
    foreach tap [concat [taps_of clk_sample] [taps_of clk_fabric]] {
        puts $handle "  [string map {\\ ""} [$tap getName]], round $round: [even_tree $tap $handle] subtrees moved"
    }
    puts $handle "  cells left without loads: [prune_clock_cells]"
    update_routes
}

foreach clock {clk_sample clk_fabric} {
    trim_lines [taps_of $clock] [kept_branches $clock gate] $handle
}
puts $handle "  cells left without loads: [prune_clock_cells]"
update_routes

foreach round {1 2 3} {
    rehang [concat [taps_of clk_sample] [taps_of clk_fabric]] {} gate $handle
    update_routes
}

# A second round measures each memory where the first hung it, on the routes
# of its new wire, and moves it again where it is still off.
foreach round {1 2} {
    rehang [concat [taps_of clk_sample] [taps_of clk_fabric]] \
        [concat [kept_branches clk_sample macro] [kept_branches clk_fabric macro]] macro $handle
    update_routes
}

# A memory's wire slows the net that it hangs on and every gate below, so the
# gates are measured once more. The ionogram's gates in the south tap ended
# 0.15 to 0.19 ns late once banks I0 and I1 hung among them (run r28).
rehang [concat [taps_of clk_sample] [taps_of clk_fabric]] {} gate $handle
update_routes

# ------------------------------------------------------------------------------
# A leaf for the late change
# ------------------------------------------------------------------------------
# The late change clocks a two-flop synchronizer beside the ionogram's
# read-modify-write stage from an ungated clk_sample leaf with two spare
# loads. On the gated netlist the registers round the stage sit behind
# gates, and the nearest such leaf's buffer stood 88 um from the stage's
# centroid (run r20). The nearest leaf buffer of a clk_sample tap tree with
# the spare loads moves toward the stage until it stands within reach; its
# own wires grow by that way, a few ps at its one or two loads.
proc keep_eco_leaf {handle} {
    global eco_leaf_flops eco_leaf_reach tree_fanout
    lassign [stage_centroid] stage_x stage_y
    set best {}
    foreach tap [taps_of clk_sample] {
        foreach item [tree_nets_of $tap] {
            lassign $item net arrival
            if {$net eq $tap} continue
            set registers 0
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal] && [is_flop [$iterm getInst]]} {
                    incr registers
                }
            }
            if {!$registers || [net_loads $net] > $tree_fanout - $eco_leaf_flops} continue
            set driver [net_driver $net]
            set box [$driver getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set way [expr {hypot($x - $stage_x, $y - $stage_y)}]
            if {$best eq "" || $way < [lindex $best 1]} {
                set best [list $driver $way $x $y]
            }
        }
    }
    if {$best eq ""} {
        error "no ungated clk_sample leaf has $eco_leaf_flops spare loads"
    }
    lassign $best driver way x y
    set reach [dbu $eco_leaf_reach]
    if {$way <= $reach} {
        puts $handle [format "  leaf for the late change: %s at %.1f um, kept" \
            [string map {\\ ""} [$driver getName]] [microns $way]]
        return
    }
    set scale [expr {double($reach) / $way}]
    place_beside $driver [expr {round($stage_x + ($x - $stage_x) * $scale)}] \
        [expr {round($stage_y + ($y - $stage_y) * $scale)}]
    puts $handle [format "  leaf for the late change: %s moved from %.1f to %.1f um" \
        [string map {\\ ""} [$driver getName]] [microns $way] $eco_leaf_reach]
}
keep_eco_leaf $handle
update_routes
close $handle
global_route -end_incremental
write_groups clock_groups_route.rpt

# ------------------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------------------
reorder_scan_chains

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The repairs read plain estimates, as the route stage's do. On the foretold
# ones setup came out 0.09 ns worse at the end and hold took 100 cells more.
source $rc_settings
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
run_hook repair
repair_timing -setup
run_hook hold
repair_hold
run_hook repair
detailed_placement

# Scan shift paths are held off in the functional constraints, so their hold
# is repaired under the shift mode's.
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
run_hook hold
repair_hold
run_hook repair
detailed_placement
read_sdc $func_sdc
set_propagated_clock [all_clocks]
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
run_hook report
report_design_area > $reports/balance_area.rpt
report_clock_skew > $reports/balance_skew.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/balance_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} > $reports/balance_hold.rpt
report_worst_slack -max > $reports/balance_wns.rpt
report_worst_slack -min >> $reports/balance_wns.rpt
report_tns >> $reports/balance_wns.rpt

write_outputs 4_balance
