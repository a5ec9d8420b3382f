// =============================================================================
// lint.vlt
// Lint waivers for the kit's memory models
// =============================================================================

`verilator_config

lint_off -file "*/sg13g2_sram/verilog/*"
