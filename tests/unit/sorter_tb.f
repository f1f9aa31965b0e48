--timescale 1ns/1ps
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/clock_gate.sv
rtl/sort_fifo.sv
rtl/sort_head.sv
rtl/sort_node.sv
rtl/merge_sorter.sv
tests/unit/sorter_tb.sv
