// =============================================================================
// aberdovey.sv
// Aberdovey-TDC chip top with pad ring
// =============================================================================

module aberdovey (
  input  logic [9:0] adc0_data,
  input  logic [9:0] adc1_data,
  input  logic [9:0] adc2_data,
  input  logic [9:0] adc3_data,
  input  logic [9:0] adc4_data,
  input  logic       adc_clk,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       jtag_tck,
  input  logic       jtag_tms,
  input  logic       jtag_tdi,
  output logic       jtag_tdo,
  input  logic       jtag_trst_n,
  output logic [7:0] status
);

  // ===========================================================================
  // Pad ring
  // ===========================================================================

  logic [4:0][9:0] adc_sample;
  logic            adc_clk_core;
  logic            clk_core;
  logic            rst_n_pad;
  logic            sclk_pad;
  logic            cs_n_pad;
  logic            mosi_pad;
  logic            miso_core;
  logic            tck;
  logic            tms;
  logic            tdi;
  logic            tdo;
  logic            tdo_en;
  logic            trst_n_pad;
  logic [7:0]      status_pad;

  // ADC data
  for (genvar i = 0; i < 10; i++) begin : g_pad_adc0_data
    sg13g2_IOPadIn u_pad (
      .pad (adc0_data[i]),
      .p2c (adc_sample[0][i])
    );
  end

  for (genvar i = 0; i < 10; i++) begin : g_pad_adc1_data
    sg13g2_IOPadIn u_pad (
      .pad (adc1_data[i]),
      .p2c (adc_sample[1][i])
    );
  end

  for (genvar i = 0; i < 10; i++) begin : g_pad_adc2_data
    sg13g2_IOPadIn u_pad (
      .pad (adc2_data[i]),
      .p2c (adc_sample[2][i])
    );
  end

  for (genvar i = 0; i < 10; i++) begin : g_pad_adc3_data
    sg13g2_IOPadIn u_pad (
      .pad (adc3_data[i]),
      .p2c (adc_sample[3][i])
    );
  end

  for (genvar i = 0; i < 10; i++) begin : g_pad_adc4_data
    sg13g2_IOPadIn u_pad (
      .pad (adc4_data[i]),
      .p2c (adc_sample[4][i])
    );
  end

  // Clocks and reset
  sg13g2_IOPadIn u_pad_adc_clk (
    .pad (adc_clk),
    .p2c (adc_clk_core)
  );

  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_pad)
  );

  // SPI
  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (sclk_pad)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (cs_n_pad)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (mosi_pad)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (miso_core)
  );

  // TAP
  sg13g2_IOPadIn u_pad_jtag_tck (
    .pad (jtag_tck),
    .p2c (tck)
  );

  sg13g2_IOPadIn u_pad_jtag_tms (
    .pad (jtag_tms),
    .p2c (tms)
  );

  sg13g2_IOPadIn u_pad_jtag_tdi (
    .pad (jtag_tdi),
    .p2c (tdi)
  );

  sg13g2_IOPadTriOut16mA u_pad_jtag_tdo (
    .pad    (jtag_tdo),
    .c2p    (tdo),
    .c2p_en (tdo_en)
  );

  sg13g2_IOPadIn u_pad_jtag_trst_n (
    .pad (jtag_trst_n),
    .p2c (trst_n_pad)
  );

  // Status
  for (genvar i = 0; i < 8; i++) begin : g_pad_status
    sg13g2_IOPadOut16mA u_pad (
      .pad (status[i]),
      .c2p (status_pad[i])
    );
  end

  // Supply pads
  // Their pins are supply pins, which the ring joins by abutment, so they
  // have no connections here and are kept by attribute.
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

  // ===========================================================================
  // Resets and test control
  // ===========================================================================

  logic core_rst_n;
  logic adc_rst_n;
  logic tck_rst_n;
  logic tck_core_rst_n;
  logic test_mode;
  logic scan_shift;

  reset_ctrl u_reset (
    .clk        (clk_core),
    .adc_clk    (adc_clk_core),
    .tck        (tck),
    .rst_n_pad  (rst_n_pad),
    .trst_n_pad (trst_n_pad),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n),
    .adc_rst_n  (adc_rst_n),
    .tck_rst_n      (tck_rst_n),
    .tck_core_rst_n (tck_core_rst_n)
  );

  // Scan enable enters on adc0_data[9] in test_mode
  scan_gate u_scan_en (
    .test_mode (test_mode),
    .pin       (adc_sample[0][9]),
    .scan_en   (scan_shift)
  );

  // Scan outputs replace the status pins in test_mode. The scan inputs of
  // the muxes are tied low here and rewired by the scan stitch.
  logic [7:0] status_core;

  for (genvar i = 0; i < 8; i++) begin : g_scan_out
    scan_mux u_scan_mux (
      .functional (status_core[i]),
      .scan       (1'b0),
      .select     (test_mode),
      .out        (status_pad[i])
    );
  end

  // ===========================================================================
  // Sample path
  // ===========================================================================

  logic                run_req;
  logic                run_wr_en;
  logic                run_wr_ack;
  logic                run_start;
  logic                run_busy;

  logic [4:0]          fifo_pop;
  logic [4:0]          fifo_empty;
  logic [4:0][9:0]     fifo_data;

  run_enable_sync u_run_sync (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .adc_clk    (adc_clk_core),
    .adc_rst_n  (adc_rst_n),
    .run_req    (run_req),
    .run_wr_en  (run_wr_en),
    .run_wr_ack (run_wr_ack)
  );

  for (genvar i = 0; i < 5; i++) begin : g_adc
    adc_rx u_adc_rx (
      .adc_clk   (adc_clk_core),
      .adc_rst_n (adc_rst_n),
      .pad_data  (adc_sample[i]),
      .wr_en     (run_wr_en),
      .clk       (clk_core),
      .rst_n     (core_rst_n),
      .rd_en     (fifo_pop[i]),
      .rd_empty  (fifo_empty[i]),
      .rd_data   (fifo_data[i])
    );
  end

  // ===========================================================================
  // CFD channels
  // ===========================================================================

  logic [31:0]         gate_start;
  logic [31:0]         gate_end;
  logic [4:0]          bin_shift;
  logic [3:0]          cfd_delay;
  logic [3:0]          cfd_atten;
  logic [4:0][9:0]     threshold;
  logic [4:0][9:0]     baseline;

  logic [4:0]          hit_valid;
  logic [4:0][43:0]    hit_ts;
  logic [4:0][43:0]    hit_wm;
  logic [4:0]          hit_eor;

  for (genvar i = 0; i < 5; i++) begin : g_cfd
    cfd_channel u_cfd (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .scan_en    (scan_shift),
      .run_start  (run_start),
      .run_busy   (run_busy),
      .run_wr_ack (run_wr_ack),
      .fifo_empty (fifo_empty[i]),
      .fifo_data  (fifo_data[i]),
      .fifo_pop   (fifo_pop[i]),
      .baseline   (baseline[i]),
      .threshold  (threshold[i]),
      .delay      (cfd_delay),
      .atten      (cfd_atten),
      .hit_valid  (hit_valid[i]),
      .hit_ts     (hit_ts[i]),
      .wm         (hit_wm[i]),
      .eor        (hit_eor[i])
    );
  end

  // ===========================================================================
  // Sorter, gate unit and histogram
  // ===========================================================================

  logic [3:0]          sort_lost;
  logic                pos_valid;
  logic [1:0]          pos_ch;
  logic [43:0]         pos_ts;
  logic                pos_ready;
  logic [43:0]         pos_wm;
  logic                pos_eor;

  merge_sorter u_sorter (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_shift),
    .run_start (run_start),
    .in_valid  (hit_valid[4:1]),
    .in_ts     (hit_ts[4:1]),
    .in_wm     (hit_wm[4:1]),
    .in_eor    (hit_eor[4:1]),
    .in_lost   (sort_lost),
    .out_valid (pos_valid),
    .out_ch    (pos_ch),
    .out_ts    (pos_ts),
    .out_ready (pos_ready),
    .out_wm    (pos_wm),
    .out_eor   (pos_eor)
  );

  // BIST bus
  logic                bist_en;
  logic                bist_men;
  logic                bist_wen;
  logic                bist_ren;
  logic [8:0]          bist_addr;
  logic                bist_wdata_even;
  logic                bist_wdata_odd;
  logic                bist_check;
  logic                bist_expect_even;
  logic                bist_expect_odd;
  logic                bist_clear;
  logic [9:0]          bist_fail;

  logic                muon_lost;
  logic                hist_valid;
  logic [1:0]          hist_ch;
  logic [10:0]         hist_bin;
  logic                hist_ready;
  logic                ev_accepted;
  logic                ev_pileup;
  logic                ev_eor;
  logic                ev_overflow;
  logic                bin_overflow;
  logic                gate_drained;

  gate_unit u_gate (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_shift       (scan_shift),
    .run_start        (run_start),
    .gate_start       (gate_start),
    .gate_end         (gate_end),
    .bin_shift        (bin_shift),
    .muon_valid       (hit_valid[0]),
    .muon_ts          (hit_ts[0]),
    .muon_wm          (hit_wm[0]),
    .muon_eor         (hit_eor[0]),
    .muon_lost        (muon_lost),
    .pos_valid        (pos_valid),
    .pos_ch           (pos_ch),
    .pos_ts           (pos_ts),
    .pos_ready        (pos_ready),
    .pos_wm           (pos_wm),
    .pos_eor          (pos_eor),
    .hist_valid       (hist_valid),
    .hist_ch          (hist_ch),
    .hist_bin         (hist_bin),
    .hist_ready       (hist_ready),
    .ev_accepted      (ev_accepted),
    .ev_pileup        (ev_pileup),
    .ev_eor           (ev_eor),
    .ev_overflow      (ev_overflow),
    .bin_overflow     (bin_overflow),
    .drained          (gate_drained),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_wdata_even  (bist_wdata_even),
    .bist_wdata_odd   (bist_wdata_odd),
    .bist_check       (bist_check),
    .bist_expect_even (bist_expect_even),
    .bist_expect_odd  (bist_expect_odd),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[9:8])
  );

  logic                hit_binned;
  logic                clear_start;
  logic                clear_busy;
  logic                hist_rd_req;
  logic [1:0]          hist_rd_ch;
  logic [10:0]         hist_rd_bin;
  logic                hist_rd_valid;
  logic [31:0]         hist_rd_count;
  logic                hist_busy;

  histogram u_hist (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_shift       (scan_shift),
    .hit_valid        (hist_valid),
    .hit_ch           (hist_ch),
    .hit_bin          (hist_bin),
    .hit_ready        (hist_ready),
    .hit_binned       (hit_binned),
    .clear_start      (clear_start),
    .clear_busy       (clear_busy),
    .rd_req           (hist_rd_req),
    .rd_ch            (hist_rd_ch),
    .rd_bin           (hist_rd_bin),
    .rd_valid         (hist_rd_valid),
    .rd_count         (hist_rd_count),
    .busy             (hist_busy),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_wdata_even  (bist_wdata_even),
    .bist_wdata_odd   (bist_wdata_odd),
    .bist_check       (bist_check),
    .bist_expect_even (bist_expect_even),
    .bist_expect_odd  (bist_expect_odd),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[7:0])
  );

  // ===========================================================================
  // Memory BIST
  // ===========================================================================

  logic mbist_start;
  logic mbist_active;
  logic mbist_done;
  logic mbist_req;
  logic mbist_ack;
  logic mbist_refused;

  mbist_ctrl u_mbist (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .start            (mbist_start),
    .active           (mbist_active),
    .done             (mbist_done),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_wdata_even  (bist_wdata_even),
    .bist_wdata_odd   (bist_wdata_odd),
    .bist_check       (bist_check),
    .bist_expect_even (bist_expect_even),
    .bist_expect_odd  (bist_expect_odd),
    .bist_clear       (bist_clear)
  );

  // ===========================================================================
  // SPI and registers
  // ===========================================================================

  // run_active has no load outside the register file, whose status it feeds
  // verilator lint_off UNUSEDSIGNAL
  logic        run_active;
  // verilator lint_on UNUSEDSIGNAL

  logic        bus_wr;
  logic        bus_rd;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_rvalid;
  logic [31:0] bus_rdata;

  spi_slave u_spi (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .sclk       (sclk_pad),
    .cs_n       (cs_n_pad),
    .mosi       (mosi_pad),
    .miso       (miso_core),
    .bus_wr     (bus_wr),
    .bus_rd     (bus_rd),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_rvalid (bus_rvalid),
    .bus_rdata  (bus_rdata)
  );

  reg_file u_regs (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_shift),
    .bus_wr        (bus_wr),
    .bus_rd        (bus_rd),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_rvalid    (bus_rvalid),
    .bus_rdata     (bus_rdata),
    .gate_start    (gate_start),
    .gate_end      (gate_end),
    .bin_shift     (bin_shift),
    .cfd_delay     (cfd_delay),
    .cfd_atten     (cfd_atten),
    .threshold     (threshold),
    .baseline      (baseline),
    .run_start     (run_start),
    .run_req       (run_req),
    .run_active    (run_active),
    .run_busy      (run_busy),
    .gate_drained  (gate_drained),
    .hist_busy     (hist_busy),
    .hit_found     (hit_valid),
    .hit_lost      ({sort_lost, muon_lost}),
    .ev_accepted   (ev_accepted),
    .ev_pileup     (ev_pileup),
    .ev_eor        (ev_eor),
    .ev_overflow   (ev_overflow),
    .bin_overflow  (bin_overflow),
    .hit_binned    (hit_binned),
    .clear_start   (clear_start),
    .clear_busy    (clear_busy),
    .hist_rd_req   (hist_rd_req),
    .hist_rd_ch    (hist_rd_ch),
    .hist_rd_bin   (hist_rd_bin),
    .hist_rd_valid (hist_rd_valid),
    .hist_rd_count (hist_rd_count),
    .mbist_req_tck (mbist_req),
    .mbist_ack     (mbist_ack),
    .mbist_start   (mbist_start),
    .mbist_active  (mbist_active),
    .mbist_done    (mbist_done),
    .mbist_fail    (bist_fail),
    .mbist_refused (mbist_refused),
    .status        (status_core)
  );

  // ===========================================================================
  // TAP
  // ===========================================================================

  jtag_tap u_tap (
    .tck           (tck),
    .tck_rst_n     (tck_rst_n),
    .core_rst_n    (tck_core_rst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .test_mode     (test_mode),
    .mbist_req     (mbist_req),
    .mbist_ack     (mbist_ack),
    .mbist_active  (mbist_active),
    .mbist_done    (mbist_done),
    .mbist_refused (mbist_refused),
    .mbist_fail    (bist_fail)
  );

endmodule
