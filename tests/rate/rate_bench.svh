// =============================================================================
// rate_bench.svh
// Board, clocks and register access of the rate benches
// =============================================================================

  // ===========================================================================
  // Registers
  // ===========================================================================

  localparam bit [15:0] REG_CONTROL         = 16'h0001;
  localparam bit [15:0] REG_GATE_START      = 16'h0004;
  localparam bit [15:0] REG_GATE_END        = 16'h0005;
  localparam bit [15:0] REG_BIN_SHIFT       = 16'h0006;
  localparam bit [15:0] REG_THRESHOLD       = 16'h0008;
  localparam bit [15:0] REG_BASELINE        = 16'h0010;
  localparam bit [15:0] REG_HITS            = 16'h0020;
  localparam bit [15:0] REG_LOST            = 16'h0028;
  localparam bit [15:0] REG_EVENTS_ACCEPTED = 16'h0030;
  localparam bit [15:0] REG_EVENTS_PILEUP   = 16'h0031;
  localparam bit [15:0] REG_EVENTS_EOR      = 16'h0032;
  localparam bit [15:0] REG_EVENTS_OVERFLOW = 16'h0033;
  localparam bit [15:0] REG_BIN_OVERFLOW    = 16'h0034;
  localparam bit [15:0] REG_HITS_BINNED     = 16'h0035;
  localparam bit [15:0] REG_HIST            = 16'h8000;

  localparam bit [31:0] RUN_START           = 32'h1;
  localparam bit [31:0] RUN_STOP            = 32'h2;
  localparam bit [31:0] CLEAR               = 32'h4;

  localparam int        PIN_RUN_ACTIVE      = 0;
  localparam int        PIN_RUN_BUSY        = 1;
  localparam int        PIN_CLEAR_BUSY      = 2;
  localparam int        PIN_LOST            = 7;

  localparam int        CLEAR_CYCLES        = 512;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic   clk         = 1'b0;
  logic   adc_clk     = 1'b0;
  logic   rst_n       = 1'b1;
  logic   jtag_trst_n = 1'b1;
  longint period_ps   = 8333;

  // clk takes its period from +period_ns in whole picoseconds, and its rising
  // edge k lies at period_ps / 2 + k * period_ps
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

  // adc_clk starts off the clk edges
  initial begin
    #3.1;
    forever #5.0 adc_clk = ~adc_clk;
  end

  // The caller reads $realtime, because Verilator gives it in whole
  // nanoseconds inside a function
  function automatic longint to_ps(input realtime moment);
    return longint'($rtoi(moment * 1000.0 + 0.5));
  endfunction

  function automatic longint cycles_between(input realtime first, input realtime last);
    return longint'($rtoi((last - first) * 1000.0 / real'(period_ps) + 0.5));
  endfunction

  // ===========================================================================
  // Chip and board
  // ===========================================================================

  wire [7:0] status;
  wire       spi_miso;
  wire       jtag_tdo;

  pullup (jtag_tdo);

  spi_master spi (.miso (spi_miso));
  adc_source adc (.adc_clk (adc_clk));

  // The TAP is left in reset, with TCK stopped
  aberdovey dut (
    .adc0_data   (adc.data[0]),
    .adc1_data   (adc.data[1]),
    .adc2_data   (adc.data[2]),
    .adc3_data   (adc.data[3]),
    .adc4_data   (adc.data[4]),
    .adc_clk     (adc_clk),
    .clk         (clk),
    .rst_n       (rst_n),
    .spi_sclk    (spi.sclk),
    .spi_cs_n    (spi.cs_n),
    .spi_mosi    (spi.mosi),
    .spi_miso    (spi_miso),
    .jtag_tck    (1'b0),
    .jtag_tms    (1'b1),
    .jtag_tdi    (1'b0),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n),
    .status      (status)
  );

  // ===========================================================================
  // Status monitors
  // ===========================================================================

  // The sample driven after the first adc_clk edge that follows a change of
  // run_active is the first sample, or one past the last, of the run
  longint  active_rise_index = 0;
  longint  active_fall_index = 0;
  int      active_rises      = 0;
  int      active_falls      = 0;
  realtime busy_fall_time    = 0.0;
  bit      pins_functional   = 1'b0;

  always @(posedge status[PIN_RUN_ACTIVE]) if (pins_functional) begin
    @(posedge adc_clk);
    #0.1;
    active_rise_index = adc.index;
    active_rises++;
  end

  always @(negedge status[PIN_RUN_ACTIVE]) if (pins_functional) begin
    @(posedge adc_clk);
    #0.1;
    active_fall_index = adc.index;
    active_falls++;
  end

  always @(negedge status[PIN_RUN_BUSY]) if (pins_functional)
    busy_fall_time = $realtime;

  // ===========================================================================
  // Checks
  // ===========================================================================

  tdc_model model;
  int       errors = 0;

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
    check(seen == expected, $sformatf("%s: %0d, expected %0d", what, seen, expected));
  endfunction

  task automatic finish_bench();
    check(spi.miso_errors == 0, $sformatf("spi_miso high outside read data %0d times", spi.miso_errors));
    check(spi.overlaps == 0, "overlapping SPI frames");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ===========================================================================
  // Power-up
  // ===========================================================================

  // rst_n is pulsed once before the real power-up reset, because a reset
  // that is low from time zero gives no falling edge, and the CFD channels
  // behind their gated clock clear only on one. jtag_trst_n stays low, as
  // the board holds it when the TAP is unused.
  task automatic power_up();
    #0.5;
    rst_n       = 1'b0;
    jtag_trst_n = 1'b0;
    #2.0;
    pins_functional = 1'b1;
    #18.0;
    rst_n = 1'b1;
    #30.0;
    rst_n = 1'b0;
    #150.5;
    check(status === 8'h00, $sformatf("status pins %b in the power-up reset", status));
    rst_n = 1'b1;
    model = new();
    repeat (4)
      @(posedge clk);
    check(status === 8'h00, $sformatf("status pins %b after the power-up reset", status));
  endtask

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic reg_write(input bit [15:0] address, input bit [31:0] value);
    spi.write(address, value);
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] value);
    spi.read(address, value);
  endtask

  task automatic read_bin(input int channel, input int bin, output bit [31:0] value);
    reg_read(REG_HIST | 16'(channel << 11) | 16'(bin), value);
  endtask

  // ===========================================================================
  // Configuration
  // ===========================================================================

  int gate_start    = 0;
  int gate_end      = 32'h0004_0000;
  int bin_shift     = 8;
  int baseline [5]  = '{default: 0};
  int threshold [5] = '{default: 'h3FF};

  function automatic void set_channels(input int level, input int limit, input int noise);
    for (int channel = 0; channel < 5; channel++) begin
      baseline[channel]  = level;
      threshold[channel] = limit;
      adc.level[channel] = level;
      adc.noise[channel] = noise;
    end
  endfunction

  // CFD delay and attenuation stay at their reset values
  task automatic configure();
    reg_write(REG_GATE_START, gate_start);
    reg_write(REG_GATE_END, gate_end);
    reg_write(REG_BIN_SHIFT, bin_shift);
    for (int channel = 0; channel < 5; channel++) begin
      reg_write(REG_THRESHOLD + 16'(channel), threshold[channel]);
      reg_write(REG_BASELINE + 16'(channel), baseline[channel]);
    end
    model.configure(gate_start, gate_end, bin_shift, 2, 8, baseline, threshold);
  endtask

  task automatic clear_histogram();
    reg_write(REG_CONTROL, CLEAR);
    for (int cycle = 0; cycle < 4 * CLEAR_CYCLES && status[PIN_CLEAR_BUSY] !== 1'b0; cycle++)
      @(posedge clk);
    check(status[PIN_CLEAR_BUSY] === 1'b0, "clear_busy falls");
    model.clear();
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  longint run_first = 0;
  longint run_last  = 0;

  function automatic void pulse(input int channel, input longint at, input int height,
                                input int lead = 50, input int tail = 25);
    check(run_first + at > adc.index + 1, $sformatf("pulse at run sample %0d lies in the past", at));
    adc.pulse(channel, run_first + at, height, lead, tail);
  endfunction

  // Pulses every period samples, with random heights and shapes
  function automatic void train(input int channel, input longint from, input longint to,
                                input int period);
    for (longint at = from; at < to; at += period)
      pulse(channel, at, 4 * int'($urandom_range(60, 120)), int'($urandom_range(40, 65)),
            int'($urandom_range(10, 30)));
  endfunction

  task automatic wait_sample(input longint at);
    while (adc.index < run_first + at)
      @(posedge adc_clk);
  endtask

  task automatic start_run();
    int rises;

    rises = active_rises;
    reg_write(REG_CONTROL, RUN_START);
    for (int cycle = 0; cycle < 100 && active_rises == rises; cycle++)
      @(posedge adc_clk);
    #1.0;
    check(active_rises != rises, "run start accepted");
    run_first = active_rise_index;
    model.start_run();
  endtask

  // A write frame takes 5.55 us from its call to the SCLK rise of its last
  // bit
  function automatic longint write_lead_samples();
    return longint'($rtoi((spi.select_lead + 55.0 * (spi.sclk_low + spi.sclk_high)) / 10.0));
  endfunction

  // Stops the run so that the stop is issued at run sample at, and gives the
  // model every sample of the run
  task automatic stop_run_at(input longint at);
    int falls;
    int sample [5];

    check(adc.index <= run_first + at - write_lead_samples(),
          $sformatf("stop at run sample %0d sent late", at));
    wait_sample(at - write_lead_samples());
    falls = active_falls;
    reg_write(REG_CONTROL, RUN_STOP);
    for (int cycle = 0; cycle < 100 && active_falls == falls; cycle++)
      @(posedge adc_clk);
    #1.0;
    check(active_falls != falls, "run stop accepted");
    run_last = active_fall_index - 1;
    for (longint index = run_first; index <= run_last; index++) begin
      adc.sample_at(index, sample);
      model.push_samples(sample);
    end
    model.stop_run();
  endtask

  task automatic wait_drain(input longint limit);
    for (longint cycle = 0; cycle < limit && status[PIN_RUN_BUSY] !== 1'b0; cycle++)
      @(posedge clk);
    check(status[PIN_RUN_BUSY] === 1'b0, $sformatf("run_busy falls within %0d cycles", limit));
  endtask

  // ===========================================================================
  // Comparison with the model
  // ===========================================================================

  task automatic check_counters(input string where);
    bit [31:0] value;

    for (int channel = 0; channel < 5; channel++) begin
      reg_read(REG_HITS + 16'(channel), value);
      check_value($sformatf("%s: HITS[%0d]", where, channel), value, model.hits[channel]);
      reg_read(REG_LOST + 16'(channel), value);
      check_value($sformatf("%s: LOST[%0d]", where, channel), value, 0);
    end
    reg_read(REG_EVENTS_ACCEPTED, value);
    check_value({where, ": EVENTS_ACCEPTED"}, value, model.events_accepted);
    reg_read(REG_EVENTS_PILEUP, value);
    check_value({where, ": EVENTS_PILEUP"}, value, model.events_pileup);
    reg_read(REG_EVENTS_EOR, value);
    check_value({where, ": EVENTS_EOR"}, value, model.events_eor);
    reg_read(REG_EVENTS_OVERFLOW, value);
    check_value({where, ": EVENTS_OVERFLOW"}, value, 0);
    reg_read(REG_BIN_OVERFLOW, value);
    check_value({where, ": BIN_OVERFLOW"}, value, model.bin_overflow);
    reg_read(REG_HITS_BINNED, value);
    check_value({where, ": HITS_BINNED"}, value, model.hits_binned);
  endtask

  // Reads every stride-th filled bin of the model on each channel, and the
  // empty bin above the highest filled one
  task automatic check_histogram(input string where, input int stride);
    bit [31:0] value;
    int        filled;
    int        read;

    filled = 0;
    read   = 0;
    for (int channel = 0; channel < 4; channel++) begin
      int seen;
      int top;

      seen = 0;
      top  = -1;
      for (int bin = 0; bin < 2048; bin++) begin
        if (model.hist[channel][bin] == 0)
          continue;
        top = bin;
        filled++;
        if (seen++ % stride != 0)
          continue;
        read_bin(channel, bin, value);
        check_value($sformatf("%s: hist[%0d][%0d]", where, channel, bin), value,
                    model.hist[channel][bin]);
        read++;
      end
      if (top >= 0 && top < 2047) begin
        read_bin(channel, top + 1, value);
        check_value($sformatf("%s: hist[%0d][%0d]", where, channel, top + 1), value, 0);
      end
    end
    check(filled > 0, {where, ": the model fills some bin"});
    note($sformatf("%s: %0d of %0d filled bins read", where, read, filled));
  endtask
