--timescale 1ns/1ps
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/clock_gate.sv
rtl/sync_cell.sv
rtl/spi_slave.sv
rtl/reg_file.sv
rtl/jtag_tap.sv
tests/unit/regs_tb.sv
