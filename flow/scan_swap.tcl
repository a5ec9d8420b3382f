# ==============================================================================
# scan_swap.tcl
# Every flip-flop replaced by its scan twin
# ==============================================================================

source flow/common.tcl

load_views
read_db $::env(FLOORPLAN_DB)
set_thread_count $thread_count
run_hook scan_swap

# The kit's scan_replace crashes once a grid exists and the router has no
# scan commands, so the swap is done on the database before the grid.
set db [ord::get_db]
set enable_port [[block] findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create [block] scan_en]
    $enable_port connect $enable
}

set flops {}
foreach inst [[block] getInsts] {
    if {[dict exists $scan_flops [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped [dict create]
foreach inst $flops {
    set name [$inst getName]
    set plain [[$inst getMaster] getName]
    set twin_master [$db findMaster [dict get $scan_flops $plain]]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create [block] $twin_master $name]
    foreach {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    dict incr swapped $plain
}

set handle [open $reports/scan_swap.rpt w]
dict for {plain count} $swapped {
    puts $handle [format "%-20s -> %-20s %6d" $plain [dict get $scan_flops $plain] $count]
}
puts $handle [format "%-44s %6d" total [llength $flops]]
close $handle

write_outputs 2_2_scan
