# ==============================================================================
# hold_cells.tcl
# Hold delay cells by mode, clock, band and cause
# ==============================================================================

set check_name hold_cells
source scripts/routed_timing.tcl
source flow/macros.tcl
source flow/trunk.tcl
source scripts/netlist_walks.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set threads        [setting CHECK_THREADS 4]
set report_path    [setting HOLD_REPORT ""]
set hold_names     [setting HOLD_CELL_PATTERN {^hold\d+$}]
set extra_lead     [setting HOLD_EXTRA_LEAD 0.2]
set repeater_depth 64
set scan_pin       SCD
set scan_out_ports {^scan_out\[\d+\]$}
set square         100.0

# ------------------------------------------------------------------------------
# Names and stages
# ------------------------------------------------------------------------------
proc unit_of {name} {
    regsub {[./].*$} $name "" unit
    return $unit
}

proc lap {stage} {
    puts [format "hold_cells: %-18s at %4d s" $stage [expr {[clock seconds] - $::started}]]
}

proc is_hold {inst} {
    global hold_names
    return [regexp $hold_names [plain [$inst getName]]]
}

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------
# Endpoints that an output feeds through repeaters: {kind name}, kind port
# or pin.
proc chain_ends {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ends [list port [plain [$bterm getName]]]
        }
    }
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {$depth > 0 && [is_repeater $inst]} {
            set out [signal_pin $inst OUTPUT]
            if {$out ne "NULL"} {
                lappend ends {*}[chain_ends $out [expr {$depth - 1}]]
                continue
            }
        }
        lappend ends [list pin [plain [$inst getName]]/[[$load getMTerm] getName]]
    }
    return $ends
}

# A hold cell in front of logic serves the endpoint of the shortest path
# through that logic, which is followed load by load on the least hold slack.
proc min_slack {name} {
    set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {![llength $object]} {
        return ""
    }
    set slack [get_property $object slack_min]
    return [expr {[string is double -strict $slack] && abs($slack) < 1e3 ? $slack : ""}]
}

set through_end [dict create]
proc timing_end {end} {
    global through_end
    lassign $end kind name
    if {$kind eq "port" || [is_register [find_inst [owner $name]]]} {
        return $end
    }
    if {[dict exists $through_end $name]} {
        return [dict get $through_end $name]
    }
    set found {}
    set current $name
    for {set depth 0} {$depth < 64} {incr depth} {
        set inst [find_inst [owner $current]]
        if {[is_register $inst]} {
            set found [list pin $current]
            break
        }
        set best {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set loads {}
            foreach bterm [$net getBTerms] {
                lappend loads [list port [plain [$bterm getName]]]
            }
            foreach load [$net getITerms] {
                if {![$load isOutputSignal]} {
                    lappend loads [list pin [plain [[$load getInst] getName]]/[[$load getMTerm] getName]]
                }
            }
            foreach load $loads {
                set slack [min_slack [lindex $load 1]]
                if {$slack ne "" && (![llength $best] || $slack < [lindex $best 0])} {
                    set best [list $slack {*}$load]
                }
            }
        }
        if {![llength $best]} break
        lassign $best slack load_kind current
        if {$load_kind eq "port"} {
            set found [list port $current]
            break
        }
    }
    dict set through_end $name $found
    return $found
}

