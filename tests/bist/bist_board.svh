// =============================================================================
// bist_board.svh
// Board, clocks, SPI and TAP of the BIST benches
// =============================================================================

  // ===========================================================================
  // Registers and instructions
  // ===========================================================================

  localparam bit [15:0] REG_CONTROL         = 16'h0001;
  localparam bit [15:0] REG_STATUS          = 16'h0002;
  localparam bit [31:0] CLEAR               = 32'h4;

  localparam int        PIN_CLEAR_BUSY      = 2;
  localparam int        PIN_BIST_ACTIVE     = 3;
  localparam int        PIN_BIST_DONE       = 4;
  localparam int        PIN_BIST_FAIL       = 5;

  localparam bit [3:0]  IR_MBIST_RUN        = 4'h3;
  localparam bit [3:0]  IR_MBIST_STATUS     = 4'h4;
  localparam int        MBIST_STATUS_LENGTH = 13;

  // March C- on two backgrounds and the sequencing around it
  localparam int        BIST_CYCLES         = 10240;
  localparam int        BIST_SEQUENCING     = 32;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic   clk         = 1'b0;
  logic   adc_clk     = 1'b0;
  logic   jtag_tck    = 1'b0;
  logic   rst_n       = 1'b1;
  logic   jtag_trst_n = 1'b1;
  longint period_ps   = 8333;

  // Rising edge k of clk lies at period_ps / 2 + k * period_ps
  initial begin
    real period_ns;

    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    spi.miso_settle = 2.0 * period_ns;
    forever begin
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever #5.0 adc_clk = ~adc_clk;
  end

  // TCK at 10 MHz
  initial begin
    #17.0;
    forever #50.0 jtag_tck = ~jtag_tck;
  end

  function automatic realtime core_period();
    return real'(period_ps) / 1000.0;
  endfunction

  function automatic longint cycles_between(input realtime first, input realtime last);
    return longint'($rtoi((last - first) * 1000.0 / real'(period_ps) + 0.5));
  endfunction

  // Time of the first rising edge of clk at least margin from now
  function automatic realtime core_edge_after(input realtime now, input realtime margin);
    longint from_ps;
    longint edge_index;

    from_ps    = longint'($rtoi((now + margin) * 1000.0 + 0.5)) - period_ps / 2;
    edge_index = (from_ps + period_ps - 1) / period_ps;
    return real'(period_ps / 2 + edge_index * period_ps) / 1000.0;
  endfunction

  // ===========================================================================
  // Chip and board
  // ===========================================================================

  wire [7:0] status;
  wire       spi_miso;
  wire       jtag_tdo;

  pullup (jtag_tdo);

  spi_master  spi  (.miso (spi_miso));
  jtag_master jtag (.tck (jtag_tck), .tdo (jtag_tdo));

  // The ADC inputs stay at zero
  aberdovey dut (
    .adc0_data   (10'd0),
    .adc1_data   (10'd0),
    .adc2_data   (10'd0),
    .adc3_data   (10'd0),
    .adc4_data   (10'd0),
    .adc_clk     (adc_clk),
    .clk         (clk),
    .rst_n       (rst_n),
    .spi_sclk    (spi.sclk),
    .spi_cs_n    (spi.cs_n),
    .spi_mosi    (spi.mosi),
    .spi_miso    (spi_miso),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag.tms),
    .jtag_tdi    (jtag.tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n),
    .status      (status)
  );

  // ===========================================================================
  // BIST monitor
  // ===========================================================================

  int      bist_rises     = 0;
  int      bist_falls     = 0;
  realtime bist_rise_time = 0.0;
  realtime bist_fall_time = 0.0;
  bit      pins_watched   = 1'b0;

  always @(posedge status[PIN_BIST_ACTIVE]) if (pins_watched) begin
    bist_rises++;
    bist_rise_time = $realtime;
  end

  always @(negedge status[PIN_BIST_ACTIVE]) if (pins_watched) begin
    bist_falls++;
    bist_fall_time = $realtime;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  int errors = 0;

  function automatic void note(input string text);
    $display("%t  %s", $realtime, text);
  endfunction

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("%t  CHECK FAILED  %s", $realtime, what);
    end
  endfunction

  function automatic void check_value(input string what, input longint unsigned seen,
                                      input longint unsigned expected);
    check(seen == expected, $sformatf("%s: 0x%0h, expected 0x%0h", what, seen, expected));
  endfunction

  task automatic finish_bench();
    check(spi.miso_errors == 0, $sformatf("spi_miso high outside read data %0d times", spi.miso_errors));
    check(spi.overlaps == 0, "overlapping SPI frames");
    check(jtag.overlaps == 0, "overlapping TAP scans");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ===========================================================================
  // Power-up, clear and TAP
  // ===========================================================================

  // rst_n is pulsed once before the power-up reset, because a reset that is
  // low from time zero gives no falling edge
  task automatic power_up();
    #0.5;
    rst_n       = 1'b0;
    jtag_trst_n = 1'b0;
    #20.0;
    rst_n = 1'b1;
    #30.0;
    rst_n = 1'b0;
    #150.5;
    rst_n       = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (4)
      @(posedge clk);
    check(status === 8'h00, $sformatf("status pins %b after the power-up reset", status));
    pins_watched = 1'b1;
    jtag.reset_logic();
  endtask

  task automatic clear_histogram();
    spi.write(REG_CONTROL, CLEAR);
    for (int cycle = 0; cycle < 4096 && status[PIN_CLEAR_BUSY] !== 1'b0; cycle++)
      @(posedge clk);
    check(status[PIN_CLEAR_BUSY] === 1'b0, "clear_busy falls");
  endtask

  task automatic read_mbist_status(output bit [12:0] value);
    bit [63:0] out;

    jtag.load(IR_MBIST_STATUS);
    jtag.scan_dr(MBIST_STATUS_LENGTH, 64'h0, out);
    value = out[12:0];
  endtask

  // Waits up to limit for status[3] to be low
  task automatic wait_bist_idle(input realtime limit);
    realtime deadline;

    deadline = $realtime + limit;
    while (status[PIN_BIST_ACTIVE] !== 1'b0 && $realtime < deadline)
      @(posedge clk);
  endtask
