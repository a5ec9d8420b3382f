`verilator_config
// =============================================================================
// lint.vlt
// Lint waivers for the kit's memory models
// =============================================================================

lint_off -file "*/sg13g2_sram/verilog/*"
