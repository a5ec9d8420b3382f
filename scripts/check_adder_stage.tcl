# ==============================================================================
# check_adder_stage.tcl
# Setup slack of the ionogram adder stage
# ==============================================================================

set check_name check_adder_stage
source scripts/routed_timing.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set min_slack       [setting CHECK_MIN_SLACK 3.0]
set threads         [setting CHECK_THREADS 4]
set start_registers {^u_ionogram\.(old_q|power_q)\[\d+\]}
set end_registers   {^u_ionogram\.sum_q\[\d+\]}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
if {![string is double -strict $min_slack]} {
    verdict inputs 0 "CHECK_MIN_SLACK '$min_slack' is not a number"
    finish
}

# ------------------------------------------------------------------------------
# Layout, parasitics and constraints
# ------------------------------------------------------------------------------
set started [clock seconds]
set block [load_routed $slow_libs $threads]

# The constraints hold this stage to the period less the reserve by a
# maximum delay. Its bound is set back to the period here, so that the slack
# is the clock's.
attempt exceptions {
    set period [get_property [get_clocks clk_sample] period]
    set_max_delay $period -from [get_cells {u_ionogram.old_q* u_ionogram.power_q*}] \
        -to [get_cells {u_ionogram.sum_q*}]
}

# ------------------------------------------------------------------------------
# Adder stage paths
# ------------------------------------------------------------------------------
set starts {}
set ends {}
attempt registers {
    foreach cell [all_registers -cells -edge_triggered] {
        set name [get_full_name $cell]
        if {[regexp $start_registers $name]} {
            lappend starts $cell
        } elseif {[regexp $end_registers $name]} {
            lappend ends $cell
        }
    }
}
if {![llength $starts] || ![llength $ends]} {
    verdict registers 0 "[llength $starts] old_q and power_q registers, [llength $ends] sum_q registers"
    finish
}

set paths {}
attempt paths {
    set paths [find_timing_paths -from $starts -to $ends -path_delay max \
        -group_path_count [llength $ends] -endpoint_path_count 1]
}

set rows {}
foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    lappend rows [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set rows [lsort -real -index 0 $rows]

puts ""
puts "Adder stage at the slow corner, setup slack in ns"
puts ""
puts [format "  %-8s %-36s %s" slack startpoint endpoint]
foreach row $rows {
    puts [format "  %8.3f %-36s %s" {*}$row]
}
puts ""
if {[llength $rows]} {
    report_checks -from $starts -to $ends -path_delay max -fields {slew cap fanout} -digits 3
}
puts "Measured in [expr {[clock seconds] - $started}] s on $threads threads"
puts ""

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------
if {![llength $rows]} {
    verdict adder_stage 0 "no timed path from [llength $starts] old_q and power_q registers to [llength $ends] sum_q registers"
} else {
    set worst [lindex $rows 0]
    set below 0
    foreach row $rows {
        if {[lindex $row 0] < $min_slack} {
            incr below
        }
    }
    verdict adder_stage [expr {[lindex $worst 0] >= $min_slack}] \
        [format "worst slack %.3f ns into %s, %d of %d sum_q endpoints below %.2f ns" \
            [lindex $worst 0] [lindex $worst 2] $below [llength $ends] $min_slack]
}
verdict endpoints [expr {[llength $rows] == [llength $ends]}] \
    "[llength $rows] of [llength $ends] sum_q registers reached from [llength $starts] old_q and power_q registers"

finish
