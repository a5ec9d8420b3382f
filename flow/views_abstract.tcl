# ==============================================================================
# views_abstract.tcl
# LEF abstract and netlists of the routed block
# ==============================================================================

source flow/views_common.tcl

load_lefs
load_layout

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Each layer that the block wires on is closed over the whole outline, so the
# chip reaches the block only at its pins and routes over it on TopMetal2.
set lef_file $handoff_dir/kilmar_css.lef
write_abstract_lef -bloat_occupied_layers $lef_file
mark_generated $lef_file "#"

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# The logical netlist leaves out the fillers, which have supply pins only;
# the full one keeps every cell and its supply connections for LVS.
set fillers {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fillers} {
        lappend fillers [$master getName]
    }
}
write_verilog -remove_cells $fillers $handoff_dir/kilmar_css.v
write_verilog -include_pwr_gnd $handoff_dir/kilmar_css_pg.v
