# ==============================================================================
# spares.tcl
# Spare cells for a metal-only change
# ==============================================================================

# ------------------------------------------------------------------------------
# Rows and occupied spans
# ------------------------------------------------------------------------------
# The room blockage gives up the pool's part, which the ionogram pool fills.
odb::dbBlockage_destroy $room
set room [odb::dbBlockage_create [block] {*}$room_box]

set spare_site [[lindex [[block] getRows] 0] getSite]
set spare_site_width [$spare_site getWidth]
set spare_row_height [$spare_site getHeight]
set spare_site_origin [lindex [[lindex [[block] getRows] 0] getOrigin] 0]

# Row spans by height, with the orientation of their sites
set spare_levels [dict create]
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {([$box xMin] - $spare_site_origin) % $spare_site_width} {
        error "row [$row getName] is off the site grid of the first row"
    }
    dict lappend spare_levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set spare_heights [lsort -integer [dict keys $spare_levels]]

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set spare_taken [dict create]
proc take_span {y x_low x_high} {
    global spare_taken
    dict lappend spare_taken $y [list $x_low $x_high]
}

proc take_box {x_low y_low x_high y_high} {
    global spare_heights spare_row_height
    foreach y $spare_heights {
        if {$y + $spare_row_height > $y_low && $y < $y_high} {
            take_span $y $x_low $x_high
        }
    }
}

foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free spans of a row height, on whole sites
proc free_spans {y} {
    global spare_levels spare_taken spare_site_width spare_site_origin
    if {![dict exists $spare_levels $y]} {
        return {}
    }
    set taken [expr {[dict exists $spare_taken $y] ? [lsort -integer -index 0 [dict get $spare_taken $y]] : {}}]
    set free {}
    foreach segment [lsort -integer -index 0 [dict get $spare_levels $y]] {
        lassign $segment low high
        foreach span $taken {
            lassign $span span_low span_high
            if {$span_high <= $low || $span_low >= $high} continue
            if {$span_low > $low} {
                lappend free [list $low $span_low]
            }
            set low [expr {max($low, $span_high)}]
        }
        if {$high > $low} {
            lappend free [list $low $high]
        }
    }
    set snapped {}
    foreach span $free {
        lassign $span low high
        set low [expr {$spare_site_origin + (($low - $spare_site_origin + $spare_site_width - 1) / $spare_site_width) * $spare_site_width}]
        set high [expr {$spare_site_origin + (($high - $spare_site_origin) / $spare_site_width) * $spare_site_width}]
        if {$high > $low} {
            lappend snapped [list $low $high]
        }
    }
    return $snapped
}

proc row_orient {y} {
    global spare_levels
    return [lindex [dict get $spare_levels $y] 0 2]
}

# Spans of left edges at which every row of a block fits
proc intersect_spans {first second} {
    set result {}
    foreach a $first {
        foreach b $second {
            set low [expr {max([lindex $a 0], [lindex $b 0])}]
            set high [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$high >= $low} {
                lappend result [list $low $high]
            }
        }
    }
    return $result
}

# Place of a block of rows, each row's cells packed from one left edge, with
# its center nearest the anchor: {distance y x} or {} beyond the limit.
proc fit_block {widths anchor_x anchor_y limit} {
    global spare_heights spare_row_height spare_site_width spare_site_origin
    set count [llength $widths]
    set widest [tcl::mathfunc::max {*}$widths]
    set best {}
    foreach y $spare_heights {
        set center_y [expr {$y + $count * $spare_row_height / 2}]
        set dy [expr {abs($center_y - $anchor_y)}]
        if {$dy > $limit} continue
        set allowed {{-1e12 1e12}}
        for {set index 0} {$index < $count && [llength $allowed]} {incr index} {
            set edges {}
            set width [lindex $widths $index]
            foreach span [free_spans [expr {$y + $index * $spare_row_height}]] {
                lassign $span low high
                if {$high - $low >= $width} {
                    lappend edges [list $low [expr {$high - $width}]]
                }
            }
            set allowed [intersect_spans $allowed $edges]
        }
        set target [expr {$anchor_x - $widest / 2}]
        foreach span $allowed {
            lassign $span low high
            set x [expr {min(max($target, $low), $high)}]
            set x [expr {$spare_site_origin + round(double($x - $spare_site_origin) / $spare_site_width) * $spare_site_width}]
            if {$x < $low} {
                incr x $spare_site_width
            } elseif {$x > $high} {
                incr x -$spare_site_width
            }
            if {$x < $low || $x > $high} continue
            set distance [expr {abs($x + $widest / 2 - $anchor_x) + $dy}]
            if {$distance <= $limit && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $y $x]
            }
        }
    }
    return $best
}

