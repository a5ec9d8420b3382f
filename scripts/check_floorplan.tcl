# ==============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ==============================================================================

source $::env(CHECK_SETTINGS)

set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc um {dbu} {
    return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [[[ord::get_db] getChip] getBlock]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set width [um [$die dx]]
set height [um [$die dy]]
set frozen [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}]
verdict outline [expr {$frozen && [$die xMin] == 0 && [$die yMin] == 0 && $width * $height <= $max_die_area}] \
    [format "%.2f x %.2f um, %.0f um2 (frozen %.2f x %.2f um, ceiling %.0f um2)" \
        $width $height [expr {$width * $height}] $die_width $die_height $max_die_area]

# Cells that placement added (port and repair buffers) are told apart by
# their source; tie cells were split before placement and count, and so do
# the spare cells.
set start_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$inst getSourceType] eq "TIMING" && ![string match sg13g2_tie* [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set start_area [expr {$start_area + $area}]
    if {[regexp {^spare_(c\d+_\d+|pool_(iono|host)_\d+)_} [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_count
    }
}
set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {$start_area / $free_area}]

verdict utilization [expr {$utilization <= $target_utilization + 0.01}] \
    [format "%.1f %% at the start of placement, of %.0f um2 outside macros and halos (target %.0f %%, at most %.0f %%)" \
        [expr {100 * $utilization}] $free_area [expr {100 * $target_utilization}] [expr {100 * $target_utilization + 1}]]

# The spares were sized to stay below the target itself.
verdict spares [expr {$spare_count > 0 && $utilization < $target_utilization}] \
    [format "%.2f %% at the start of placement with %d spare cells of %.0f um2 counted (%.2f %% without), below %.0f %%" \
        [expr {100 * $utilization}] $spare_count $spare_area [expr {100 * ($start_area - $spare_area) / $free_area}] \
        [expr {100 * $target_utilization}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set problems {}
set boxes {}
foreach inst $macros {
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name leaves the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend problems "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend problems "$name is turned [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "$name overlaps $other"
        }
    }
    lappend boxes $name $box
}
verdict macros [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $macros] macros firm, inside the core, R0 or MX, apart"}]

# Each macro row ends within one gcell of the core's east edge, and each
# macro's west edge lies on a gcell line.
set loose {}
foreach {name box} $boxes {
    set east_most 1
    foreach {other other_box} $boxes {
        if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            set east_most 0
        }
    }
    if {$east_most && [um [expr {[$core xMax] - [$box xMax]}]] >= $route_gcell} {
        lappend loose "$name [format {%.2f um} [um [expr {[$core xMax] - [$box xMax]}]]] from the east edge"
    }
    set gcells [expr {[um [$box xMin]] / $route_gcell}]
    if {abs($gcells - round($gcells)) > 1e-6} {
        lappend loose "$name west edge [format {%.2f um} [um [$box xMin]]] off the gcell grid"
    }
}
verdict macro_column [expr {[llength $loose] == 0}] \
    [expr {[llength $loose] ? [join [lrange $loose 0 4] {; }] : [format "every row within one gcell (%.1f um) of the core's east edge, west edges on gcell lines" $route_gcell]}]

# Pin edge of each macro faces a channel: rows within two halos of it.
set blind {}
foreach inst $macros {
    set box [$inst getBBox]
    set reach [expr {round(3 * $macro_halo * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    if {[$inst getOrient] eq "R0"} {
        set low [expr {[$box yMin] - $reach}]
        set high [$box yMin]
    } else {
        set low [$box yMax]
        set high [expr {[$box yMax] + $reach}]
    }
    set found 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= $low && [$row_box yMax] <= $high &&
            [$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax]} {
            set found 1
            break
        }
    }
    if {!$found} {
        lappend blind [plain [$inst getName]]
    }
}
verdict macro_pins [expr {[llength $blind] == 0}] \
    [expr {[llength $blind] ? "pin edge faces no channel: [join $blind {, }]" : "every pin edge faces a channel"}]

# No cell within a halo of a macro
set crowded 0
set halo [expr {round($macro_halo * [[[ord::get_db] getTech] getDbUnitsPerMicron]) - 1}]
foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach {name macro_box} $boxes {
        if {[$box xMin] < [$macro_box xMax] + $halo && [$macro_box xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$macro_box yMax] + $halo && [$macro_box yMin] - $halo < [$box yMax]} {
            incr crowded
            break
        }
    }
}
verdict halos [expr {$crowded == 0}] [format "%d cells within %.1f um of a macro" $crowded $macro_halo]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend open_supplies "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supplies [expr {[llength $open_supplies] == 0}] \
    [expr {[llength $open_supplies] ? "[llength $open_supplies] supply pins off VDD/VSS, such as [lindex $open_supplies 0]" : "every supply pin on VDD or VSS"}]

foreach net {VDD VSS} {
    set result [catch {check_power_grid -net $net} message]
    verdict grid_$net [expr {$result == 0}] [expr {$result ? $message : "grid connected"}]
}

# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------
set tech [[ord::get_db] getTech]
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
set wrong {}
set high {}
foreach {edge patterns} $pin_edges {
    foreach pattern $patterns {
        set pattern [string map {[ \\[ ] \\]} $pattern]
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} continue
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    set side [expr {$x <= [$die xMin] + 1000 ? "west" : $x >= [$die xMax] - 1000 ? "east" :
                                    $y <= [$die yMin] + 1000 ? "south" : $y >= [$die yMax] - 1000 ? "north" : "inside"}]
                    if {$side ne $edge} {
                        lappend wrong "$name on $side, not $edge"
                    }
                    if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                        lappend high "$name on [[$box getTechLayer] getName]"
                    }
                }
            }
        }
    }
}
verdict pin_sides [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] pins off their edge: [join [lrange $wrong 0 3] {; }]" : "every port on its edge"}]

