// =============================================================================
// scan_enable_tb.f
// Sources of the scan enable testbench beside the RTL
// =============================================================================

${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
tb/models/sram_macro_model.sv
tests/scan/scan_enable_tb.sv