# Whether a point stands on a row site that nothing holds
proc on_free_row {x y} {
    global spare_heights spare_row_height
    foreach level $spare_heights {
        if {$y < $level || $y >= $level + $spare_row_height} continue
        foreach span [free_spans $level] {
            if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
                return 1
            }
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Cells of a group and their ties
# ------------------------------------------------------------------------------
proc tied_pins {master} {
    global spare_flop spare_flop_ties
    if {[$master getName] eq $spare_flop} {
        return $spare_flop_ties
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            lappend pins [$mterm getName] low
        }
    }
    return $pins
}

# The masters of a group with their ties, each tie ahead of the first cell
# that it holds, and the links {item pin tie_item} between them.
proc plan_ties {masters} {
    global spare_tie_fanout tie_low tie_high
    set items {}
    set links {}
    set current [dict create low -1 high -1]
    set loads [dict create low $spare_tie_fanout high $spare_tie_fanout]
    foreach name $masters {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "no master $name for a spare"
        }
        set pins [tied_pins $master]
        set wanted {}
        foreach {pin level} $pins {
            if {[dict get $loads $level] == $spare_tie_fanout} {
                set tie [expr {$level eq "low" ? [lindex $tie_low 0] : [lindex $tie_high 0]}]
                dict set current $level [llength $items]
                dict set loads $level 0
                lappend items $tie
            }
            dict incr loads $level
            lappend wanted $pin [dict get $current $level]
        }
        set item [llength $items]
        lappend items $name
        foreach {pin tie} $wanted {
            lappend links [list $item $pin $tie]
        }
    }
    return [list $items $links]
}

# Rows of items packed up to the width given, as lists of item indexes
proc pack_rows {items width} {
    set rows {}
    set row {}
    set used 0
    foreach name $items index [lsearch -all $items *] {
        set cell_width [[[ord::get_db] findMaster $name] getWidth]
        if {[llength $row] && $used + $cell_width > $width} {
            lappend rows $row
            set row {}
            set used 0
        }
        lappend row $index
        incr used $cell_width
    }
    if {[llength $row]} {
        lappend rows $row
    }
    return $rows
}

proc row_width {items row} {
    set width 0
    foreach index $row {
        incr width [[[ord::get_db] findMaster [lindex $items $index]] getWidth]
    }
    return $width
}

proc short_name {master} {
    return [regsub {^sg13g2_} $master {}]
}

set spare_records {}
set spare_combinational {}
set spare_ties {}
set spare_flops {}

proc create_spare {name master_name x y} {
    global spare_records spare_combinational spare_ties spare_flops spare_flop tie_low tie_high
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [block] $master $name]
    if {$inst eq "NULL"} {
        error "could not create spare $name"
    }
    $inst setSourceType USER
    $inst setOrient [row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    take_span $y $x [expr {$x + [$master getWidth]}]
    lappend spare_records [list $name $master_name $x $y [row_orient $y]]
    if {$master_name eq $spare_flop} {
        lappend spare_flops $inst
    } elseif {$master_name in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
        lappend spare_ties $inst
    } else {
        lappend spare_combinational $inst
    }
    return $inst
}

