--timescale 1ns/1ps
rtl/sram_512x64.sv
rtl/hist_tile.sv
rtl/histogram.sv
tb/models/sram_macro_model.sv
tests/unit/hist_tb.sv
