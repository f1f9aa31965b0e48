${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/sync_cell.sv
rtl/scan_mux.sv
rtl/clock_gate.sv
rtl/reset_ctrl.sv
rtl/run_enable_sync.sv
rtl/adc_rx.sv
rtl/cfd_shaper.sv
rtl/cfd_divider.sv
rtl/cfd_channel.sv
tests/unit/cfd_tb.sv
