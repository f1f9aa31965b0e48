--timescale 1ns/1ps
rtl/sram_512x64.sv
rtl/mbist_ctrl.sv
tb/models/sram_macro_model.sv
tests/unit/mbist_tb.sv
