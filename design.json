{
  "top": "aberdovey",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/scan_mux.sv",
    "rtl/scan_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/reset_ctrl.sv",
    "rtl/run_enable_sync.sv",
    "rtl/adc_rx.sv",
    "rtl/cfd_shaper.sv",
    "rtl/cfd_divider.sv",
    "rtl/cfd_channel.sv",
    "rtl/sort_fifo.sv",
    "rtl/sort_head.sv",
    "rtl/sort_node.sv",
    "rtl/merge_sorter.sv",
    "rtl/gate_events.sv",
    "rtl/gate_ring.sv",
    "rtl/gate_unit.sv",
    "rtl/hist_tile.sv",
    "rtl/histogram.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/jtag_tap.sv",
    "rtl/aberdovey.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "adc_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "jtag_tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "jtag_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "aberdovey_tb",
    "files": [
      "model/tdc_model_pkg.sv",
      "tb/adc_source.sv",
      "tb/spi_master.sv",
      "tb/jtag_master.sv",
      "tb/aberdovey_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=gates",
      "+test=drain",
      "+test=mbist",
      "+test=mbist_fault +fault_mems=0123456789",
      "+test=mbist_reset",
      "+test=reset_core",
      "+test=mbist_tap_reset",
      "+test=mbist_power_up +verilator+rand+reset+2",
      "+test=clear_busy",
      "+test=mbist_scan_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": ["model/tdc_model_pkg.sv"],
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