# Ties and their loads; outputs of the logic spares stay open.
proc connect_ties {insts links} {
    foreach link $links {
        lassign $link item pin tie
        set tie_inst [lindex $insts $tie]
        set output [expr {[[$tie_inst getMaster] getName] eq [lindex $::tie_low 0] ? [lindex $::tie_low 1] : [lindex $::tie_high 1]}]
        set net [[$tie_inst findITerm $output] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] "[$tie_inst getName]_net"]
            [$tie_inst findITerm $output] connect $net
        }
        [[lindex $insts $item] findITerm $pin] connect $net
    }
}

# Names of a cluster's items: the type, with a count where it repeats
proc cluster_names {stem items} {
    set names {}
    foreach name $items {
        set type [short_name $name]
        set count [llength [lsearch -all -exact $items $name]]
        set seen [llength [lsearch -all -exact [lrange $items 0 [expr {[llength $names] - 1}]] $name]]
        lappend names [expr {$count > 1 ? "${stem}_${type}_$seen" : "${stem}_$type"}]
    }
    return $names
}

proc pool_names {stem items} {
    return [lmap name $items index [lsearch -all $items *] {format "%s_%d_%s" $stem $index [short_name $name]}]
}

# Places the items row by row from the rows' common left edge.
proc place_group {names items links rows y x} {
    global spare_row_height
    set insts [lrepeat [llength $items] ""]
    foreach row $rows offset [lsearch -all $rows *] {
        set row_y [expr {$y + $offset * $spare_row_height}]
        set row_x $x
        foreach index $row {
            set master_name [lindex $items $index]
            lset insts $index [create_spare [lindex $names $index] $master_name $row_x $row_y]
            incr row_x [[[ord::get_db] findMaster $master_name] getWidth]
        }
    }
    connect_ties $insts $links
    return $insts
}

# ------------------------------------------------------------------------------
# Ionogram pool
# ------------------------------------------------------------------------------
# Each type in turn, so that every part of a pool holds some of each.
proc pool_masters {pool} {
    global spare_pools tie_low tie_high
    set counts [dict create]
    dict for {master count} [dict get $spare_pools $pool] {
        if {$master ni [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
            dict set counts $master $count
        }
    }
    set masters {}
    while {[dict size $counts]} {
        dict for {master count} $counts {
            lappend masters $master
            if {$count > 1} {
                dict set counts $master [expr {$count - 1}]
            } else {
                dict unset counts $master
            }
        }
    }
    return $masters
}

# The pool's ties must be those that its generator counted.
proc check_pool_ties {pool items} {
    global spare_pools tie_low tie_high
    foreach tie [list [lindex $tie_low 0] [lindex $tie_high 0]] {
        set planned [llength [lsearch -all -exact $items $tie]]
        set listed [expr {[dict exists $spare_pools $pool $tie] ? [dict get $spare_pools $pool $tie] : 0}]
        if {$planned != $listed} {
            error "spare pool $pool needs $planned $tie cells where flow/spare_pools.tcl lists $listed"
        }
    }
}

lassign [plan_ties [pool_masters iono]] iono_items iono_links
check_pool_ties iono $iono_items

# The pool fills the rows of its part from the south, west to east.
lassign $pool_box pool_x_low pool_y_low pool_x_high pool_y_high
set iono_names [pool_names spare_pool_iono $iono_items]
set iono_insts [lrepeat [llength $iono_items] ""]
set next 0
foreach y $spare_heights {
    if {$y < $pool_y_low || $y + $spare_row_height > $pool_y_high || $next >= [llength $iono_items]} continue
    foreach span [free_spans $y] {
        lassign $span low high
        set low [expr {max($low, $pool_x_low)}]
        set high [expr {min($high, $pool_x_high)}]
        # Spans left of the pool's part are free rows, not the part itself.
        set low [expr {$spare_site_origin + (($low - $spare_site_origin + $spare_site_width - 1) / $spare_site_width) * $spare_site_width}]
        while {$next < [llength $iono_items] && $high > $low} {
            set master_name [lindex $iono_items $next]
            set width [[[ord::get_db] findMaster $master_name] getWidth]
            if {$low + $width > $high} break
            lset iono_insts $next [create_spare [lindex $iono_names $next] $master_name $low $y]
            incr low $width
            incr next
        }
    }
}
if {$next < [llength $iono_items]} {
    error "the ionogram pool's part holds $next of its [llength $iono_items] spares; raise spare_pool_slack"
}
connect_ties $iono_insts $iono_links

# ------------------------------------------------------------------------------
# Host pool
# ------------------------------------------------------------------------------
# The host pool stands beside the control register, whose clock gate also
# clocks the pool's flip-flops.
set host_registers {}
foreach inst [[block] getInsts] {
    if {[regexp $spare_host_register [string map {\\ ""} [$inst getName]]]} {
        lappend host_registers $inst
    }
}
if {[llength $host_registers] != 1} {
    error "[llength $host_registers] cells match spare_host_register $spare_host_register"
}
set host_register [lindex $host_registers 0]
set ctrl_net [[$host_register findITerm CLK] getNet]
set ctrl_gate ""
foreach iterm [$ctrl_net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
        set ctrl_gate [$iterm getInst]
    }
}
if {$ctrl_gate eq ""} {
    error "the clock of [$host_register getName] comes from no clock gate"
}

