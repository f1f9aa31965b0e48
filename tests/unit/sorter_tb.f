--timescale 1ns/1ps
rtl/sort_fifo.sv
rtl/sort_head.sv
rtl/sort_node.sv
rtl/merge_sorter.sv
tests/unit/sorter_tb.sv