# ------------------------------------------------------------------------------
# Launch and capture
# ------------------------------------------------------------------------------
# Launch and capture on their trees: {skew derate depth}. Skew is the late
# arrival at the launch clock pin less that at the capture clock pin. Derate
# is what the early and late derates of the launch clock's own path, below
# the point the two share, take off the hold slack. Depth counts the nets
# from the capture pin up to that point, 0 for one leaf net.
proc relation {launch_inst capture_inst} {
    set launch_pin [clock_iterm $launch_inst]
    set capture_pin [clock_iterm $capture_inst]
    if {$launch_pin eq "NULL" || $capture_pin eq "NULL"} {
        return {}
    }
    set seen [dict create]
    foreach net [ancestors [$launch_pin getNet]] {
        dict set seen $net 1
    }
    set common ""
    set depth 0
    foreach net [ancestors [$capture_pin getNet]] {
        if {[dict exists $seen $net]} {
            set common $net
            break
        }
        incr depth
    }
    set launch [clock_arrivals $launch_inst]
    set capture [clock_arrivals $capture_inst]
    if {$common eq "" || ![llength $launch] || ![llength $capture]} {
        return {}
    }
    lassign $launch launch_early launch_late
    lassign [net_arrivals $common] common_early common_late
    set skew [expr {$launch_late - [lindex $capture 1]}]
    set derate [expr {($common_late - $common_early) - ($launch_late - $launch_early)}]
    return [list $skew $derate $depth]
}

# Where a link or path runs on the trees: same leaf, same tap (one tap or
# branch), tap and branch (one band), across bands, or across domains
proc reach {launch_inst capture_inst depth} {
    set launch [tree_group $launch_inst]
    set capture [tree_group $capture_inst]
    if {![llength $launch] || ![llength $capture]} {
        return untraced
    }
    if {[lindex $launch 0] ne [lindex $capture 0]} {
        return domains
    }
    if {[lindex $launch 2] eq [lindex $capture 2]} {
        return [expr {$depth == 0 ? "same leaf" : "same tap"}]
    }
    if {[lindex $launch 1] eq [lindex $capture 1]} {
        return "tap and branch"
    }
    return "across bands"
}

# ------------------------------------------------------------------------------
# Timing queries
# ------------------------------------------------------------------------------
# Worst hold slack of each path group: {group slack failing}
proc hold_slack {} {
    set rows {}
    foreach group {clk_sample clk_fabric asynchronous} {
        set worst [find_timing_paths -path_group [list $group] -path_delay min -group_path_count 1]
        if {![llength $worst]} continue
        set slack [get_property [lindex $worst 0] slack]
        set failing [find_timing_paths -path_group [list $group] -path_delay min \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
        lappend rows [list $group $slack [llength $failing]]
    }
    return $rows
}

# Worst hold path into each endpoint through any hold cell: {name {slack
# chain start}}, chain being the delay of the hold cells on the path. Path
# ends last only until the next search, so their figures are taken out at
# once.
proc hold_paths {names through} {
    set pins {}
    foreach name $names {
        if {[string first / $name] >= 0} {
            lappend pins {*}[get_pins -quiet $name]
        } else {
            lappend pins {*}[get_ports -quiet $name]
        }
    }
    if {![llength $pins]} {
        return {}
    }
    set found [dict create]
    foreach path [find_timing_paths -through $through -to $pins -path_delay min \
            -group_path_count [llength $pins] -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e3} continue
        set chain 0.0
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output" \
                    && [regexp $::hold_names [owner [get_full_name $pin]]]} {
                set chain [expr {$chain + $arrival - $previous}]
            }
            set previous $arrival
        }
        dict set found [get_full_name [get_property $path endpoint]] \
            [list $slack $chain [get_full_name [get_property $path startpoint]]]
    }
    return $found
}

# ------------------------------------------------------------------------------
# Layout, parasitics and constraints
# ------------------------------------------------------------------------------
set started [clock seconds]
set block [load_routed $fast_libs $threads]
lap loaded

# ------------------------------------------------------------------------------
# Hold cells and their endpoints
# ------------------------------------------------------------------------------
set holds {}
set masters [dict create]
foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
        lappend holds $inst
        dict incr masters [[$inst getMaster] getName]
    }
}
if {![llength $holds]} {
    verdict cells 0 "no cell matches '$hold_names'"
    finish
}

