`verilator_config
lint_off -file "*/sg13g2_sram/*"
lint_off -rule DECLFILENAME -file "*/tests/unit/host/*"
