# ==============================================================================
# pin_wrong_side.tcl
# Bad settings: sample port expected on the east edge
# ==============================================================================

source flow/settings.tcl

set pin_edges {
    east    {smp_valid smp_i[*] smp_q[*] smp_pps}
    east    {ahb_* irq}
    south   {clk_sample clk_fabric rst_sample_n rst_fabric_n scan_en scan_mode scan_in[*] scan_out[*]}
}