lassign [plan_ties [pool_masters host]] host_items host_links
check_pool_ties host $host_items
set host_width 0
foreach name $host_items {
    incr host_width [[[ord::get_db] findMaster $name] getWidth]
}
set host_side [expr {int(ceil(sqrt(double($host_width) * $spare_row_height)))}]
set host_rows [pack_rows $host_items $host_side]
lassign [box_center [$host_register getBBox]] host_x host_y
set fit [fit_block [lmap row $host_rows {row_width $host_items $row}] $host_x $host_y [dbu $spare_pool_reach]]
if {$fit eq ""} {
    error "no room for the host pool within $spare_pool_reach um of [$host_register getName]"
}
lassign $fit host_distance host_pool_y host_pool_x
set host_insts [place_group [pool_names spare_pool_host $host_items] $host_items $host_links \
    $host_rows $host_pool_y $host_pool_x]

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
# Clusters stand on a square grid over the rows. A point off the rows (on a
# memory, its halo, the room square, a pool or a pin band) moves to the
# nearest free rows within the move limit only where no cluster on the rows
# stands within 0.8 of a pitch of that place; elsewhere it is dropped, since
# its rows are in reach already and every cluster costs area under the
# utilization cap. With a whole pitch, rows beside a memory were left 271 um
# from a logic spare (bound 270).

# A cluster in front of a memory's pin edge takes the sites of its interface
# cells and the escapes of its pins: at the north-west corner of row FIFO
# bank F0 one overflowed the last global route by a track. The band runs
# along the pin edge and round both corners.
set pin_band [dbu $spare_pin_band]
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_y 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        lassign [box_center [$iterm getBBox]] pin_x y
        set pin_y [expr {$pin_y + $y}]
        incr pins
    }
    if {$pins == 0} continue
    if {$pin_y / $pins > ([$box yMin] + [$box yMax]) / 2} {
        take_box [expr {[$box xMin] - $pin_band}] [$box yMax] [expr {[$box xMax] + $pin_band}] \
            [expr {[$box yMax] + $pin_band}]
    } else {
        take_box [expr {[$box xMin] - $pin_band}] [expr {[$box yMin] - $pin_band}] \
            [expr {[$box xMax] + $pin_band}] [$box yMin]
    }
}

