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
write_verilog $func_file
