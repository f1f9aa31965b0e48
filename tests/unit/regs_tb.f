--timescale 1ns/1ps
rtl/sync_cell.sv
rtl/spi_slave.sv
rtl/reg_file.sv
rtl/jtag_tap.sv
tests/unit/regs_tb.sv