# The grid is centred on the core, with as many points a line as pitches
# fit, so that its outer points stand about half a pitch from the edges.
set pitch [dbu $spare_pitch]
set core [[block] getCoreArea]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set lines [expr {max(1, round(double([$core dy]) / $pitch))}]
set grid_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set grid_y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
set grid {}
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {$grid_x + $i * $pitch}]
        set y [expr {$grid_y + $j * $pitch}]
        lappend grid [list $i $j $x $y [on_free_row $x $y]]
    }
}

# A flip-flop takes the clock of most registers in its grid square.
set square_counts [dict create]
foreach inst [[block] getInsts] {
    if {[lsearch -exact [dict values $scan_flops] [[$inst getMaster] getName]] < 0} continue
    if {[string match spare_* [$inst getName]]} continue
    lassign [box_center [$inst getBBox]] x y
    set key "[expr {($x - $grid_x + $pitch / 2) / $pitch}],[expr {($y - $grid_y + $pitch / 2) / $pitch}]"
    dict incr square_counts "$key,[clock_root [$inst findITerm CLK]]"
}
proc square_count {i j domain} {
    global square_counts
    set key "$i,$j,$domain"
    return [expr {[dict exists $square_counts $key] ? [dict get $square_counts $key] : 0}]
}

# The narrow shape first; a band of two rows takes a cluster in wider rows.
proc fit_cluster {items x y limit} {
    global spare_cluster_width
    foreach width [list $spare_cluster_width [expr {2 * $spare_cluster_width}] [expr {10 * $spare_cluster_width}]] {
        set rows [pack_rows $items [dbu $width]]
        set fit [fit_block [lmap row $rows {row_width $items $row}] $x $y $limit]
        if {$fit ne ""} {
            return [concat [list $rows] $fit]
        }
    }
    return {}
}

set cluster_report {}
set cluster_centers {}
set moved {}
set dropped {}
set flop_domains [dict create]
# Points off the rows go nearest rows first, so that where two compete for
# the same rows the one that moves less stands.
set on_rows {}
set off_rows {}
foreach point $grid {
    lassign $point i j x y on_row
    if {$on_row} {
        lappend on_rows $point
        continue
    }
    set fit [fit_cluster [lindex [plan_ties $spare_cluster_cells] 0] $x $y [dbu $spare_move_limit]]
    lappend off_rows [list [expr {$fit eq "" ? 1e12 : [lindex $fit 1]}] $point]
}
set off_rows [lmap item [lsort -real -index 0 $off_rows] {lindex $item 1}]

