// =============================================================================
// regs_tb.sv
// SPI, register file and TAP unit testbench
// =============================================================================

`timescale 1ns / 1ps

module regs_tb;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  localparam real CLK_HALF = 4.1665;
  localparam real TCK_HALF = 50.0;

  logic clk;
  logic rst_n;
  logic tck = 1'b0;
  logic tck_rst_n;

  real clk_half = CLK_HALF;

  always #(clk_half) clk = ~clk;

  // ===========================================================================
  // Pins and unit stand-ins
  // ===========================================================================

  logic sclk = 1'b0;
  logic cs_n = 1'b1;
  logic mosi = 1'b0;
  logic miso;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic test_mode;

  logic        bus_wr;
  logic        bus_rd;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_rvalid;
  logic [31:0] bus_rdata;

  logic [31:0]     gate_start;
  logic [31:0]     gate_end;
  logic [4:0]      bin_shift;
  logic [3:0]      cfd_delay;
  logic [3:0]      cfd_atten;
  logic [4:0][9:0] threshold;
  logic [4:0][9:0] baseline;

  logic run_start;
  logic run_req;
  logic run_active;
  logic run_busy;
  logic gate_drained;
  logic hist_busy = 1'b0;

  logic [4:0] hit_found = '0;
  logic [4:0] hit_lost = '0;
  logic       ev_accepted = 1'b0;
  logic       ev_pileup = 1'b0;
  logic       ev_eor = 1'b0;
  logic       ev_overflow = 1'b0;
  logic       bin_overflow = 1'b0;
  logic       hit_binned = 1'b0;

  logic        clear_start;
  logic        clear_busy;
  logic        hist_rd_req;
  logic [1:0]  hist_rd_ch;
  logic [10:0] hist_rd_bin;
  logic        hist_rd_valid;
  logic [31:0] hist_rd_count;

  logic       mbist_req;
  logic       mbist_ack;
  logic       mbist_start;
  logic       mbist_active;
  logic       mbist_done;
  logic [9:0] mbist_fail;
  logic       mbist_refused;
  logic [7:0] status;

  // ===========================================================================
  // Units under test
  // ===========================================================================

  spi_slave u_spi (
    .clk        (clk),
    .rst_n      (rst_n),
    .sclk       (sclk),
    .cs_n       (cs_n),
    .mosi       (mosi),
    .miso       (miso),
    .bus_wr     (bus_wr),
    .bus_rd     (bus_rd),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_rvalid (bus_rvalid),
    .bus_rdata  (bus_rdata)
  );

  reg_file u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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
    .hit_found     (hit_found),
    .hit_lost      (hit_lost),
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
    .mbist_fail    (mbist_fail),
    .mbist_refused (mbist_refused),
    .status        (status)
  );

  jtag_tap u_tap (
    .tck           (tck),
    .tck_rst_n     (tck_rst_n),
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
    .mbist_fail    (mbist_fail)
  );

  // ===========================================================================
  // Histogram, BIST and drain stand-ins
  // ===========================================================================

  // Both last longer than the real units, so that refusals can be seen
  // over SPI while they run.
  localparam int CLEAR_CYCLES = 6000;
  localparam int BIST_CYCLES  = 12000;

  int         clear_count;
  int         read_delay;
  logic [1:0] read_ch;
  logic [10:0] read_bin;
  int         bist_count;
  logic [9:0] bist_fail_plan = '0;
  int         clear_starts;
  int         bist_starts;
  int         run_starts;

  function automatic logic [31:0] hist_value(input logic [1:0] ch, input logic [10:0] bin);
    return {ch, 3'b101, bin, 5'b0, bin} ^ 32'h1234_0000;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count   <= 0;
      clear_busy    <= 1'b0;
      read_delay    <= 0;
      hist_rd_valid <= 1'b0;
      bist_count    <= 0;
      mbist_active  <= 1'b0;
      mbist_done    <= 1'b0;
      mbist_fail    <= '0;
    end else begin
    hist_rd_valid <= 1'b0;

    if (clear_start) begin
      clear_count  <= CLEAR_CYCLES;
      clear_starts <= clear_starts + 1;
    end
    if (clear_count > 0) begin
      clear_count <= clear_count - 1;
    end
    clear_busy <= (clear_count > 1);

    if (hist_rd_req) begin
      read_delay <= 5;
      read_ch    <= hist_rd_ch;
      read_bin   <= hist_rd_bin;
    end else if (read_delay > 0) begin
      read_delay <= read_delay - 1;
      if (read_delay == 1) begin
        hist_rd_valid <= 1'b1;
        hist_rd_count <= hist_value(read_ch, read_bin);
      end
    end

    if (mbist_start) begin
      bist_count   <= BIST_CYCLES;
      bist_starts  <= bist_starts + 1;
      mbist_active <= 1'b1;
      mbist_done   <= 1'b0;
      mbist_fail   <= '0;
    end else if (bist_count > 0) begin
      bist_count <= bist_count - 1;
      if (bist_count == 1) begin
        mbist_active <= 1'b0;
        mbist_done   <= 1'b1;
        mbist_fail   <= bist_fail_plan;
      end
    end

    if (run_start) begin
      run_starts <= run_starts + 1;
    end
    end
  end

  // The drain stand-in keeps gate_drained high for a few cycles after a run
  // start, as stale end-of-run flags would, and raises it a fixed time after
  // run_req falls.
  int   drain_delay = 1000;
  int   drained_count;
  logic run_req_seen;

  always @(posedge clk) begin
    if (run_start) begin
      drained_count <= 6;
      run_req_seen  <= 1'b1;
    end else if (drained_count > 0) begin
      drained_count <= drained_count - 1;
      if (drained_count == 1) begin
        gate_drained <= 1'b0;
      end
    end else if (run_req_seen & ~run_req) begin
      drained_count <= -drain_delay;
      run_req_seen  <= 1'b0;
    end else if (drained_count < 0) begin
      drained_count <= drained_count + 1;
      if (drained_count == -1) begin
        gate_drained <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Checks that hold in every cycle
  // ===========================================================================

  int errors;
  int checks = 0;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // run_start is one cycle long and rises with run_busy
  assert property (@(posedge clk) disable iff (!rst_n) run_start |-> run_busy && !$past(run_busy));
  assert property (@(posedge clk) disable iff (!rst_n) run_start |=> !run_start);

  // run_busy never falls while the drain stand-in is not drained
  assert property (@(posedge clk) disable iff (!rst_n) $fell(run_busy) |-> $past(gate_drained, 2) && !$past(hist_busy, 2));

  // run_req stays up for the minimum run time
  int run_req_cycles;

  always @(posedge clk) begin
    if (run_req) begin
      run_req_cycles <= run_req_cycles + 1;
    end else begin
      run_req_cycles <= 0;
    end
    if (rst_n && $fell(run_req) && run_req_cycles < 63) begin
      fail($sformatf("run_req fell after %0d cycles", run_req_cycles));
    end
  end

  // Four-phase handshake order on the TAP side
  assert property (@(posedge tck) disable iff (!tck_rst_n) $rose(mbist_req) |-> !u_tap.mbist_ack_sync);

  // tdo_en only in the shift states
  always @(posedge tck) begin
    if (tdo_en && !(u_tap.state == 4'h4 || u_tap.state == 4'hB)) begin
      fail("tdo_en outside a shift state");
    end
  end

  // ===========================================================================
  // SPI master
  // ===========================================================================

  real  sclk_half = 50.0;
  logic miso_outside = 1'b0;

  task automatic spi_frame(input int bits, input logic [63:0] frame, output logic [31:0] data_in);
    logic [31:0] captured;
    captured = '0;
    cs_n = 1'b0;
    #(sclk_half);
    for (int i = 0; i < bits; i++) begin
      mosi = frame[63 - i];
      #(sclk_half);
      sclk = 1'b1;
      captured = {captured[30:0], miso};
      if (i < 32 && miso) begin
        miso_outside = 1'b1;
      end
      #(sclk_half);
      sclk = 1'b0;
    end
    #(sclk_half);
    cs_n = 1'b1;
    #(2 * sclk_half);
    data_in = captured;
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(56, {8'h02, address, data, 8'h00}, unused);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    spi_frame(64, {8'h03, address, 8'h00, 32'h0}, data);
  endtask

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, seen, expected));
    end
  endtask

  task automatic check_reg(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    spi_read(address, data);
    check($sformatf("register 0x%04h", address), data, expected);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ===========================================================================
  // TAP master
  // ===========================================================================

  task automatic tck_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    repeat (cycles) tck_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_tms();
    logic unused;
    repeat (5) tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through a shift of n bits back to Run-Test/Idle
  task automatic tap_shift(input logic is_ir, input int bits, input logic [31:0] data_out, output logic [31:0] data_in);
    logic bit_in;
    data_in = '0;
    tck_cycle(1'b1, 1'b0, bit_in);
    if (is_ir) begin
      tck_cycle(1'b1, 1'b0, bit_in);
    end
    tck_cycle(1'b0, 1'b0, bit_in);
    tck_cycle(1'b0, 1'b0, bit_in);
    for (int i = 0; i < bits; i++) begin
      tck_cycle(i == bits - 1, data_out[i], bit_in);
      data_in[i] = bit_in;
    end
    tck_cycle(1'b1, 1'b0, bit_in);
    tck_cycle(1'b0, 1'b0, bit_in);
  endtask

  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [31:0] data_in;
    tap_shift(1'b1, 4, {28'b0, code}, data_in);
    captured = data_in[3:0];
    if (data_in[31:4] != '0) begin
      fail("instruction shift past 4 bits");
    end
  endtask

  task automatic tap_data(input int bits, input logic [31:0] data_out, output logic [31:0] data_in);
    tap_shift(1'b0, bits, data_out, data_in);
  endtask

  // ===========================================================================
  // Test sequence
  // ===========================================================================

  localparam logic [15:0] ID         = 16'h0000;
  localparam logic [15:0] CONTROL    = 16'h0001;
  localparam logic [15:0] STATUS     = 16'h0002;
  localparam logic [15:0] REFUSED    = 16'h0003;
  localparam logic [15:0] GATE_START = 16'h0004;
  localparam logic [15:0] GATE_END   = 16'h0005;
  localparam logic [15:0] BIN_SHIFT  = 16'h0006;
  localparam logic [15:0] CFD_SHAPE  = 16'h0007;

  localparam logic [31:0] RUN_START  = 32'h1;
  localparam logic [31:0] RUN_STOP   = 32'h2;
  localparam logic [31:0] CLEAR      = 32'h4;

  logic [31:0] data;
  logic [3:0]  ir_captured;
  logic [31:0] expected_count [16];
  int          seed;

  task automatic pulse_counters(input int index, input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      case (index)
        0, 1, 2, 3, 4: hit_found[index] = 1'b1;
        5, 6, 7, 8, 9: hit_lost[index - 5] = 1'b1;
        10: ev_accepted = 1'b1;
        11: ev_pileup = 1'b1;
        12: ev_eor = 1'b1;
        13: ev_overflow = 1'b1;
        14: bin_overflow = 1'b1;
        default: hit_binned = 1'b1;
      endcase
      @(negedge clk);
      hit_found    = '0;
      hit_lost     = '0;
      ev_accepted  = 1'b0;
      ev_pileup    = 1'b0;
      ev_eor       = 1'b0;
      ev_overflow  = 1'b0;
      bin_overflow = 1'b0;
      hit_binned   = 1'b0;
    end
    expected_count[index] += count;
  endtask

  function automatic logic [15:0] counter_address(input int index);
    if (index < 5) begin
      return 16'h0020 + 16'(index);
    end else if (index < 10) begin
      return 16'h0028 + 16'(index - 5);
    end
    return 16'h0030 + 16'(index - 10);
  endfunction

  task automatic clear_histogram();
    spi_write(CONTROL, CLEAR);
    wait (!clear_busy && clear_count == 0);
    wait_clk(4);
  endtask

  task automatic expect_refused(input logic [5:0] bits);
    check_reg(REFUSED, {26'b0, bits});
    spi_write(REFUSED, 32'h3F);
    check_reg(REFUSED, 32'h0);
  endtask

  task automatic bist_run_via_tap();
    tap_instruction(4'h3, ir_captured);
    tap_idle(12);
  endtask

  // Start values
  // Both resets fall at time 0 so that the asynchronous resets see an edge.
  initial begin
    rst_n          = 1'b0;
    tck_rst_n      = 1'b0;
    clk            = 1'b0;
    gate_drained   = 1'b1;
    clear_busy     = 1'b0;
    hist_rd_valid  = 1'b0;
    hist_rd_count  = '0;
    mbist_active   = 1'b0;
    mbist_done     = 1'b0;
    mbist_fail     = '0;
    clear_count    = 0;
    read_delay     = 0;
    bist_count     = 0;
    clear_starts   = 0;
    bist_starts    = 0;
    run_starts     = 0;
    drained_count  = 0;
    run_req_seen   = 1'b0;
    errors         = 0;
    run_req_cycles = 0;
  end

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int i = 0; i < 16; i++) begin
      expected_count[i] = '0;
    end

    // -------------------------------------------------------------------------
    // Frame running across the reset release
    // -------------------------------------------------------------------------

    // The frame holds a complete write from its second byte on, and reset is
    // released between the first and second byte, so a receiver that starts
    // a frame at the release would take that write.
    fork
      begin
        logic [31:0] unused;
        #(37.0 + ($urandom % 100));
        spi_frame(64, {8'hFF, 8'h02, GATE_START, 32'hDEAD_BEEF}, unused);
      end
      begin
        repeat (8) @(posedge sclk);
        #(10.0 + ($urandom % 40));
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        #(120.0);
        tck_rst_n = 1'b1;
      end
    join

    check_reg(GATE_START, 32'h0);

    // -------------------------------------------------------------------------
    // Reset values
    // -------------------------------------------------------------------------

    check("status pins after reset", {24'b0, status}, 32'h0);
    check_reg(ID, 32'hAB0D_0001);
    check_reg(STATUS, 32'h0000_0040);
    check_reg(REFUSED, 32'h0);
    check_reg(GATE_START, 32'h0);
    check_reg(GATE_END, 32'h0004_0000);
    check_reg(BIN_SHIFT, 32'h8);
    check_reg(CFD_SHAPE, 32'h82);
    for (int c = 0; c < 5; c++) begin
      check_reg(16'h0008 + 16'(c), 32'h3FF);
      check_reg(16'h0010 + 16'(c), 32'h0);
    end
    for (int i = 0; i < 16; i++) begin
      check_reg(counter_address(i), 32'h0);
    end
    check("gate_end pins", gate_end, 32'h0004_0000);
    check("bin_shift pins", {27'b0, bin_shift}, 32'h8);
    check("cfd pins after reset", {24'b0, cfd_atten, cfd_delay}, 32'h82);
    check("threshold pins after reset", {22'b0, threshold[4]}, 32'h3FF);

    // -------------------------------------------------------------------------
    // Configuration writes and reads
    // -------------------------------------------------------------------------

    spi_write(GATE_START, 32'hFFFF_F000);
    spi_write(GATE_END, 32'h0012_3456);
    spi_write(BIN_SHIFT, 32'hFFFF_FFEB);
    spi_write(CFD_SHAPE, 32'hFFFF_FF5C);
    for (int c = 0; c < 5; c++) begin
      spi_write(16'h0008 + 16'(c), 32'hFFFF_FC00 | (32'h101 * (c + 1)));
      spi_write(16'h0010 + 16'(c), 32'h0000_0040 + 32'(c));
    end
    check_reg(GATE_START, 32'hFFFF_F000);
    check_reg(GATE_END, 32'h0012_3456);
    check_reg(BIN_SHIFT, 32'h0B);
    check_reg(CFD_SHAPE, 32'h5C);
    check("gate_start pins", gate_start, 32'hFFFF_F000);
    check("cfd pins", {24'b0, cfd_atten, cfd_delay}, 32'h5C);
    for (int c = 0; c < 5; c++) begin
      check_reg(16'h0008 + 16'(c), (32'h101 * (c + 1)) & 32'h3FF);
      check_reg(16'h0010 + 16'(c), 32'h40 + 32'(c));
      check("threshold pins", {22'b0, threshold[c]}, (32'h101 * (c + 1)) & 32'h3FF);
      check("baseline pins", {22'b0, baseline[c]}, 32'h40 + 32'(c));
    end

    // Unlisted addresses read 0 and ignore writes
    spi_write(16'h000D, 32'h1234_5678);
    spi_write(16'h0015, 32'h1234_5678);
    spi_write(16'h0036, 32'h1234_5678);
    spi_write(ID, 32'h1234_5678);
    spi_write(STATUS, 32'hFFFF_FFFF);
    check_reg(16'h000D, 32'h0);
    check_reg(16'h0015, 32'h0);
    check_reg(16'h0025, 32'h0);
    check_reg(16'h0036, 32'h0);
    check_reg(16'h7FFF, 32'h0);
    check_reg(16'hA000, 32'h0);
    check_reg(CONTROL, 32'h0);
    check_reg(ID, 32'hAB0D_0001);
    check_reg(STATUS, 32'h0000_0040);
    check_reg(16'h000C, 32'h105);

    // Other commands and short frames have no effect
    spi_frame(56, {8'h05, GATE_START, 32'h1111_1111, 8'h00}, data);
    spi_frame(40, {8'h02, GATE_START, 32'h2222_2222, 8'h00}, data);
    spi_frame(64, {8'h02, GATE_END, 32'h3333_3333, 8'hFF}, data);
    check_reg(GATE_START, 32'hFFFF_F000);
    check_reg(GATE_END, 32'h3333_3333);

    // Fastest sclk allowed
    sclk_half = 40.0;
    spi_write(GATE_END, 32'h0004_0000);
    check_reg(GATE_END, 32'h0004_0000);
    check_reg(ID, 32'hAB0D_0001);
    sclk_half = 50.0;

    // -------------------------------------------------------------------------
    // Refusals while the histogram is dirty, REFUSED and RW1C
    // -------------------------------------------------------------------------

    spi_write(CONTROL, RUN_START);
    check("status pins refused", {24'b0, status}, 32'h40);
    check_reg(STATUS, 32'h40);
    spi_write(CONTROL, RUN_START | RUN_STOP);
    spi_write(CONTROL, CLEAR | RUN_STOP | 32'hF0);
    check_reg(REFUSED, 32'h22);
    spi_write(REFUSED, 32'h20);
    check_reg(REFUSED, 32'h02);
    spi_write(REFUSED, 32'h01);
    check_reg(REFUSED, 32'h02);
    spi_write(REFUSED, 32'h02);
    check_reg(REFUSED, 32'h00);
    check("status pins clear", {24'b0, status}, 32'h0);
    check("no run started", run_starts, 0);

    // Stop and an empty command with no run are ignored
    spi_write(CONTROL, RUN_STOP);
    spi_write(CONTROL, 32'h0);
    check_reg(REFUSED, 32'h0);

    // -------------------------------------------------------------------------
    // Histogram clear and readout
    // -------------------------------------------------------------------------

    pulse_counters(3, 5);
    pulse_counters(13, 1);
    check_reg(STATUS, 32'hC0);
    check("status pins lost", {24'b0, status}, 32'h80);

    spi_write(CONTROL, CLEAR);
    check("clear started", clear_starts, 1);
    check_reg(STATUS, 32'h44);
    spi_write(CONTROL, CLEAR);
    spi_read(16'h8000, data);
    check("refused readout", data, 32'h0);
    spi_write(CONTROL, RUN_START);
    expect_refused(6'b001110);
    check("one clear", clear_starts, 1);
    wait (!clear_busy && clear_count == 0);
    wait_clk(4);
    check_reg(STATUS, 32'h00);
    for (int i = 0; i < 16; i++) begin
      expected_count[i] = '0;
      check_reg(counter_address(i), 32'h0);
    end

    for (int n = 0; n < 6; n++) begin
      logic [1:0]  ch;
      logic [10:0] bin;
      ch  = 2'($urandom);
      bin = 11'($urandom);
      spi_read(16'h8000 | {3'b0, ch, bin}, data);
      check("histogram readout", data, hist_value(ch, bin));
    end
    spi_read(16'h9FFF, data);
    check("last bin", data, hist_value(2'd3, 11'h7FF));

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    for (int i = 0; i < 16; i++) begin
      pulse_counters(i, 1 + (i % 4) + int'($urandom % 3));
    end
    for (int i = 0; i < 16; i++) begin
      check_reg(counter_address(i), expected_count[i]);
    end

    // Saturation, from a count placed just below the limit
    @(negedge clk);
    force u_regs.g_counter[7].count_q = 32'hFFFF_FFFD;
    @(negedge clk);
    release u_regs.g_counter[7].count_q;
    pulse_counters(7, 4);
    check_reg(counter_address(7), 32'hFFFF_FFFF);
    check_reg(counter_address(6), expected_count[6]);

    // Counts on every channel in one cycle
    @(negedge clk);
    hit_found = 5'b11111;
    ev_accepted = 1'b1;
    @(negedge clk);
    hit_found = 5'b11111;
    ev_accepted = 1'b0;
    @(negedge clk);
    hit_found = '0;
    for (int i = 0; i < 5; i++) begin
      expected_count[i] += 2;
      check_reg(counter_address(i), expected_count[i]);
    end
    expected_count[10] += 1;
    check_reg(counter_address(10), expected_count[10]);

    clear_histogram();
    for (int i = 0; i < 16; i++) begin
      expected_count[i] = '0;
      check_reg(counter_address(i), 32'h0);
    end

    // -------------------------------------------------------------------------
    // Run start, refusals during the run, stop and drain
    // -------------------------------------------------------------------------

    spi_write(CONTROL, RUN_START);
    check("run started", run_starts, 1);
    check("run_req", {31'b0, run_req}, 32'h1);
    check_reg(STATUS, 32'h03);
    check("status pins run", {24'b0, status}, 32'h03);

    spi_write(GATE_START, 32'h55);
    spi_write(16'h0010, 32'h3);
    spi_write(CONTROL, CLEAR);
    spi_write(CONTROL, RUN_START);
    spi_read(16'h8123, data);
    check("readout during run", data, 32'h0);
    tap_reset_tms();
    bist_run_via_tap();
    check_reg(REFUSED, 32'h1F);
    check("status pins refused run", {24'b0, status}, 32'h43);
    spi_write(REFUSED, 32'h1F);
    check_reg(GATE_START, 32'hFFFF_F000);
    check_reg(16'h0010, 32'h40);
    check("no BIST", bist_starts, 0);
    check("mbist_refused", {31'b0, mbist_refused}, 32'h1);

    // Counters read during the run give the value when the read is issued
    pulse_counters(2, 3);
    check_reg(counter_address(2), 32'h3);

    spi_write(CONTROL, RUN_STOP);
    check_reg(STATUS, 32'h02);
    wait (!run_busy);
    wait_clk(2);
    check_reg(STATUS, 32'h00);
    check("status pins idle", {24'b0, status}, 32'h0);

    // A stop right after the start waits for the minimum run time, while
    // the stale drained flag from the previous run is still high.
    fork
      begin
        spi_write(CONTROL, RUN_START);
      end
      begin
        wait (run_start);
        wait_clk(2);
        @(negedge clk);
        force bus_wr = 1'b1;
        force bus_addr = CONTROL;
        force bus_wdata = RUN_STOP;
        @(negedge clk);
        release bus_wr;
        release bus_addr;
        release bus_wdata;
      end
    join
    check("run_active after early stop", {31'b0, run_active}, 32'h0);
    check("run_req held", {31'b0, run_req}, 32'h1);
    wait (!run_req);
    check("run_busy held", {31'b0, run_busy}, 32'h1);
    wait (!run_busy);

    // A stop during the drain and a start during the drain
    drain_delay = 3000;
    spi_write(CONTROL, RUN_START);
    wait_clk(70);
    spi_write(CONTROL, RUN_STOP);
    spi_write(CONTROL, RUN_STOP);
    spi_write(CONTROL, RUN_START);
    check_reg(REFUSED, 32'h02);
    spi_write(REFUSED, 32'h02);
    check("runs", run_starts, 3);
    wait (!run_busy);

    // hist_busy holds the drain open
    drain_delay = 40;
    hist_busy = 1'b1;
    spi_write(CONTROL, RUN_START);
    spi_write(CONTROL, RUN_STOP);
    wait_clk(200);
    check("run_busy with hist_busy", {31'b0, run_busy}, 32'h1);
    hist_busy = 1'b0;
    wait (!run_busy);

    // -------------------------------------------------------------------------
    // TAP instructions
    // -------------------------------------------------------------------------

    tap_reset_tms();
    tap_data(32, 32'h0, data);
    check("IDCODE", data, 32'h1AB0_D001);

    tap_instruction(4'hF, ir_captured);
    check("IR capture", {28'b0, ir_captured}, 32'h5);
    tap_data(8, 32'hA5, data);
    check("BYPASS", {24'b0, data[7:0]}, 32'h4A);

    tap_instruction(4'h7, ir_captured);
    tap_data(8, 32'h3C, data);
    check("unlisted code", {24'b0, data[7:0]}, 32'h78);

    tap_instruction(4'h0, ir_captured);
    tap_data(8, 32'hC3, data);
    check("code zero", {24'b0, data[7:0]}, 32'h86);

    tap_instruction(4'h1, ir_captured);
    tap_data(32, 32'h0, data);
    check("IDCODE selected", data, 32'h1AB0_D001);

    tap_instruction(4'h2, ir_captured);
    check("test_mode on", {31'b0, test_mode}, 32'h1);
    tap_data(8, 32'h81, data);
    check("SCAN_MODE bypass", {24'b0, data[7:0]}, 32'h02);
    tap_instruction(4'h1, ir_captured);
    check("test_mode off", {31'b0, test_mode}, 32'h0);

    tap_instruction(4'h2, ir_captured);
    check("test_mode on again", {31'b0, test_mode}, 32'h1);
    tap_reset_tms();
    check("test_mode after TMS reset", {31'b0, test_mode}, 32'h0);

    tap_instruction(4'h2, ir_captured);
    #(33.0);
    tck_rst_n = 1'b0;
    #(100.0);
    check("test_mode in TAP reset", {31'b0, test_mode}, 32'h0);
    tck_rst_n = 1'b1;
    tap_idle(3);
    tap_data(32, 32'h0, data);
    check("IDCODE after TAP reset", data, 32'h1AB0_D001);

    // -------------------------------------------------------------------------
    // Memory BIST through the TAP
    // -------------------------------------------------------------------------

    tap_instruction(4'h4, ir_captured);
    tap_data(13, 32'h0, data);
    check("MBIST_STATUS refused earlier", data, 32'h4);

    bist_fail_plan = 10'b10_0000_0100;
    bist_run_via_tap();
    check("BIST started", bist_starts, 1);
    check_reg(STATUS, 32'h08);

    // Requests meeting a running BIST
    bist_run_via_tap();
    spi_write(CONTROL, RUN_START);
    spi_write(CONTROL, CLEAR);
    spi_read(16'h8000, data);
    check_reg(REFUSED, 32'h1E);
    spi_write(REFUSED, 32'h3F);
    check("one BIST", bist_starts, 1);

    tap_instruction(4'h4, ir_captured);
    tap_data(13, 32'h0, data);
    check("MBIST_STATUS active", data, 32'h6);

    wait (mbist_done);
    wait_clk(4);
    tap_data(13, 32'h0, data);
    check("MBIST_STATUS done", data, {19'b0, bist_fail_plan, 3'b101});
    check_reg(STATUS, 32'h70);
    check("status pins BIST", {24'b0, status}, 32'h30);

    // A run needs a clear after a BIST
    spi_write(CONTROL, RUN_START);
    check_reg(REFUSED, 32'h02);
    spi_write(REFUSED, 32'h02);
    clear_histogram();
    check_reg(STATUS, 32'h30);

    // A second accepted BIST clears the refused flag of MBIST_STATUS
    bist_fail_plan = '0;
    bist_run_via_tap();
    wait (mbist_done);
    wait_clk(4);
    tap_instruction(4'h4, ir_captured);
    tap_data(13, 32'h0, data);
    check("MBIST_STATUS pass", data, 32'h1);
    check("two BISTs", bist_starts, 2);

    // A TAP reset leaves a running BIST alone
    clear_histogram();
    bist_fail_plan = 10'b00_0001_0000;
    bist_run_via_tap();
    check("third BIST", bist_starts, 3);
    tck_rst_n = 1'b0;
    #(100.0);
    tck_rst_n = 1'b1;
    tap_idle(4);
    check("BIST continues", {31'b0, mbist_active}, 32'h1);
    wait (mbist_done);
    wait_clk(4);
    tap_instruction(4'h4, ir_captured);
    tap_data(13, 32'h0, data);
    check("MBIST_STATUS after TAP reset", data, {19'b0, bist_fail_plan, 3'b001});

    // A second request during the handshake of the first waits for the
    // acknowledge to fall. The core clock is slowed so that the acknowledge
    // is still high when the TAP has dropped the first request.
    wait (!mbist_active);
    wait_clk(4);
    clk_half = 250.0;
    wait_clk(2);
    tap_instruction(4'h3, ir_captured);
    tap_instruction(4'h3, ir_captured);
    tap_idle(300);
    clk_half = CLK_HALF;
    wait_clk(4);
    check("BIST from the first request", bist_starts, 4);
    check("second request refused", {31'b0, mbist_refused}, 32'h1);
    check_reg(REFUSED, 32'h10);
    spi_write(REFUSED, 32'h10);
    wait (mbist_done);
    wait_clk(4);
    clear_histogram();

    // -------------------------------------------------------------------------
    // Reset during a frame and final checks
    // -------------------------------------------------------------------------

    check("MISO low outside read data", {31'b0, miso_outside}, 32'h0);

    fork
      begin
        spi_write(GATE_END, 32'h0000_0777);
      end
      begin
        #(1500.0);
        @(negedge clk);
        rst_n = 1'b0;
        #(20.0);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    check_reg(GATE_END, 32'h0004_0000);
    check_reg(STATUS, 32'h40);
    spi_write(GATE_END, 32'h0000_0777);
    check_reg(GATE_END, 32'h0000_0777);

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "regs_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(20ms);
    $fatal(1, "regs_tb watchdog");
  end

endmodule
