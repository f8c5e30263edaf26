`verilator_config
// The kit's SRAM models are linted by their owners, not here.
lint_off -file "*/sg13g2_sram/verilog/*"