foreach pass {on off} {
    foreach point [expr {$pass eq "on" ? $on_rows : $off_rows}] {
        lassign $point i j x y on_row
        set masters $spare_cluster_cells
        set domain ""
        if {($i + $j) % $spare_flop_period == 0} {
            set masters [linsert $masters 0 $spare_flop]
            set domain [expr {[square_count $i $j clk_fabric] > [square_count $i $j clk_sample] ? "clk_fabric" : "clk_sample"}]
        }
        lassign [plan_ties $masters] items links
        set fit [fit_cluster $items $x $y [dbu $spare_move_limit]]
        # Only every third point holds a flip-flop, so a flip-flop's point
        # without rows in reach looks as far as a pitch before it is dropped:
        # one on a memory of the east column left the channel rows beside it
        # 446 um from a flip-flop.
        if {$fit eq "" && $domain ne ""} {
            set fit [fit_cluster $items $x $y $pitch]
        }
        if {$fit eq ""} {
            lappend dropped [format "c%d_%d at %.1f %.1f, no free rows within %.0f um" $i $j \
                [microns $x] [microns $y] $spare_move_limit]
            continue
        }
        lassign $fit rows distance cluster_y cluster_x
        set center_x [expr {$cluster_x + [tcl::mathfunc::max {*}[lmap row $rows {row_width $items $row}]] / 2}]
        set center_y [expr {$cluster_y + [llength $rows] * $spare_row_height / 2}]
        # A flip-flop's place needs another flip-flop within a pitch to be
        # dropped: with two pitches, the rows of a channel in the east column
        # were left 446 um from a flip-flop.
        if {!$on_row} {
            set nearest ""
            set nearest_flop ""
            foreach center $cluster_centers {
                lassign $center name other_x other_y has_flop
                set way [expr {abs($other_x - $center_x) + abs($other_y - $center_y)}]
                if {$nearest eq "" || $way < [lindex $nearest 0]} {
                    set nearest [list $way $name]
                }
                if {$has_flop && ($nearest_flop eq "" || $way < [lindex $nearest_flop 0])} {
                    set nearest_flop [list $way $name]
                }
            }
            set covered [expr {$nearest ne "" && [lindex $nearest 0] <= 0.8 * $pitch}]
            if {$domain ne ""} {
                set covered [expr {$covered && $nearest_flop ne "" && [lindex $nearest_flop 0] <= $pitch}]
            }
            if {$covered} {
                lappend dropped [format "c%d_%d at %.1f %.1f, its rows %.1f um away lie within %.1f um of %s" \
                    $i $j [microns $x] [microns $y] [microns $distance] [microns [lindex $nearest 0]] [lindex $nearest 1]]
                continue
            }
            lappend moved [format "c%d_%d at %.1f %.1f, moved %.1f um" $i $j [microns $x] [microns $y] [microns $distance]]
        }
        set insts [place_group [cluster_names spare_c${i}_$j $items] $items $links $rows $cluster_y $cluster_x]
        foreach inst $insts {
            if {[[$inst getMaster] getName] eq $spare_flop} {
                dict set flop_domains $inst $domain
            }
        }
        lappend cluster_centers [list c${i}_$j $center_x $center_y [expr {$domain ne ""}]]
        lappend cluster_report [list $i $j [llength $insts] [llength $rows] $domain [microns $distance]]
    }
}

# ------------------------------------------------------------------------------
# Clocks, resets and scan of the spare flip-flops
# ------------------------------------------------------------------------------
# Each flip-flop joins its domain's clock net ahead of the trees, so that the
# tree builder hangs it on a leaf: the clusters' flops and the ionogram
# pool's on the ungated port nets, the host pool's on the clock gate of the
# control register, which the late change's flip-flop needs.
foreach inst $iono_insts {
    if {[[$inst getMaster] getName] eq $spare_flop} {
        dict set flop_domains $inst clk_sample
    }
}
foreach inst $host_insts {
    if {[[$inst getMaster] getName] eq $spare_flop} {
        dict set flop_domains $inst ctrl
    }
}
dict for {inst domain} $flop_domains {
    set net [expr {$domain eq "ctrl" ? $ctrl_net : [[[block] findBTerm $domain] getNet]}]
    [$inst findITerm CLK] connect $net
}

# The scan enable tree's leaves are full, so the spare flip-flops get a tree
# of their own, hung on the port's net where that has room.
set scan_en_net [[[block] findBTerm scan_en] getNet]
set room_loads $tree_fanout
foreach iterm [$scan_en_net getITerms] {
    if {[$iterm isInputSignal]} {
        incr room_loads -1
    }
}
if {$room_loads < 1} {
    error "the scan enable port's net has no room for the spare flip-flops' tree"
}
set points [lmap inst [dict keys $flop_domains] {
    set iterm [$inst findITerm SCE]
    concat [load_point $iterm] [list $iterm]
}]
set tree_count 0
while {[llength $points] > $room_loads} {
    set groups [expr {([llength $points] + $tree_fanout - 1) / $tree_fanout}]
    set points [lmap group [split_points $points $groups] {drive_group $group scan_en_spares}]
}
foreach point $points {
    [lindex $point 2] connect $scan_en_net
}
set spare_scan_buffers $tree_count