set above {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend above [$net getName]
            }
        }
    }
}
verdict layers [expr {[llength $high] == 0 && [llength $above] == 0 && $top_level <= [[$tech findLayer Metal5] getRoutingLevel]}] \
    "signals up to $top_signal, [llength $high] pins above it, [llength [lsort -unique $above]] supply nets on TopMetal2"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
set twins [dict values $scan_flops]
set plain_flops [dict keys $scan_flops]

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                foreach name {CLK A} {
                    set input [[$pin getInst] findITerm $name]
                    if {$input ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# The scan data pin or scan output port that a net leads to, through buffers and inverters.
proc scan_successor {net} {
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current eq "NULL" || [lsearch -exact $seen $current] >= 0} continue
        lappend seen $current
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list flop [$iterm getInst]]
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_repeater $inst]} {
                foreach output {X Y} {
                    if {[$inst findITerm $output] ne "NULL"} {
                        lappend queue [[$inst findITerm $output] getNet]
                    }
                }
            }
        }
    }
    return {}
}

set plain_left 0
set all_scan 0
set first_stages 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $plain_flops $master] >= 0} {
        incr plain_left
    }
    if {[lsearch -exact $twins $master] >= 0} {
        incr all_scan
        if {[regexp $sync_first_stage [plain [$inst getName]]]} {
            incr first_stages
        }
    }
}
verdict scan_swap [expr {$plain_left == 0}] "$all_scan scan flops, $plain_left plain flops left"

set chained 0
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set next [scan_successor [$bterm getNet]]
    set members {}
    set domains {}
    while {[lindex $next 0] eq "flop" && [llength $members] <= $scan_max_length + 1} {
        set inst [lindex $next 1]
        lappend members $inst
        lappend domains [clock_port [$inst findITerm CLK]]
        set next [scan_successor [[$inst findITerm Q] getNet]]
    }
    set expected_domain [expr {[lsearch -exact $scan_fabric_chains $chain] >= 0 ? "clk_fabric" : "clk_sample"}]
    set ends [lindex $next 1]
    set length [llength $members]
    lappend lengths $length
    incr chained $length
    if {$next eq {} || [lindex $next 0] ne "port" || $ends ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$length == 0 || $length > $scan_max_length} {
        lappend chain_faults "chain $chain holds $length flops"
    }
    if {[llength [lsort -unique $domains]] > 1} {
        lappend chain_faults "chain $chain crosses domains [lsort -unique $domains]"
    } elseif {$length && [lindex $domains 0] ne $expected_domain} {
        lappend chain_faults "chain $chain shifts on [lindex $domains 0], not $expected_domain"
    }
    if {$length && [regexp $sync_first_stage [plain [[lindex $members end] getName]]]} {
        lappend chain_faults "chain $chain ends on [plain [[lindex $members end] getName]]"
    }
}
if {$chained != $all_scan} {
    lappend chain_faults "$chained of $all_scan scan flops are on chains"
}
# A pattern that matches no flop would pass every chain end unseen.
if {$first_stages == 0} {
    lappend chain_faults "no scan flop matches the synchronizer pattern $sync_first_stage"
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] "; "] :
        "$scan_chain_count chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, each in one domain, none ending on one of $first_stages synchronizer first stages"}]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
