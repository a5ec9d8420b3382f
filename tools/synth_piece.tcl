# ==============================================================================
# synth_piece.tcl
# Synthesis of one ECO piece with gatesyn
# ==============================================================================

source flow/settings.tcl

set top       $::env(PIECE_TOP)
set source    $::env(PIECE_SOURCE)
set netlist   $::env(PIECE_NETLIST)
set period    $::env(PIECE_PERIOD)

set_thread_count 4
read_lef $tech_lef
read_liberty [lindex $slow_libs 0]
set_dont_use $dont_use_cells
set_tie_cells -low $tie_low -high $tie_high
set_design_rules -same_polarity
set_port_buffer -none

read_rtl -top $top $source
link_design $top

# The period stands for the whole piece; ports take a fifth of it each.
synthesize -effort medium -period $period
report_results > [file rootname $netlist].rpt
write_netlist $netlist