# Each flip-flop breaks the nearest link between two other flip-flops of its
# own clock, so that no chain end moves and no chain passes the limit.
proc chain_members {} {
    global scan_chain_count
    set chain_of [dict create]
    set lengths {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set count 0
        set next [scan_successor [[[block] findBTerm "scan_in\[$chain\]"] getNet] $chain]
        while {$next ne "port"} {
            dict set chain_of $next $chain
            incr count
            set next [scan_successor [[$next findITerm Q] getNet] $chain]
        }
        lappend lengths $count
    }
    return [list $chain_of $lengths]
}

lassign [chain_members] chain_of chain_lengths
set links {}
dict for {inst chain} $chain_of {
    set net [[$inst findITerm SCD] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q" && [dict exists $chain_of [$iterm getInst]]} {
            set from [$iterm getInst]
            lassign [box_center [$from getBBox]] x y
            lappend links [list $from $inst $chain [clock_root [$inst findITerm CLK]] $x $y]
        }
    }
}
set spliced [dict create]
dict for {inst domain} $flop_domains {
    set root [clock_root [$inst findITerm CLK]]
    lassign [box_center [$inst getBBox]] x y
    set best ""
    foreach link $links index [lsearch -all $links *] {
        lassign $link from to chain link_root link_x link_y
        if {$link_root ne $root || [lindex $chain_lengths $chain] >= $scan_max_length || [dict exists $spliced $index]} continue
        set way [expr {abs($link_x - $x) + abs($link_y - $y)}]
        if {$best eq "" || $way < [lindex $best 0]} {
            set best [list $way $index]
        }
    }
    if {$best eq ""} {
        error "no scan link of $root with room for [$inst getName]"
    }
    set index [lindex $best 1]
    lassign [lindex $links $index] from to chain
    dict set spliced $index 1
    set scan [$to findITerm SCD]
    $scan disconnect
    [$inst findITerm SCD] connect [[$from findITerm Q] getNet]
    $scan connect [output_net $inst]
    lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] + 1}]
}

# The chain report of the stitch, with the new lengths
set handle [open $reports/scan_chains.rpt w]
foreach length $chain_lengths chain [lsearch -all $chain_lengths *] {
    set domain [expr {[lsearch -exact $scan_fabric_chains $chain] >= 0 ? "clk_fabric" : "clk_sample"}]
    puts $handle [format "chain %2d  %-10s  %5d flops" $chain $domain $length]
}
close $handle

# ------------------------------------------------------------------------------
# Keep
# ------------------------------------------------------------------------------
# Repair and the tree builder leave the logic spares and ties as they stand.
# A flip-flop that is dont_touch stops the tree builder, so the flip-flops
# keep only their fixed places.
set_dont_touch [concat $spare_combinational $spare_ties]

# Every spare with its master and place, which the last stage holds it to
odb::dbStringProperty_create [block] spare_cells [join $spare_records \n]
global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
proc spare_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

set cluster_insts {}
foreach inst [concat $spare_combinational $spare_ties $spare_flops] {
    if {[string match spare_c* [$inst getName]]} {
        lappend cluster_insts $inst
    }
}
set cluster_area [spare_area $cluster_insts]
set iono_area [spare_area $iono_insts]
set host_area [spare_area $host_insts]
set spare_total [expr {$cluster_area + $iono_area + $host_area}]
set spare_utilization [expr {($cell_area + $spare_total) / $free_area}]
set fabric_flops [llength [lsearch -all [dict values $flop_domains] clk_fabric]]
set power [expr {$spare_power_base + [dict size $flop_domains] * $spare_flop_power}]

set handle [open $reports/spares.rpt w]
puts $handle "Budget"
puts $handle [format "  free row area                %10.0f um2" $free_area]
puts $handle [format "  cell area at start           %10.0f um2  %5.2f %%" $cell_area [expr {100 * $cell_area / $free_area}]]
puts $handle [format "  cap                          %10.0f um2  %5.2f %% (below)" \
    [expr {$target_utilization * $free_area}] [expr {100 * $target_utilization}]]