# Endpoint kinds: scan (the scan data pin), data (any other register input),
# macro and port. A cell that feeds several endpoints counts with the one of
# least slack through it, and the spread is reported.
set ends [dict create]
set cell_ends [dict create]
set spread 0
set lost 0
attempt endpoints {
    foreach inst $holds {
        set found {}
        foreach end [chain_ends [signal_pin $inst OUTPUT] $repeater_depth] {
            set end [timing_end $end]
            if {[llength $end]} {
                lappend found $end
            }
        }
        set found [lsort -unique $found]
        if {![llength $found]} {
            incr lost
            continue
        }
        if {[llength $found] > 1} {
            incr spread
        }
        foreach end $found {
            lassign $end kind name
            if {[dict exists $ends $name]} continue
            set end_inst NULL
            set place {}
            if {$kind eq "port"} {
                set end_kind port
                set mode [expr {[regexp $scan_out_ports $name] ? "shift" : "func"}]
                set bterm [$block findBTerm $name]
                if {$bterm ne "NULL" && [llength [$bterm getBPins]]} {
                    set place [box_center [[lindex [$bterm getBPins] 0] getBBox]]
                }
            } else {
                set end_inst [find_inst [owner $name]]
                set place [box_center [[$end_inst findITerm [pin_of $name]] getBBox]]
                if {[[$end_inst getMaster] isBlock]} {
                    set end_kind macro
                } elseif {[pin_of $name] eq $scan_pin} {
                    set end_kind scan
                } else {
                    set end_kind data
                }
                set mode [expr {$end_kind eq "scan" ? "shift" : "func"}]
            }
            dict set ends $name [dict create kind $end_kind mode $mode inst $end_inst place $place]
        }
        dict set cell_ends $inst [lmap end $found {lindex $end 1}]
    }
}
lap endpoints

# ------------------------------------------------------------------------------
# Timing by mode
# ------------------------------------------------------------------------------
# The flow repaired hold under the functional constraints and then under the
# shift mode's read over them, so the shift mode is read the same way here.
set through [get_pins -of_objects [get_cells [lmap inst $holds {plain [$inst getName]}]] \
    -filter "direction == output"]
set slack_rows [dict create]
set timing [dict create]
foreach mode {func shift} {
    if {$mode eq "shift"} {
        attempt "shift constraints" {
            read_sdc $shift_sdc
            set_propagated_clock [all_clocks]
        }
    }
    set names [dict keys [dict filter $ends script {name end} {expr {[dict get $end mode] eq $mode}}]]
    attempt "$mode paths" {
        dict set slack_rows $mode [hold_slack]
        set timing [dict merge $timing [hold_paths $names $through]]
    }
    lap "$mode paths"
}

set end_cells [dict create]
dict for {inst names} $cell_ends {
    set best [lindex $names 0]
    foreach name $names {
        if {[dict exists $timing $name] && (![dict exists $timing $best]
                || [lindex [dict get $timing $name] 0] < [lindex [dict get $timing $best] 0])} {
            set best $name
        }
    }
    dict lappend end_cells $best $inst
}

# ------------------------------------------------------------------------------
# Scan links
# ------------------------------------------------------------------------------
# Every scan data pin with the flop that drives it, the hold cells between
# them and the two flops' places on the trees
set links {}
set group_arrivals [dict create]
attempt "scan links" {
    foreach inst [$block getInsts] {
        set scan [$inst findITerm $scan_pin]
        if {$scan eq "NULL"} continue
        set group [lindex [tree_group $inst] 2]
        dict lappend group_arrivals $group [lindex [clock_arrivals $inst] 1]
        lassign [chain_start $scan $repeater_depth $hold_names] kind start count
        if {$kind ne "flop"} continue
        set launch_inst [find_inst $start]
        set relation [relation $launch_inst $inst]
        if {![llength $relation]} continue
        lassign $relation skew derate depth
        lappend links [list $count $skew $derate $depth [reach $launch_inst $inst $depth]]
    }
}
set group_mean [dict create]
dict for {group arrivals} $group_arrivals {
    dict set group_mean $group [mean $arrivals]
}
lap "scan links"

