# ==============================================================================
# write_netlists.tcl
# Placed or synthesized netlist written for the checks
# ==============================================================================

source flow/settings.tcl

set source_file $::env(NETLIST_SOURCE)
set full_file   $::env(NETLIST_FULL)
set func_file   $::env(NETLIST_FUNC)
set spares_file [expr {[info exists ::env(NETLIST_SPARES)] ? $::env(NETLIST_SPARES) : ""}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}

if {[string match *.odb $source_file]} {
    read_db $source_file
} else {
    read_verilog $source_file
    link_design $top
}
set block [[[ord::get_db] getChip] getBlock]

if {$full_file ne ""} {
    write_verilog $full_file
}

# Functional copy
# The scan outputs are taken off, since the RTL ties them low and the
# equivalence reference has them removed. Their drivers stay as unread logic.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 32} {
    error "expected 32 scan_out ports, found $removed"
}
if {$spares_file ne ""} {
    write_verilog $spares_file
}

# Spare cells
# The spare flip-flops stand in the scan chains, and their outputs reach only
# the next flip-flop's scan data, which scan_en at 0 leaves unread. They have
# no partner in the synthesized netlist for the paired proof, so the
# functional copy leaves them out and joins each chain across them; the job
# spares_place proves the copy with them equal to this one.
set spare_pattern {^spare_(c\d+_\d+|pool_(iono|host)_\d+)_}
set spares 0
foreach inst [$block getInsts] {
    if {![regexp $spare_pattern [$inst getName]]} continue
    set q [$inst findITerm Q]
    if {$q ne "NULL" && [$q getNet] ne "NULL"} {
        set scan_net [[$inst findITerm SCD] getNet]
        foreach iterm [[$q getNet] getITerms] {
            if {$iterm eq $q} continue
            $iterm disconnect
            $iterm connect $scan_net
        }
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$iterm getNet]
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $nets] {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    incr spares
}
puts "functional copy: $spares spare cells left out"
write_verilog $func_file
