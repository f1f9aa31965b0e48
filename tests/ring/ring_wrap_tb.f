// =============================================================================
// ring_wrap_tb.f
// Sources of the ring wrap bench beside the design
// =============================================================================

${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
tb/models/sram_macro_model.sv
model/tdc_model_pkg.sv
tb/adc_source.sv
tb/spi_master.sv
+incdir+.
tests/ring/ring_wrap_tb.sv