# ------------------------------------------------------------------------------
# Causes
# ------------------------------------------------------------------------------
# Each endpoint's worst path through its hold cells is taken apart: bare is
# its slack without their delay, clock what the skew and the derate of the
# launch clock's own path take off it. Cells count as spare where the bare
# path keeps the repair margin, as margin where it meets hold without them,
# as clock where a common clock path would have spared them, and as hold
# where the hold time or a port budget needs them all the same.
proc cause_of {bare clock} {
    global hold_margin
    if {$bare >= $hold_margin} {
        return spare
    }
    if {$bare >= 0} {
        return margin
    }
    if {$clock ne "" && $bare + $clock >= 0} {
        return clock
    }
    return hold
}

# Cells that a gain in bare slack spares, by the share of the delay needed
proc saved {cells bare gain} {
    global hold_margin
    set need [expr {$hold_margin - $bare}]
    if {$need <= 0} {
        return $cells
    }
    set left [expr {max(0.0, $need - $gain)}]
    return [expr {$cells * (1.0 - $left / $need)}]
}

set rows {}
set untimed {}
set ungrouped {}
dict for {name end} $ends {
    if {![dict exists $end_cells $name]} continue
    set end_inst [dict get $end inst]
    set group [expr {$end_inst eq "NULL" ? {} : [tree_group $end_inst]}]
    if {$end_inst ne "NULL" && ![llength $group]} {
        lappend ungrouped $name
    }
    if {![dict exists $timing $name]} {
        lappend untimed $name
        continue
    }
    lassign [dict get $timing $name] slack chain start
    set bare [expr {$slack - $chain}]
    set skew ""
    set derate ""
    set clock_loss ""
    set launch_group ""
    set launch_inst NULL
    if {[string first / $start] >= 0} {
        set launch_inst [find_inst [owner $start]]
    }
    if {$launch_inst eq "NULL"} {
        set reach port
        set clock [lindex $group 0]
    } elseif {$end_inst eq "NULL"} {
        set reach "to port"
        set clock [lindex [tree_group $launch_inst] 0]
    } else {
        set launch_group [lindex [tree_group $launch_inst] 2]
        set relation [relation $launch_inst $end_inst]
        set reach untraced
        if {[llength $relation]} {
            lassign $relation skew derate depth
            set clock_loss [expr {max(0.0, -$skew) - $derate}]
            set reach [reach $launch_inst $end_inst $depth]
        }
        set clock [lindex $group 0]
    }
    lappend rows [dict create name $name kind [dict get $end kind] mode [dict get $end mode] \
        clock $clock band [expr {[llength $group] ? [lindex $group 1] : "port"}] \
        group [expr {[llength $group] ? [lindex $group 2] : "port"}] launch_group $launch_group \
        reach $reach cells [dict get $end_cells $name] place [dict get $end place] \
        slack $slack chain $chain bare $bare skew $skew derate $derate \
        cause [cause_of $bare $clock_loss] unit [unit_of $name]]
}
lap causes

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
set bands [clock_bands]
set macro_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_x [microns [[$inst getBBox] xMin]]
    }
}
set column_edge [expr {[llength $macro_x] ? [tcl::mathfunc::min {*}$macro_x] - $macro_halo : 1e9}]

proc place_band {y} {
    global bands
    foreach {band low high} $bands {
        if {$y >= [microns $low] && $y < [microns $high]} {
            return $band
        }
    }
    return outside
}

set out [expr {$report_path eq "" ? "stdout" : [open $report_path w]}]
proc line {{text ""}} {
    puts $::out $text
}

proc sum_cells {rows} {
    set total 0
    foreach row $rows {
        incr total [llength [dict get $row cells]]
    }
    return $total
}

