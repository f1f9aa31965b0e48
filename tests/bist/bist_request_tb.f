// =============================================================================
// bist_request_tb.f
// Sources of the BIST request bench beside the design
// =============================================================================

${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
tb/models/sram_macro_model.sv
tb/spi_master.sv
tb/jtag_master.sv
+incdir+.
tests/bist/bist_request_tb.sv