puts $handle [format "  grid points the rows hold    %10.0f      free row area over the pitch squared" \
    [expr {$free_area / ($spare_pitch * $spare_pitch)}]]
puts $handle [format "  clusters                     %10.0f um2  %d clusters, %d cells, mean %.1f um2" \
    $cluster_area [llength $cluster_report] [llength $cluster_insts] [expr {$cluster_area / max(1, [llength $cluster_report])}]]
puts $handle [format "  ionogram pool                %10.0f um2  %d cells" $iono_area [llength $iono_insts]]
puts $handle [format "  host pool                    %10.0f um2  %d cells" $host_area [llength $host_insts]]
puts $handle [format "  cells with spares            %10.0f um2  %5.2f %%" [expr {$cell_area + $spare_total}] [expr {100 * $spare_utilization}]]
puts $handle [format "  spare flip-flops             %10d      %d clk_sample, %d clk_fabric, %d on the control register's gate" \
    [dict size $flop_domains] [expr {[dict size $flop_domains] - $fabric_flops - [llength [lsearch -all [dict values $flop_domains] ctrl]]}] \
    $fabric_flops [llength [lsearch -all [dict values $flop_domains] ctrl]]]
puts $handle [format "  power, workload              %10.2f mW   %.1f mW with %.1f uW a spare flip-flop (cap %.1f mW)" \
    $power $spare_power_base [expr {1000 * $spare_flop_power}] $spare_power_cap]
puts $handle ""
puts $handle [format "Grid of %.0f um, %d points: %d clusters, %d of them moved off a memory, halo, blockage or pool, %d dropped" \
    $spare_pitch [llength $grid] [llength $cluster_report] [llength $moved] [llength $dropped]]
foreach item $moved {
    puts $handle "  moved    $item"
}
foreach item $dropped {
    puts $handle "  dropped  $item"
}
puts $handle ""
lassign $room_box square_x_low square_y_low square_x_high square_y_high
puts $handle [format "Ionogram pool  %d cells in %.1f x %.1f um at %.1f %.1f, room square at %.1f %.1f" \
    [llength $iono_insts] [microns [expr {$pool_x_high - $pool_x_low}]] [microns [expr {$pool_y_high - $pool_y_low}]] \
    [microns $pool_x_low] [microns $pool_y_low] [microns $square_x_low] [microns $square_y_low]]
puts $handle [format "Host pool      %d cells in %d rows at %.1f %.1f, %.1f um from %s" \
    [llength $host_insts] [llength $host_rows] [microns $host_pool_x] [microns $host_pool_y] [microns $host_distance] \
    [string map {\\ ""} [$host_register getName]]]
puts $handle [format "  flip-flops clocked by %s" [string map {\\ ""} [$ctrl_gate getName]]]
puts $handle [format "Scan enable    %d buffers for the spare flip-flops" $spare_scan_buffers]
puts $handle ""
puts $handle "Clusters"
puts $handle [format "  %-10s %5s %4s  %-10s %8s" cluster cells rows flop "way um"]
foreach item $cluster_report {
    lassign $item i j count rows domain distance
    puts $handle [format "  c%-9s %5d %4d  %-10s %8.1f" "${i}_$j" $count $rows [expr {$domain eq "" ? "-" : $domain}] $distance]
}
close $handle

if {$spare_utilization >= $target_utilization} {
    error [format "the spares bring the utilization at the start of placement to %.2f %%, not below %.0f %%" \
        [expr {100 * $spare_utilization}] [expr {100 * $target_utilization}]]
}
if {$power > $spare_power_cap} {
    error [format "the spare flip-flops bring the workload to %.2f mW, over %.1f mW" $power $spare_power_cap]
}
puts [format "spares: %d clusters, pools of %d and %d cells, %d flip-flops, %.2f %% at the start of placement" \
    [llength $cluster_report] [llength $iono_insts] [llength $host_insts] [dict size $flop_domains] [expr {100 * $spare_utilization}]]