# Rows grouped by the values of the given keys, largest cell count first
proc grouped {rows keys} {
    set groups [dict create]
    foreach row $rows {
        dict lappend groups [lmap key $keys {dict get $row $key}] $row
    }
    set ranked {}
    dict for {values members} $groups {
        lappend ranked [list $values [sum_cells $members] $members]
    }
    return [lsort -integer -decreasing -index 1 $ranked]
}

proc cause_table {title rows keys widths {limit 100}} {
    line $title
    line ""
    set heading ""
    foreach key $keys width $widths {
        append heading [format "  %-${width}s" $key]
    }
    line [format "%s %6s %6s %7s %7s %7s %7s %7s   %s" $heading cells ends slack chain bare skew derate         "spare/margin/clock/hold"]
    foreach item [lrange [grouped $rows $keys] 0 [expr {$limit - 1}]] {
        lassign $item values cells members
        set text ""
        foreach value $values width $widths {
            append text [format "  %-${width}s" $value]
        }
        set by [dict create spare 0 margin 0 clock 0 hold 0]
        foreach member $members {
            dict incr by [dict get $member cause] [llength [dict get $member cells]]
        }
        line [format "%s %6d %6d %7s %7s %7s %7s %7s   %s" $text $cells [llength $members]             [ns [tcl::mathfunc::min {*}[lmap member $members {dict get $member slack}]]]             [ns [mean [lmap member $members {dict get $member chain}]]]             [ns [mean [lmap member $members {dict get $member bare}]]]             [ns [mean [lmap member $members {dict get $member skew}]]]             [ns [mean [lmap member $members {dict get $member derate}]]]             [join [dict values $by] /]]
    }
    line ""
}

line "Hold delay cells of [file tail [setting ROUTED_DEF {}]] at the fast corner"
line ""
line [format "  %-30s %7d" "cells matching $hold_names" [llength $holds]]
dict for {master count} $masters {
    line [format "    %-28s %7d" $master $count]
}
line [format "  %-30s %7d" "endpoints" [llength $rows]]
line [format "  %-30s %7d" "cells feeding more than one" $spread]
line [format "  %-30s %7d" "cells reaching none" $lost]
line ""

line "Hold slack at the fast corner, ns"
line ""
line [format "  %-6s %-14s %9s %8s" mode group slack failing]
dict for {mode slack_list} $slack_rows {
    foreach row $slack_list {
        line [format "  %-6s %-14s %9.3f %8d" $mode {*}$row]
    }
}
line ""

line "Cells and endpoints, with means over the endpoints' worst paths through"
line "their hold cells (ns): the least slack, the hold cells' delay (chain),"
line "the slack without it (bare), launch less capture late clock arrival"
line "(skew) and the derate of the launch clock's own path (derate). The"
line "causes are defined in the script."
line ""
cause_table "By mode and endpoint kind" $rows {mode kind} {6 6}
cause_table "By capture clock" $rows {mode clock} {6 11}
cause_table "By band of the capture tap" $rows {mode kind band} {6 6 7}
cause_table "By capture clock group" $rows {mode group} {6 26}
cause_table "By the trees of launch and capture" $rows {mode kind reach} {6 6 14}
cause_table "By unit of the endpoint, the largest" $rows {mode unit} {6 20} 16

