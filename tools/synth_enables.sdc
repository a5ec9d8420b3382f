# ==============================================================================
# synth_enables.sdc
# Port timing that lets gatesyn gate register enables
# ==============================================================================

# gatesyn keeps the multiplexer of any enable that lies on an untimed path or
# on a path under an exception, and it follows the reset ports and scan_mode
# through the clear pins into nearly every enable. Synthesis alone therefore
# times the reset ports from their own clocks instead of by the maximum delay
# of the constraints, and scan_mode and scan_en from clk_sample. The budgets
# stay at about one period. The fabric domain's enables still see scan_mode
# as a crossing from clk_sample and keep their multiplexers.

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
set reset_inputs [get_ports {rst_sample_n rst_fabric_n}]
unset_path_exceptions -from $reset_inputs
set_input_delay 0.0 -clock clk_sample [get_ports rst_sample_n]
set_input_delay 0.0 -clock clk_fabric [get_ports rst_fabric_n]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------
set_input_delay 0.0 -clock clk_sample [get_ports {scan_mode scan_en}]
