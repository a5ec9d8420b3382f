# ==============================================================================
# synth_spare_piece.tcl
# ECO piece synthesis onto spare cell types
# ==============================================================================

source flow/settings.tcl

set top       $::env(PIECE_TOP)
set source    $::env(PIECE_SOURCE)
set netlist   $::env(PIECE_NETLIST)
set period    $::env(PIECE_PERIOD)
set masters   $::env(PIECE_MASTERS)
set fanout    $::env(PIECE_MAX_FANOUT)

set_thread_count 4
read_lef $tech_lef
read_liberty [lindex $slow_libs 0]

# Only the masters that the layout holds as spares may be used. The tie cells
# are barred too: a constant must come from a tie net of the layout.
set_dont_use *
unset_dont_use $masters
set_design_rules -same_polarity
set_port_buffer -none

read_rtl -top $top $source
link_design $top

# The library's fan-out limit holds on the piece's own nets, so a select that
# reaches every bit of a word is buffered here, by spare buffers.
set_max_fanout $fanout [current_design]

synthesize -effort medium -period $period
report_results > [file rootname $netlist].rpt
report_cell_usage >> [file rootname $netlist].rpt
write_netlist $netlist