# Places
set places [dict create]
set squares [dict create]
set distances [dict create]
foreach row $rows {
    set end_place [dict get $row place]
    foreach inst [dict get $row cells] {
        lassign [box_center [$inst getBBox]] x y
        set column [expr {$x < $column_edge ? "west" : "macros"}]
        dict incr places [list [dict get $row mode] [dict get $row kind] [place_band $y] $column]
        dict lappend squares [list [expr {int($x / $square)}] [expr {int($y / $square)}]] [dict get $row unit]
        if {[llength $end_place]} {
            lassign $end_place end_x end_y
            dict lappend distances [list [dict get $row mode] [dict get $row kind]]                 [expr {abs($x - $end_x) + abs($y - $end_y)}]
        }
    }
}
line "Where the cells sit: band by height, west column or macro column (from x = [format %.1f $column_edge] um)"
line ""
line [format "  %-6s %-6s %-8s %-7s %6s" mode kind band column cells]
foreach key [lsort [dict keys $places]] {
    line [format "  %-6s %-6s %-8s %-7s %6d" {*}$key [dict get $places $key]]
}
line ""
line "Mean way from a hold cell to its endpoint pin, um"
line ""
dict for {key values} $distances {
    line [format "  %-6s %-6s %8.1f" {*}$key [mean $values]]
}
line ""
line "Densest [format %.0f $square] um squares, with the units of the endpoints"
line ""
set ranked [lsort -integer -decreasing -index 1 [lmap {key units} $squares {list $key [llength $units] $units}]]
foreach item [lrange $ranked 0 9] {
    lassign $item key count units
    set by [dict create]
    foreach unit $units {
        dict incr by $unit
    }
    set top [lrange [lsort -stride 2 -index 1 -integer -decreasing $by] 0 5]
    line [format "  x %4.0f  y %5.0f  %5d  %s" [expr {[lindex $key 0] * $square}]         [expr {[lindex $key 1] * $square}] $count $top]
}
line ""

# Scan links
line "Scan links, Q to $scan_pin, by the trees of their flops and the skew (ns)"
line ""
line [format "  %-14s %-16s %6s %7s %6s %7s %7s" trees skew links celled cells "derate" "depth"]
set bins {-1e9 -0.1 -0.05 0.0 0.05 1e9}
foreach reach {"same leaf" "same tap" "tap and branch" "across bands" domains untraced} {
    foreach low [lrange $bins 0 end-1] high [lrange $bins 1 end] {
        set count 0
        set celled 0
        set cells 0
        set derates {}
        set depths {}
        foreach link $links {
            lassign $link passed skew derate depth link_reach
            if {$link_reach ne $reach || $skew < $low || $skew >= $high} continue
            incr count
            lappend derates $derate
            lappend depths $depth
            if {$passed} {
                incr celled
                incr cells $passed
            }
        }
        if {!$count} continue
        set label [format "%s to %s" [expr {$low < -1e8 ? "below" : $low}] [expr {$high > 1e8 ? "above" : $high}]]
        line [format "  %-14s %-16s %6d %7d %6d %7.3f %7.1f" $reach $label $count $celled $cells             [mean $derates] [mean $depths]]
    }
}
line ""
line "Mean late clock arrival of the scan flops by clock group, ns"
line ""
dict for {group arrival} $group_mean {
    line [format "  %-34s %8s %6d" [expr {$group eq "" ? "(none)" : $group}] [ns $arrival]         [llength [dict get $group_arrivals $group]]]
}
line ""

# ------------------------------------------------------------------------------
# Fixes
# ------------------------------------------------------------------------------
# Each estimate stands alone; one fix takes cells that another would also
# have spared.
set fixes {}

# Routed paths that keep the margin without their cells
set spare_cells 0
set spare_ends 0
foreach row $rows {
    if {[dict get $row cause] ne "spare"} continue
    incr spare_cells [llength [dict get $row cells]]
    incr spare_ends
}
lappend fixes [list "hold cells removed where the routed path keeps the margin" $spare_ends $spare_cells 0]

# The margin kept at the memory inputs only
set margin_cells 0.0
set margin_ends 0
foreach row $rows {
    if {[dict get $row kind] eq "macro"} continue
    set bare [dict get $row bare]
    set need [expr {$hold_margin - $bare}]
    set cells [llength [dict get $row cells]]
    set margin_cells [expr {$margin_cells + ($need <= 0 ? $cells : $cells * min(1.0, $hold_margin / $need))}]
    incr margin_ends
}
lappend fixes [list [format "repair margin of %.2f ns at the memory inputs only" $hold_margin]     $margin_ends [expr {round($margin_cells)}] 0]

