# ==============================================================================
# write_netlists.tcl
# Placed or synthesized netlist written for the checks
# ==============================================================================

source flow/settings.tcl

set source_file $::env(NETLIST_SOURCE)
set full_file   $::env(NETLIST_FULL)
set func_file   $::env(NETLIST_FUNC)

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

# Free spare cells that NETLIST_SPARES names are taken out too, their tie
# cells aside, which may still give a used spare a constant. A free spare
# flip-flop sits in a scan chain, and eqcheck refuses a register pin that
# rests on a register without a partner, so the scan input that it fed is
# tied low in the copy; with scan_en held 0 nothing reads it.
if {[info exists ::env(NETLIST_SPARES)] && $::env(NETLIST_SPARES) ne ""} {
    lassign $tie_low tie_cell tie_pin
    set low ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tie_cell} {
            set low [[$inst findITerm $tie_pin] getNet]
            break
        }
    }
    set spares 0
    set orphans {}
    foreach inst [$block getInsts] {
        if {![string match $::env(NETLIST_SPARES) [$inst getName]] ||
            [string match *tie* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend orphans [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        incr spares
    }
    foreach net $orphans {
        foreach iterm [$net getITerms] {
            if {$low eq "" || $low eq "NULL"} {
                error "no $tie_cell to tie the loads of [$net getName]"
            }
            $iterm disconnect
            $iterm connect $low
        }
    }
    puts "functional copy: $spares free spare cells taken out, [llength $orphans] of their nets tied low"
}
write_verilog $func_file
