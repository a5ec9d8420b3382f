# ==============================================================================
# kilmar_css_interfaces.sdc
# Port budgets, crossings and derates of both modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Derates and limits
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The Liberty's slew limits end at the pins of the driving cells and never
# reach a port, so the outputs carry a limit of their own. At 0.75 ns with
# the load of 10 fF, the chip's wire from the edge keeps most of the cells'
# 2.5 ns at the slow corner.
set_max_transition 0.75 [all_outputs]

source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk_sample]
set fabric_clock [at_mean_arrival clk_fabric]

# ------------------------------------------------------------------------------
# Sample interface (clk_sample)
# ------------------------------------------------------------------------------
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_pps}]
set_input_delay {*}$sample_clock -max 3.1 $sample_inputs
set_input_delay {*}$sample_clock -min 0.0 $sample_inputs

# ------------------------------------------------------------------------------
# AHB-Lite slave and interrupt (clk_fabric)
# ------------------------------------------------------------------------------
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                           ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_clock -max 4.5 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0.0 $ahb_inputs

set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fabric_clock -max 5.0 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0.0 $fabric_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Chain 31 shifts on clk_fabric, the others on clk_sample, as the flow
# stitches them.
set scan_inputs(clk_sample)  {}
set scan_outputs(clk_sample) {}
set scan_inputs(clk_fabric)  {}
set scan_outputs(clk_fabric) {}
for {set chain 0} {$chain < 32} {incr chain} {
    set clock [expr {$chain == 31 ? "clk_fabric" : "clk_sample"}]
    lappend scan_inputs($clock)  "scan_in\[$chain\]"
    lappend scan_outputs($clock) "scan_out\[$chain\]"
}

set_input_delay  {*}$sample_clock -max 2.0 [get_ports $scan_inputs(clk_sample)]
set_input_delay  {*}$sample_clock -min 0.0 [get_ports $scan_inputs(clk_sample)]
set_output_delay {*}$sample_clock -max 2.0 [get_ports $scan_outputs(clk_sample)]
set_output_delay {*}$sample_clock -min 0.0 [get_ports $scan_outputs(clk_sample)]

set_input_delay  {*}$fabric_clock -max 2.0 [get_ports $scan_inputs(clk_fabric)]
set_input_delay  {*}$fabric_clock -min 0.0 [get_ports $scan_inputs(clk_fabric)]
set_output_delay {*}$fabric_clock -max 2.0 [get_ports $scan_outputs(clk_fabric)]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports $scan_outputs(clk_fabric)]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Both resets are asynchronous to both clocks. They are asserted at once and
# released through two-flop synchronizers, so only their spread within one
# sample period matters and hold has no meaning.
set reset_inputs [get_ports {rst_sample_n rst_fabric_n}]
set_max_delay 7.8 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------------------
# Crossings between clk_sample and clk_fabric
# ------------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing goes through synchronizers,
# toggle handshakes or the Gray-coded word FIFO, which need the skew between
# bits held below one sample period, and nothing of hold.
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