# Chains ordered so that neighbours share a leaf, which leaves them no skew
# and no derate of their own
set order_cells 0.0
set order_ends 0
set latch_cells 0
set latch_ends 0
foreach row $rows {
    if {[dict get $row kind] ne "scan"} continue
    set cells [llength [dict get $row cells]]
    switch -- [dict get $row reach] {
        "same tap" - "tap and branch" {
            set gain [expr {max(0.0, -[dict get $row skew]) - [dict get $row derate]}]
            set order_cells [expr {$order_cells + [saved $cells [dict get $row bare] $gain]}]
            incr order_ends
        }
        "across bands" {
            incr latch_cells $cells
            incr latch_ends
        }
    }
}
lappend fixes [list "scan chains ordered by leaf within each tap or gate" $order_ends [expr {round($order_cells)}] 0]
lappend fixes [list "lockup latch where a chain crosses bands" $latch_ends $latch_cells $latch_ends]

# Taps balanced to one mean arrival
set balance_cells 0.0
set balance_ends 0
foreach row $rows {
    if {[dict get $row reach] ni {"tap and branch" "across bands"}} continue
    set launch_group [dict get $row launch_group]
    set capture_group [dict get $row group]
    if {![dict exists $group_mean $launch_group] || ![dict exists $group_mean $capture_group]} continue
    set gain [expr {[dict get $group_mean $capture_group] - [dict get $group_mean $launch_group]}]
    if {$gain <= 0} continue
    set balance_cells [expr {$balance_cells + [saved [llength [dict get $row cells]] [dict get $row bare] $gain]}]
    incr balance_ends
}
lappend fixes [list "taps and gate branches balanced to one mean arrival" $balance_ends     [expr {round($balance_cells)}] 0]

# More macro lead
set lead_cells 0.0
set lead_ends 0
foreach row $rows {
    if {[dict get $row kind] ne "macro"} continue
    set lead_cells [expr {$lead_cells + [saved [llength [dict get $row cells]] [dict get $row bare] $extra_lead]}]
    incr lead_ends
}
lappend fixes [list [format "macro lead %.2f ns longer" $extra_lead] $lead_ends [expr {round($lead_cells)}] 0]

# A minimum input delay on the ports
set port_cells 0
set port_ends 0
set port_need 0.0
foreach row $rows {
    if {[dict get $row reach] ne "port"} continue
    incr port_cells [llength [dict get $row cells]]
    incr port_ends
    set port_need [expr {max($port_need, $hold_margin - [dict get $row bare])}]
}
lappend fixes [list [format "input ports with %.2f ns of minimum input delay" $port_need]     $port_ends $port_cells 0]

line "Fixes and the cells each would spare on its own"
line ""
line [format "  %-58s %6s %7s %6s" fix ends spared added]
foreach fix $fixes {
    line [format "  %-58s %6d %7d %6d" {*}$fix]
}
line ""
line "Measured in [expr {[clock seconds] - $started}] s on $threads threads"
if {$out ne "stdout"} {
    close $out
    puts "hold_cells: report in $report_path"
}

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------
verdict cells 1 "[llength $holds] cells matching '$hold_names'"
verdict endpoints [expr {!$lost}] "[llength $rows] endpoints, $lost cells reach none"
verdict trees [expr {![llength $ungrouped]}] \
    "[llength $ungrouped] register endpoints without a tap [lrange $ungrouped 0 2]"
verdict paths [expr {![llength $untimed]}] \
    "[llength $untimed] endpoints without a hold path through their cells [lrange $untimed 0 2]"
dict for {mode slack_list} $slack_rows {
    foreach row $slack_list {
        lassign $row group slack failing
        verdict "hold $mode $group" [expr {$failing == 0}] [format "worst %.3f ns, %d failing" $slack $failing]
    }
}
finish
