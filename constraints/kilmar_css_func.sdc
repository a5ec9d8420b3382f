# ==============================================================================
# kilmar_css_func.sdc
# Functional mode constraints of kilmar_css
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk_sample -period 7.8125 [get_ports clk_sample]
create_clock -name clk_fabric -period 10.0   [get_ports clk_fabric]

set_clock_uncertainty -setup 0.25 [get_clocks clk_sample]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fabric]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_sample clk_fabric}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode holds the scan path and the test enables off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/kilmar_css_interfaces.sdc

# ------------------------------------------------------------------------------
# Ionogram adder stage
# ------------------------------------------------------------------------------
set adder_inputs  [get_cells {u_ionogram.old_q* u_ionogram.power_q*}]
set adder_outputs [get_cells {u_ionogram.sum_q*}]
# The adder stage of the ionogram's accumulation keeps 3 ns of the period for
# the leaky accumulation that is to follow, so its paths are held to the
# period less 3 ns.
set_max_delay 4.8 -from $adder_inputs -to $adder_outputs
