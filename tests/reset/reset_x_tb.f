// =============================================================================
// reset_x_tb.f
// Sources of the reset testbench beside the design
// =============================================================================

${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
tb/models/sram_macro_model.sv
tests/reset/reset_x_tb.sv
