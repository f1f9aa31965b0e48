--timescale 1ns/1ps
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/clock_gate.sv
rtl/sram_512x64.sv
rtl/hist_tile.sv
rtl/histogram.sv
tb/models/sram_macro_model.sv
tests/unit/hist_tb.sv
