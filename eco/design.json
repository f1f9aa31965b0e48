{
  "top": "aberdovey",
  "files": [
    "build/eco/rtl/sync_cell.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/scan_mux.sv",
    "build/eco/rtl/scan_gate.sv",
    "build/eco/rtl/sram_512x64.sv",
    "build/eco/rtl/reset_ctrl.sv",
    "build/eco/rtl/run_enable_sync.sv",
    "build/eco/rtl/adc_rx.sv",
    "build/eco/rtl/cfd_shaper.sv",
    "build/eco/rtl/cfd_divider.sv",
    "build/eco/rtl/cfd_channel.sv",
    "build/eco/rtl/sort_fifo.sv",
    "build/eco/rtl/sort_head.sv",
    "build/eco/rtl/sort_node.sv",
    "build/eco/rtl/merge_sorter.sv",
    "build/eco/rtl/gate_events.sv",
    "build/eco/rtl/gate_ring.sv",
    "build/eco/rtl/gate_unit.sv",
    "build/eco/rtl/hist_tile.sv",
    "build/eco/rtl/histogram.sv",
    "build/eco/rtl/mbist_ctrl.sv",
    "build/eco/rtl/spi_slave.sv",
    "build/eco/rtl/reg_file.sv",
    "build/eco/rtl/jtag_tap.sv",
    "build/eco/rtl/aberdovey.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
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
      "build/eco/tb/adc_source.sv",
      "build/eco/tb/spi_master.sv",
      "build/eco/tb/jtag_master.sv",
      "build/eco/tb/aberdovey_tb.sv"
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
