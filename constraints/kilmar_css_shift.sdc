# ==============================================================================
# kilmar_css_shift.sdc
# Scan shift mode constraints of kilmar_css
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk_sample -period 40.0 [get_ports clk_sample]
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]

set_clock_uncertainty -setup 0.25 [get_clocks clk_sample]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fabric]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_sample clk_fabric}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift selects the scan path and makes clock gates and reset synchronizers
# transparent.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/kilmar_css_interfaces.sdc
