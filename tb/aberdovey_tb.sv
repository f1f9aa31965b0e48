// =============================================================================
// aberdovey_tb.sv
// Self-checking chip testbench against the reference model
// =============================================================================

module aberdovey_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tdc_model_pkg::*;

  // ===========================================================================
  // Registers, commands and codes
  // ===========================================================================

  localparam bit [15:0] REG_ID              = 16'h0000;
  localparam bit [15:0] REG_CONTROL         = 16'h0001;
  localparam bit [15:0] REG_STATUS          = 16'h0002;
  localparam bit [15:0] REG_REFUSED         = 16'h0003;
  localparam bit [15:0] REG_GATE_START      = 16'h0004;
  localparam bit [15:0] REG_GATE_END        = 16'h0005;
  localparam bit [15:0] REG_BIN_SHIFT       = 16'h0006;
  localparam bit [15:0] REG_CFD_SHAPE       = 16'h0007;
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

  localparam bit [31:0] ID_VALUE            = 32'hAB0D_0001;
  localparam bit [31:0] STATUS_RESET        = 32'h0000_0040;
  localparam bit [31:0] GATE_END_RESET      = 32'h0004_0000;

  localparam bit [31:0] RUN_START           = 32'h1;
  localparam bit [31:0] RUN_STOP            = 32'h2;
  localparam bit [31:0] CLEAR               = 32'h4;

  // REFUSED bits
  localparam bit [31:0] REFUSE_CONFIG       = 32'h01;
  localparam bit [31:0] REFUSE_RUN_START    = 32'h02;
  localparam bit [31:0] REFUSE_CLEAR        = 32'h04;
  localparam bit [31:0] REFUSE_READOUT      = 32'h08;
  localparam bit [31:0] REFUSE_MBIST        = 32'h10;
  localparam bit [31:0] REFUSE_SEVERAL      = 32'h20;

  // Status pins, and the STATUS bits that differ from them
  localparam int        PIN_RUN_ACTIVE      = 0;
  localparam int        PIN_RUN_BUSY        = 1;
  localparam int        PIN_CLEAR_BUSY      = 2;
  localparam int        PIN_BIST_ACTIVE     = 3;
  localparam int        PIN_BIST_DONE       = 4;
  localparam int        PIN_BIST_FAIL       = 5;
  localparam int        PIN_REFUSED         = 6;
  localparam int        PIN_LOST            = 7;
  localparam int        STATUS_HIST_DIRTY   = 6;

  // TAP
  localparam bit [3:0]  IR_IDCODE           = 4'h1;
  localparam bit [3:0]  IR_SCAN_MODE        = 4'h2;
  localparam bit [3:0]  IR_MBIST_RUN        = 4'h3;
  localparam bit [3:0]  IR_MBIST_STATUS     = 4'h4;
  localparam bit [3:0]  IR_BYPASS           = 4'hF;
  localparam bit [3:0]  IR_CAPTURE          = 4'b0101;
  localparam bit [31:0] IDCODE_VALUE        = 32'h1AB0_D001;
  localparam int        MBIST_STATUS_LENGTH = 13;

  // Histogram
  localparam int        CLEAR_CYCLES        = 512;
  localparam int        MBIST_CYCLE_LIMIT   = 50000;
  localparam int        DRAIN_CYCLE_LIMIT   = 20000;

  // Scan
  localparam int        SCAN_FLUSH_CYCLES   = 1400;
  localparam int        SCAN_CHECKED_CYCLES = 64;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  realtime clk_period  = 8.333;
  logic    clk         = 1'b0;
  logic    adc_clk     = 1'b0;
  logic    jtag_tck    = 1'b0;
  logic    rst_n       = 1'b1;
  logic    jtag_trst_n = 1'b1;
  longint  core_cycles = 0;

  // clk takes its period from +period_ns, split into whole picoseconds
  initial begin
    real    period_ns;
    longint period_ps;

    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period = period_ns;
    period_ps  = longint'($rtoi(period_ns * 1000.0 + 0.5));
    spi.miso_settle = 2.0 * period_ns;
    forever begin
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // Offsets keep the three clocks apart at time zero. The drain test slows
  // adc_clk for one of its runs.
  realtime adc_half_period = 5.0;

  initial begin
    #3.1;
    forever #(adc_half_period) adc_clk = ~adc_clk;
  end

  initial begin
    #17.0;
    forever #50.0 jtag_tck = ~jtag_tck;
  end

  always @(posedge clk)
    core_cycles++;

  // Scan tester
  // In the scan modes the tester drives clk and adc_clk in phase from one
  // 40 ns clock, together with scan enable and the scan inputs on the ADC
  // pads. It takes the pins over while tester_on is set.
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime SCAN_STROBE = 10.0;

  bit         tester_on       = 1'b0;
  logic       tester_clk      = 1'b0;
  logic [9:0] tester_data [5] = '{default: '0};
  wire        clk_pin;
  wire        adc_clk_pin;
  wire  [9:0] adc_pin [5];

  assign clk_pin     = tester_on ? tester_clk : clk;
  assign adc_clk_pin = tester_on ? tester_clk : adc_clk;

  for (genvar channel = 0; channel < 5; channel++) begin : g_adc_pin
    assign adc_pin[channel] = tester_on ? tester_data[channel] : adc.data[channel];
  end

  // ===========================================================================
  // Chip and board
  // ===========================================================================

  wire [7:0] status;
  wire       spi_miso;
  wire       jtag_tdo;

  // TDO is a three-state pad, so the board holds it high while it is off
  pullup (jtag_tdo);

  spi_master  spi  (.miso (spi_miso));
  jtag_master jtag (.tck (jtag_tck), .tdo (jtag_tdo));
  adc_source  adc  (.adc_clk (adc_clk));

  aberdovey dut (
    .adc0_data   (adc_pin[0]),
    .adc1_data   (adc_pin[1]),
    .adc2_data   (adc_pin[2]),
    .adc3_data   (adc_pin[3]),
    .adc4_data   (adc_pin[4]),
    .adc_clk     (adc_clk_pin),
    .clk         (clk_pin),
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
  // Status monitors
  // ===========================================================================

  // The sample driven after the first adc_clk edge that follows a change of
  // run_active is taken as the first sample, or one past the last sample, of
  // the run. The bench keeps the inputs quiet around both edges, so an error
  // of a sample or two changes no count.
  longint  active_rise_index = 0;
  longint  active_fall_index = 0;
  int      active_rises      = 0;
  int      active_falls      = 0;
  realtime stop_issue_time   = 0.0;
  realtime busy_fall_time    = 0.0;
  realtime clear_rise_time   = 0.0;
  realtime clear_fall_time   = 0.0;
  int      bist_rises        = 0;
  realtime bist_rise_time    = 0.0;
  realtime bist_fall_time    = 0.0;

  // The monitors follow the pins from 2 ns after both power-up resets fall,
  // because before that a random start state drives them and their settling
  // at time zero is an edge of its own. They pause while SCAN_MODE gives the
  // pins to the scan chains.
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

  always @(negedge status[PIN_RUN_BUSY]) if (pins_functional) begin
    busy_fall_time = $realtime;
    if (stop_issue_time > 0.0)
      $display("%t  run_busy falls %0d cycles after the stop", $realtime,
               $rtoi((busy_fall_time - stop_issue_time) / clk_period + 0.5));
    stop_issue_time = 0.0;
  end

  always @(posedge status[PIN_CLEAR_BUSY]) if (pins_functional)
    clear_rise_time = $realtime;

  always @(negedge status[PIN_CLEAR_BUSY]) if (pins_functional)
    clear_fall_time = $realtime;

  always @(posedge status[PIN_BIST_ACTIVE]) if (pins_functional) begin
    bist_rise_time = $realtime;
    bist_rises++;
  end

  always @(negedge status[PIN_BIST_ACTIVE]) if (pins_functional)
    bist_fall_time = $realtime;

  // ===========================================================================
  // Checks
  // ===========================================================================

  tdc_model model;
  int       errors    = 0;
  string    test_name = "";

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

  function automatic void check_pins(input string what, input bit [7:0] expected);
    check(!$isunknown(status), $sformatf("%s: status pins unknown (%b)", what, status));
    check(status === expected, $sformatf("%s: status pins %b, expected %b", what, status, expected));
  endfunction

  task automatic wait_pin(input int index, input bit value, input int cycles, input string what);
    for (int cycle = 0; cycle < cycles && status[index] !== value; cycle++)
      @(posedge clk);
    check(status[index] === value, $sformatf("%s: status[%0d] reaches %b", what, index, value));
  endtask

  // A request was issued while run_busy was set
  function automatic bit busy_at(input realtime issue);
    return status[PIN_RUN_BUSY] === 1'b1 || busy_fall_time > issue + 50.0;
  endfunction

  function automatic longint unsigned cycles_between(input realtime first, input realtime last);
    return longint'($rtoi((last - first) / clk_period + 0.5));
  endfunction

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic reg_write(input bit [15:0] address, input bit [31:0] value);
    spi.write(address, value);
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] value);
    spi.read(address, value);
  endtask

  task automatic expect_register(input bit [15:0] address, input bit [31:0] expected,
                                 input string what);
    bit [31:0] value;

    reg_read(address, value);
    check_value(what, value, expected);
  endtask

  task automatic read_bin(input int channel, input int bin, output bit [31:0] value);
    reg_read(REG_HIST | 16'(channel << 11) | 16'(bin), value);
  endtask

  // Reads REFUSED, compares it with the status pin, and clears what was set
  task automatic expect_refused(input bit [31:0] expected, input string where);
    bit [31:0] value;

    reg_read(REG_REFUSED, value);
    check_value({where, ": REFUSED"}, value, expected);
    check(status[PIN_REFUSED] === (value != 0), {where, ": refused pin differs from REFUSED"});
    if (value != 0) begin
      reg_write(REG_REFUSED, value);
      expect_register(REG_REFUSED, 32'h0, {where, ": REFUSED after write-one-to-clear"});
      check(status[PIN_REFUSED] === 1'b0, {where, ": refused pin stays set after its clear"});
    end
  endtask

  // ===========================================================================
  // Configuration
  // ===========================================================================

  int        gate_start   = 0;
  int        gate_end     = GATE_END_RESET;
  int        bin_shift    = 8;
  int        cfd_delay    = 2;
  int        cfd_atten    = 8;
  int        baseline [5] = '{default: 0};
  int        threshold [5] = '{default: 'h3FF};

  // Values that the chip holds, so that only changes are written
  bit [31:0] chip_config [bit [15:0]];

  function automatic void forget_configuration();
    chip_config.delete();
    chip_config[REG_GATE_START] = 32'h0;
    chip_config[REG_GATE_END]   = GATE_END_RESET;
    chip_config[REG_BIN_SHIFT]  = 32'h8;
    chip_config[REG_CFD_SHAPE]  = 32'h82;
    for (int channel = 0; channel < 5; channel++) begin
      chip_config[REG_THRESHOLD + 16'(channel)] = 32'h3FF;
      chip_config[REG_BASELINE + 16'(channel)]  = 32'h0;
    end
    gate_start = 0;
    gate_end   = GATE_END_RESET;
    bin_shift  = 8;
    cfd_delay  = 2;
    cfd_atten  = 8;
    for (int channel = 0; channel < 5; channel++) begin
      baseline[channel]  = 0;
      threshold[channel] = 'h3FF;
    end
  endfunction

  task automatic write_config(input bit [15:0] address, input bit [31:0] value);
    if (chip_config.exists(address) && chip_config[address] == value)
      return;
    reg_write(address, value);
    chip_config[address] = value;
  endtask

  task automatic configure();
    write_config(REG_GATE_START, gate_start);
    write_config(REG_GATE_END, gate_end);
    write_config(REG_BIN_SHIFT, bin_shift);
    write_config(REG_CFD_SHAPE, (cfd_atten << 4) | cfd_delay);
    for (int channel = 0; channel < 5; channel++) begin
      write_config(REG_THRESHOLD + 16'(channel), threshold[channel]);
      write_config(REG_BASELINE + 16'(channel), baseline[channel]);
    end
    model.configure(gate_start, gate_end, bin_shift, cfd_delay, cfd_atten, baseline, threshold);
  endtask

  // Configuration readback
  task automatic check_configuration(input string where);
    foreach (chip_config[address])
      expect_register(address, chip_config[address], $sformatf("%s: register 0x%04h", where, address));
  endtask

  // The same level on every channel, with the baseline register set to it
  function automatic void set_channels(input int level, input int limit, input int noise);
    for (int channel = 0; channel < 5; channel++) begin
      baseline[channel]  = level;
      threshold[channel] = limit;
      adc.level[channel] = level;
      adc.noise[channel] = noise;
    end
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Register values and the model restart with every rst_n
  function automatic void core_reset_done();
    model = new();
    forget_configuration();
  endfunction

  // Both resets are held until 201 ns. jtag_trst_n stays low in runs that
  // leave the TAP unused, as the board must hold it.
  task automatic power_up(input bit use_tap);
    #150.5;
    check_pins("during the power-up reset", 8'h00);
    rst_n = 1'b1;
    if (use_tap)
      jtag_trst_n = 1'b1;
    core_reset_done();
    repeat (4)
      @(posedge clk);
    check_pins("after the power-up reset", 8'h00);
    if (use_tap)
      jtag.reset_logic();
  endtask

  // rst_n at its minimum length
  task automatic pulse_reset();
    rst_n = 1'b0;
    #10.0;
    check_pins("while rst_n is low", 8'h00);
    #10.0;
    rst_n = 1'b1;
    core_reset_done();
  endtask

  // jtag_trst_n at its minimum length
  task automatic pulse_tap_reset();
    jtag_trst_n = 1'b0;
    #100.0;
    jtag_trst_n = 1'b1;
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

  function automatic void wide_pulse(input int channel, input longint at, input int height);
    check(run_first + at > adc.index + 1, $sformatf("pulse at run sample %0d lies in the past", at));
    adc.wide_pulse(channel, run_first + at, height);
  endfunction

  // Pulses every period samples, with random heights and shapes
  function automatic void train(input int channel, input longint from, input longint to,
                                input int period);
    for (longint at = from; at < to; at += period) begin
      int height;
      int lead;
      int tail;

      height = 4 * int'($urandom_range(60, 120));
      lead   = int'($urandom_range(40, 65));
      tail   = int'($urandom_range(10, 30));
      pulse(channel, at, height, lead, tail);
    end
  endfunction

  task automatic wait_sample(input longint at);
    while (adc.index < run_first + at)
      @(posedge adc_clk);
  endtask

  task automatic clear_histogram();
    reg_write(REG_CONTROL, CLEAR);
    check(status[PIN_CLEAR_BUSY] === 1'b1, "clear_busy set after CLEAR");
    for (int cycle = 0; cycle < 4 * CLEAR_CYCLES && status[PIN_CLEAR_BUSY] !== 1'b0; cycle++)
      @(posedge clk);
    check(status[PIN_CLEAR_BUSY] === 1'b0, "clear_busy falls");
    check(cycles_between(clear_rise_time, clear_fall_time) >= CLEAR_CYCLES,
          $sformatf("clear_busy high for %0d cycles", cycles_between(clear_rise_time, clear_fall_time)));
    model.clear();
  endtask

  task automatic start_run();
    int rises;

    rises = active_rises;
    reg_write(REG_CONTROL, RUN_START);
    for (int cycle = 0; cycle < 100 && active_rises == rises; cycle++)
      @(posedge adc_clk);
    #1.0;
    check(active_rises != rises, "run start accepted");
    check(status[PIN_RUN_BUSY] === 1'b1, "run_busy set with run_active");
    run_first = active_rise_index;
  endtask

  task automatic wait_drain(input string where);
    int cycles;

    cycles = 0;
    while (status[PIN_RUN_BUSY] !== 1'b0 && cycles < DRAIN_CYCLE_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    check(status[PIN_RUN_BUSY] === 1'b0,
          $sformatf("%s: run_busy falls within %0d cycles of the stop", where, DRAIN_CYCLE_LIMIT));
  endtask

  // The model gets every sample of the run once the last one is known
  task automatic feed_model();
    int sample [5];

    model.start_run();
    for (longint at = run_first; at <= run_last; at++) begin
      adc.sample_at(at, sample);
      model.push_samples(sample);
    end
    model.stop_run();
  endtask

  // A last run sample of -1 takes it from the fall of run_active
  task automatic stop_run(input bit drain = 1'b1, input longint last = -1);
    int falls;

    falls = active_falls;
    reg_write(REG_CONTROL, RUN_STOP);
    stop_issue_time = spi.write_issue_time;
    for (int cycle = 0; cycle < 100 && active_falls == falls; cycle++)
      @(posedge adc_clk);
    #1.0;
    check(active_falls != falls, "run stop accepted");
    run_last = (last < 0) ? active_fall_index - 1 : run_first + last;
    feed_model();
    if (drain)
      wait_drain("stop");
  endtask

  // A write frame takes 5.55 us from its call to the SCLK rise of its last
  // bit, 555 samples at 100 MS/s
  function automatic realtime write_issue_delay();
    return spi.select_lead + 55.0 * (spi.sclk_low + spi.sclk_high);
  endfunction

  task automatic stop_run_at(input longint at, input bit drain = 1'b1);
    longint lead;

    lead = longint'($rtoi(write_issue_delay() / (2.0 * adc_half_period)));
    check(adc.index <= run_first + at - lead, $sformatf("stop at run sample %0d sent late", at));
    wait_sample(at - lead);
    stop_run(drain);
  endtask

  // Issues the stop 20 ns after the adc_clk edge that starts sample at - 1,
  // so that at is the last sample of the run. This needs an ADC period far
  // longer than the stop's own path. The stop takes effect two or three clk
  // cycles after its issue, the run-enable synchronizer takes it on the next
  // two adc_clk edges, and run_wr_en falls on the third, whose FIFO write is
  // the last and holds the sample that the first of them started.
  task automatic stop_run_exact(input longint at);
    realtime period;
    longint  edges;
    longint  started;

    period = 2.0 * adc_half_period;
    edges  = longint'($rtoi((write_issue_delay() - 20.0) / period)) + 1;
    check(adc.index < run_first + at - 1 - edges, $sformatf("stop at run sample %0d sent late", at));
    do begin
      @(posedge adc_clk);
      #0.1;
      started = adc.index - run_first;
    end while (started < at - 1 - edges);
    #((at - 1 - started) * period + 20.0 - 0.1 - write_issue_delay());
    stop_run(1'b1, at);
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
    check_value({where, ": EVENTS_OVERFLOW"}, value, model.events_overflow);
    reg_read(REG_BIN_OVERFLOW, value);
    check_value({where, ": BIN_OVERFLOW"}, value, model.bin_overflow);
    reg_read(REG_HITS_BINNED, value);
    check_value({where, ": HITS_BINNED"}, value, model.hits_binned);
    note($sformatf("%s: model has %0d accepted, %0d pile-up, %0d end-of-run events, %0d hits binned",
                   where, model.events_accepted, model.events_pileup, model.events_eor,
                   model.hits_binned));
  endtask

  // Reads every bin that the model counts, up to limit of them, and then the
  // empty bins beside them, up to empty_limit, since SPI reads take 6.4 us.
  task automatic check_histogram(input string where, input int limit, input int empty_limit);
    bit [31:0] value;
    int        filled;
    int        read_filled;
    int        read_empty;
    int        stride;

    filled = 0;
    for (int channel = 0; channel < 4; channel++)
      for (int bin = 0; bin < 2048; bin++)
        if (model.hist[channel][bin] != 0)
          filled++;
    stride = (filled + limit - 1) / limit;
    if (stride < 1)
      stride = 1;

    read_filled = 0;
    read_empty  = 0;
    for (int channel = 0; channel < 4; channel++) begin
      int seen;

      seen = 0;
      for (int bin = 0; bin < 2048; bin++) begin
        if (model.hist[channel][bin] == 0)
          continue;
        if (seen++ % stride != 0)
          continue;
        read_bin(channel, bin, value);
        check_value($sformatf("%s: hist[%0d][%0d]", where, channel, bin), value,
                    model.hist[channel][bin]);
        read_filled++;
        for (int side = -1; side <= 1; side += 2) begin
          int next;

          next = bin + side;
          if (next < 0 || next > 2047 || model.hist[channel][next] != 0 || read_empty >= empty_limit)
            continue;
          read_bin(channel, next, value);
          check_value($sformatf("%s: hist[%0d][%0d]", where, channel, next), value, 0);
          read_empty++;
        end
      end
    end
    note($sformatf("%s: %0d of %0d filled bins and %0d empty bins read", where, read_filled,
                   filled, read_empty));
  endtask

  // ===========================================================================
  // TAP sequences
  // ===========================================================================

  task automatic read_mbist_status(output bit [12:0] value);
    bit [63:0] out;

    jtag.scan_dr(MBIST_STATUS_LENGTH, 64'h0, out);
    value = out[12:0];
  endtask

  // Three TMS-low cycles reach Run-Test/Idle from Test-Logic-Reset whether or
  // not the TAP still holds its reset for two edges.
  task automatic expect_idcode_after_reset(input string where);
    bit [63:0] out;

    jtag.idle(3);
    jtag.scan_dr(32, 64'h0, out);
    check_value({where, ": IDCODE selected"}, out[31:0], IDCODE_VALUE);
  endtask

  // 10,240 operation cycles and at most 32 of sequencing, with a few cycles
  // for the status registers
  function automatic void check_bist_length();
    longint cycles;

    cycles = cycles_between(bist_rise_time, bist_fall_time);
    check(cycles >= 10240 && cycles <= 10240 + 32 + 4,
          $sformatf("bist_active high for %0d cycles", cycles));
  endfunction

  // Polls MBIST_STATUS, which must be the current instruction, until done
  task automatic wait_mbist_done(input string where, output bit [12:0] value);
    realtime deadline;

    deadline = $realtime + 2.0 * MBIST_CYCLE_LIMIT * clk_period;
    value    = '0;
    while (!value[0] && $realtime < deadline)
      read_mbist_status(value);
    check(value[0], {where, ": BIST done"});
  endtask

  // ===========================================================================
  // Scan
  // ===========================================================================

  task automatic load_scan_mode();
    pins_functional = 1'b0;
    jtag.load(IR_SCAN_MODE);
    repeat (4)
      @(posedge clk);
  endtask

  // The tester takes clk and adc_clk while both are low, so that no pin sees
  // an extra edge, and holds them low with every ADC pad at 0.
  task automatic tester_take();
    tester_data = '{default: '0};
    do
      @(negedge clk);
    while (adc_clk !== 1'b0);
    tester_clk = 1'b0;
    tester_on  = 1'b1;
  endtask

  task automatic tester_release();
    tester_data = '{default: '0};
    do
      @(negedge clk);
    while (adc_clk !== 1'b0);
    tester_on = 1'b0;
  endtask

  // With SCAN_MODE loaded, shifts zeros into all eight chains for more
  // cycles than the longest chain holds (1,237 flip-flops in the routed
  // layout), after which every chain output on the status pins must be 0.
  // In RTL the scan inputs of the output muxes are tied low, so the same
  // check holds there. Scan enable is adc0_data[9] and the scan inputs are
  // adc0_data[1:0], adc1_data[2:0] and adc3_data[2:0], all held at 0 here.
  // The clocks stay stopped afterwards until tester_release().
  task automatic scan_flush(input string where);
    int strobes_high;

    tester_take();
    tester_data[0][9] = 1'b1;
    strobes_high = 0;
    for (int cycle = 0; cycle < SCAN_FLUSH_CYCLES; cycle++) begin
      tester_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      tester_clk = 1'b0;
      #(SCAN_PERIOD / 2.0 - SCAN_STROBE);
      if (cycle >= SCAN_FLUSH_CYCLES - SCAN_CHECKED_CYCLES && status !== 8'h00)
        strobes_high++;
      #(SCAN_STROBE);
    end
    tester_data[0][9] = 1'b0;
    check(strobes_high == 0,
          $sformatf("%s: status pins 0 after %0d shifts of zeros, %0d of the last %0d strobes not (%b)",
                    where, SCAN_FLUSH_CYCLES, strobes_high, SCAN_CHECKED_CYCLES, status));
  endtask

  // ===========================================================================
  // Traffic
  // ===========================================================================

  // Three events with one hit a channel at fixed offsets, so that every event
  // fills the same bins
  task automatic exact_run(input string where);
    gate_start = -10 * 256;
    gate_end   = 200 * 256;
    bin_shift  = 8;
    set_channels(100, 70, 0);
    configure();
    start_run();
    for (int event_index = 0; event_index < 3; event_index++) begin
      longint muon;

      muon = 60 + 300 * event_index;
      pulse(0, muon, 400);
      pulse(1, muon - 5, 320, 40, 20);
      pulse(2, muon + 33, 360, 45, 30);
      pulse(3, muon + 97, 280, 55, 15);
      pulse(4, muon + 180, 400, 60, 35);
    end
    stop_run_at(1000);
    check_counters(where);
    check_histogram(where, 16, 4);
  endtask

  // ===========================================================================
  // workload
  // ===========================================================================

  // Every positron channel pulses every 6 samples and muons come every 203
  // samples against a gate of 200, so gates tile the time. About 65 hits a
  // microsecond are accepted against the histogram's 60, so the ring backlog
  // grows from the first gate on, and HITS_BINNED is read twice while it lasts.
  // The figures are printed for the workload run alone, which gives the
  // sustained rate and the power window.
  task automatic sustained_run(input string where, input bit figures);
    localparam longint SPAN = 8300;

    bit [31:0] first_binned;
    bit [31:0] last_binned;
    realtime   first_time;
    realtime   last_time;
    bit [31:0] value;
    bit [31:0] hits [5];
    bit [31:0] lost [5];
    bit [31:0] events [4];
    longint    cycles;
    longint    lost_total;

    set_channels(100, 70, 3);
    gate_start = 0;
    gate_end   = 200 * 256;
    bin_shift  = 5;
    configure();
    clear_histogram();
    start_run();

    for (longint muon = 40; muon + 200 < SPAN - 60; muon += 203)
      pulse(0, muon, 400);
    train(1, 30, SPAN - 40, 6);
    train(2, 31, SPAN - 40, 6);
    train(3, 33, SPAN - 40, 6);
    train(4, 34, SPAN - 40, 6);

    // saturated window
    wait_sample(2000);
    reg_read(REG_HITS_BINNED, first_binned);
    first_time = spi.read_issue_time;
    wait_sample(7000);
    reg_read(REG_HITS_BINNED, last_binned);
    last_time = spi.read_issue_time;
    cycles = cycles_between(first_time, last_time);
    check(last_binned > first_binned, {where, ": HITS_BINNED grows during the run"});
    if (last_binned > first_binned) begin
      longint per_khit;

      per_khit = (cycles * 1000 + (last_binned - first_binned) / 2) / (last_binned - first_binned);
      note($sformatf("%s: %0d hits binned in %0d cycles", where, last_binned - first_binned, cycles));
      if (figures)
        $display("FIGURE hist_cycles_per_khit %0d", per_khit);
      else
        check(per_khit <= 2000, $sformatf("%s: %0d cycles for 1,000 hits", where, per_khit));
    end
    if (figures) begin
      $display("FIGURE saturated_from_ns %0d", $rtoi(first_time));
      $display("FIGURE saturated_to_ns %0d", $rtoi(last_time));
    end

    stop_run_at(SPAN);

    // conservation
    lost_total = 0;
    for (int channel = 0; channel < 5; channel++) begin
      reg_read(REG_HITS + 16'(channel), hits[channel]);
      reg_read(REG_LOST + 16'(channel), lost[channel]);
      check_value($sformatf("%s: HITS[%0d]", where, channel), hits[channel], model.hits[channel]);
      lost_total += lost[channel];
    end
    reg_read(REG_EVENTS_ACCEPTED, events[0]);
    reg_read(REG_EVENTS_PILEUP, events[1]);
    reg_read(REG_EVENTS_EOR, events[2]);
    reg_read(REG_EVENTS_OVERFLOW, events[3]);
    check_value({where, ": events decided against muons kept"},
                events[0] + events[1] + events[2] + events[3], hits[0] - lost[0]);
    note($sformatf("%s: LOST %0d %0d %0d %0d %0d, EVENTS_OVERFLOW %0d, status lost pin %b", where,
                   lost[0], lost[1], lost[2], lost[3], lost[4], events[3], status[PIN_LOST]));
    check(status[PIN_LOST] === (lost_total != 0 || events[3] != 0),
          {where, ": lost pin follows LOST and EVENTS_OVERFLOW"});

    // without losses the model holds exactly
    if (lost_total == 0 && events[3] == 0) begin
      check_value({where, ": EVENTS_ACCEPTED"}, events[0], model.events_accepted);
      check_value({where, ": EVENTS_PILEUP"}, events[1], model.events_pileup);
      check_value({where, ": EVENTS_EOR"}, events[2], model.events_eor);
      reg_read(REG_BIN_OVERFLOW, value);
      check_value({where, ": BIN_OVERFLOW"}, value, model.bin_overflow);
      reg_read(REG_HITS_BINNED, value);
      check_value({where, ": HITS_BINNED"}, value, model.hits_binned);
      check_histogram(where, 16, 4);
    end else begin
      note({where, ": losses, so only conservation is checked"});
    end
  endtask

  task automatic test_workload();
    power_up(1'b0);
    sustained_run("workload", 1'b1);

    // One gate of 65 us at the full rate holds about 4,300 hits, more than
    // the ring's 4,096 entries, so its event is vetoed for ring overflow. The
    // model keeps no ring and counts it as accepted.
    ring_overflow_run();
  endtask

  task automatic ring_overflow_run();
    longint unsigned accepted;
    longint unsigned binned;
    bit [31:0]       value;

    accepted   = model.events_accepted;
    binned     = model.hits_binned;
    gate_start = 0;
    gate_end   = 6500 * 256;
    bin_shift  = 13;
    configure();
    start_run();
    pulse(0, 40, 400);
    for (int channel = 1; channel <= 4; channel++)
      train(channel, 30 + channel, 6545, 6);
    stop_run_at(6700);
    check_value("ring overflow: model accepts the event", model.events_accepted, accepted + 1);
    expect_register(REG_EVENTS_OVERFLOW, 32'h1, "ring overflow: EVENTS_OVERFLOW");
    expect_register(REG_EVENTS_ACCEPTED, accepted, "ring overflow: EVENTS_ACCEPTED");
    expect_register(REG_HITS_BINNED, binned, "ring overflow: HITS_BINNED");
    expect_register(REG_LOST + 16'd2, 32'h0, "ring overflow: LOST[2]");
    reg_read(REG_HITS + 16'd3, value);
    check_value("ring overflow: HITS[3]", value, model.hits[3]);
    check(status[PIN_LOST] === 1'b1, "ring overflow: lost pin set");
    reg_read(REG_STATUS, value);
    check(value[PIN_LOST], "ring overflow: lost set in STATUS");
    clear_histogram();
    check(status[PIN_LOST] === 1'b0, "lost pin cleared by a clear");
  endtask

  // ===========================================================================
  // basic
  // ===========================================================================

  task automatic shape_run(input int delay, input int limits [5]);
    baseline   = '{100, 140, 90, 120, 60};
    threshold  = limits;
    cfd_delay  = delay;
    cfd_atten  = 8;
    gate_start = 0;
    gate_end   = 250 * 256;
    bin_shift  = 5;
    for (int channel = 0; channel < 5; channel++) begin
      adc.level[channel] = baseline[channel];
      adc.noise[channel] = 0;
    end
    configure();
    check_configuration($sformatf("delay %0d", delay));

    start_run();
    for (int event_index = 0; event_index < 3; event_index++) begin
      longint muon;

      muon = 60 + 400 * event_index;
      wide_pulse(0, muon, 400);
      for (int channel = 1; channel <= 4; channel++) begin
        wide_pulse(channel, muon + 20 * channel + 7 * event_index, 240 + 40 * channel);
        pulse(channel, muon + 120 + 20 * channel, threshold[channel] + 4, 30, 30);
        pulse(channel, muon + 200 + 10 * channel, threshold[channel] - 4, 30, 30);
      end
    end

    // the muon channel's small pulses come after the last gate
    pulse(0, 1300, threshold[0] + 4, 30, 30);
    pulse(0, 1400, threshold[0] - 4, 30, 30);
    stop_run_at(1500);
    note($sformatf("delay %0d: model has hits %0d %0d %0d %0d %0d", delay, model.hits[0],
                   model.hits[1], model.hits[2], model.hits[3], model.hits[4]));
  endtask

  task automatic test_basic();
    power_up(1'b0);
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_STATUS, STATUS_RESET, "STATUS after reset");

    // own baseline and threshold on each channel, quiet inputs
    baseline  = '{100, 140, 90, 120, 60};
    threshold = '{70, 80, 60, 90, 75};
    for (int channel = 0; channel < 5; channel++) begin
      adc.level[channel] = baseline[channel];
      adc.noise[channel] = 0;
    end
    gate_start = -16 * 256;
    gate_end   = 64 * 256;
    bin_shift  = 8;
    configure();
    expect_register(REG_GATE_START, gate_start, "GATE_START");
    expect_register(REG_GATE_END, gate_end, "GATE_END");
    expect_register(REG_THRESHOLD + 16'd3, threshold[3], "THRESHOLD[3]");
    expect_register(REG_BASELINE + 16'd1, baseline[1], "BASELINE[1]");
    clear_histogram();

    // One pulse on all five channels at one sample, over several starts. The
    // delay moves each start against adc_clk.
    for (int start = 0; start < 4; start++) begin
      #(1.3 + 2.6 * start);
      start_run();
      for (int channel = 0; channel < 5; channel++)
        pulse(channel, 40, 300 + 40 * start);
      stop_run_at(600);
    end

    // events with hits before and after their muon, and a pile-up pair
    gate_start = -20 * 256;
    gate_end   = 300 * 256;
    bin_shift  = 6;
    configure();
    start_run();
    for (int event_index = 0; event_index < 4; event_index++) begin
      longint muon;

      muon = 60 + 400 * event_index;
      pulse(0, muon, 400);
      pulse(1, muon - 30, 320, 40, 20);
      pulse(1, muon - 12, 320, 40, 20);
      pulse(2, muon + 37, 360, 45, 30);
      pulse(2, muon + 310, 360, 45, 30);
      pulse(3, muon + 121, 280, 55, 15);
      pulse(4, muon + 262, 400, 60, 35);
    end
    pulse(0, 1700, 400);
    pulse(1, 1750, 320, 40, 20);
    pulse(0, 1900, 400);
    pulse(3, 1950, 280, 55, 15);
    stop_run_at(2400);

    // bins 2,047 and 2,048
    gate_start = 0;
    gate_end   = 2100 * 256;
    bin_shift  = 8;
    configure();
    start_run();
    pulse(0, 50, 400);
    pulse(1, 50 + 2047, 400);
    pulse(2, 50 + 2048, 400);
    pulse(3, 50 + 2047, 400);
    pulse(4, 50 + 2048, 400);
    pulse(0, 2160, 400);
    pulse(1, 2160 + 2048, 400);
    pulse(2, 2160 + 2047, 400);
    pulse(3, 2160 + 2048, 400);
    pulse(4, 2160 + 2047, 400);
    stop_run_at(4360);

    // CFD delays of 4 and 6. The thresholds have bit 3 clear in the first run
    // and set in the second, and small pulses peak 4 above or 4 below them,
    // so that bit decides on every channel whether they arm it.
    shape_run(4, '{82, 100, 113, 67, 133});
    shape_run(6, '{90, 108, 121, 75, 141});

    check_counters("basic");
    check_histogram("basic", 24, 8);

    // every start put one hit in bin 16 of each channel
    for (int channel = 0; channel < 4; channel++)
      check_value($sformatf("basic: model bin 16 of channel %0d", channel), model.hist[channel][16], 4);

    // Bins of one timestamp unit, so that a fraction one unit off in a muon
    // or a positron moves its bin
    clear_histogram();
    set_channels(100, 70, 0);
    cfd_delay  = 2;
    gate_start = 0;
    gate_end   = 2047;
    bin_shift  = 0;
    configure();
    start_run();
    for (int event_index = 0; event_index < 6; event_index++) begin
      longint muon;

      muon = 60 + 100 * event_index;
      pulse(0, muon, 200 + 40 * event_index, 40 + 4 * event_index, 15 + event_index);
      for (int channel = 1; channel <= 4; channel++)
        pulse(channel, muon + 2 * channel - 1 - event_index % 2, 150 + 60 * channel + 10 * event_index,
              40 + 5 * channel, 10 + 4 * channel);
    end
    stop_run_at(800);
    check_counters("fine bins");
    check_histogram("fine bins", 24, 4);

    expect_refused(32'h0, "basic");

    // a stop while idle is ignored, a stop and start together are refused
    reg_write(REG_CONTROL, RUN_STOP);
    expect_refused(32'h0, "stop while idle");
    reg_write(REG_CONTROL, RUN_START | RUN_STOP);
    check(status[PIN_RUN_ACTIVE] === 1'b0, "no run after two commands in one write");
    expect_refused(REFUSE_SEVERAL, "two commands in one write");
    check_pins("basic end", 8'h00);
  endtask

  // ===========================================================================
  // gates
  // ===========================================================================

  // Hits at fixed offsets from each muon, on every channel
  function automatic void gate_hits(input longint muon, input int offsets [4]);
    for (int channel = 1; channel <= 4; channel++)
      pulse(channel, muon + offsets[channel - 1], 400);
  endfunction

  task automatic test_gates();
    int        zero_muons [7] = '{100, 298, 600, 802, 1100, 1300, 1700};
    int        late_muons [5] = '{100, 1000, 2100, 3102, 4200};
    bit [31:0] value;

    power_up(1'b0);
    set_channels(100, 70, 0);
    clear_histogram();

    // gate_start negative: W = 400 samples
    gate_start = -100 * 256;
    gate_end   = 300 * 256;
    bin_shift  = 8;
    configure();
    start_run();
    pulse(0, 100, 400);
    pulse(0, 498, 400);
    gate_hits(100, '{-60, 0, 150, 290});
    gate_hits(498, '{-60, 0, 150, 290});
    pulse(0, 1000, 400);
    pulse(0, 1402, 400);
    pulse(0, 1900, 400);
    gate_hits(1000, '{-60, 0, 150, 290});
    gate_hits(1402, '{-60, 0, 150, 290});
    gate_hits(1900, '{-60, 0, 150, 290});
    pulse(1, 1402 - 104, 400);
    pulse(1, 1900 - 100, 400);
    pulse(3, 1900 + 300, 400);
    stop_run_at(2320);
    reg_read(REG_EVENTS_PILEUP, value);
    check_value("gate_start negative: EVENTS_PILEUP", value, model.events_pileup);
    reg_read(REG_EVENTS_ACCEPTED, value);
    check_value("gate_start negative: EVENTS_ACCEPTED", value, model.events_accepted);

    // gate_start zero: W = 200 samples, pairs 198, 202 and 200 apart
    gate_start = 0;
    gate_end   = 200 * 256;
    bin_shift  = 7;
    configure();
    start_run();
    foreach (zero_muons[index]) begin
      pulse(0, zero_muons[index], 400);
      gate_hits(zero_muons[index], '{0, 20, 101, 180});
    end
    pulse(4, 1700 + 200, 400);
    stop_run_at(2050);
    reg_read(REG_EVENTS_PILEUP, value);
    check_value("gate_start zero: EVENTS_PILEUP", value, model.events_pileup);
    reg_read(REG_EVENTS_ACCEPTED, value);
    check_value("gate_start zero: EVENTS_ACCEPTED", value, model.events_accepted);

    // gate_start positive: gs = 2 us, ge = 10 us, W = 10 us
    gate_start = 200 * 256;
    gate_end   = 1000 * 256;
    bin_shift  = 7;
    configure();
    start_run();
    foreach (late_muons[index]) begin
      pulse(0, late_muons[index], 400);
      gate_hits(late_muons[index], '{150, 200, 550, 999});
    end
    pulse(2, 4200 + 1000, 400);
    stop_run_at(5320);

    // gate_start at the sorter's bound of -36 samples with every positron
    // channel at the full rate. Each positron waits 36 samples for the muon
    // keys, which fills its sorter input FIFO and head buffer, and every one
    // must reach its bin.
    gate_start = -36 * 256;
    gate_end   = 100 * 256;
    bin_shift  = 6;
    configure();
    start_run();
    for (int muon = 100; muon < 1400; muon += 150)
      pulse(0, muon, 400);
    for (int channel = 1; channel <= 4; channel++)
      train(channel, 40 + channel, 1400, 6);
    stop_run_at(1520);
    reg_read(REG_HITS_BINNED, value);
    check_value("gate_start at the sorter bound: HITS_BINNED", value, model.hits_binned);

    check_counters("gates");
    check_histogram("gates", 28, 8);
    expect_refused(32'h0, "gates");
  endtask

  // ===========================================================================
  // drain
  // ===========================================================================

  task automatic test_drain();
    bit [12:0] mbist;
    bit [31:0] value;
    realtime   issue;
    longint    last_muon;

    power_up(1'b1);
    set_channels(100, 70, 3);
    gate_start = 0;
    gate_end   = 1000 * 256;
    bin_shift  = 16;
    configure();
    clear_histogram();

    // Five accepted gates of 10 us at the full rate leave at least 1,350
    // cycles of histogram work after a stop 400 samples into the sixth gate.
    start_run();
    for (int event_index = 0; event_index <= 5; event_index++)
      pulse(0, 40 + 1005 * event_index, 400);
    last_muon = 40 + 1005 * 5;
    for (int channel = 1; channel <= 4; channel++)
      train(channel, 30 + channel, last_muon + 390, 6);

    // requests refused in the run
    wait_sample(300);
    read_bin(0, 0, value);
    check_value("readout in a run returns 0", value, 0);
    reg_write(REG_GATE_END, 500 * 256);
    expect_register(REG_GATE_END, gate_end, "GATE_END unchanged by a write in a run");
    reg_read(REG_STATUS, value);
    check_value("STATUS in a run", value & 32'h7, 32'h3);
    expect_refused(REFUSE_READOUT | REFUSE_CONFIG, "requests in a run");

    // requests refused in the drain
    stop_run_at(last_muon + 400, 1'b0);
    check(status[PIN_RUN_BUSY] === 1'b1, "run_busy holds after the stop");
    fork
      begin
        reg_write(REG_CONTROL, CLEAR);
        issue = spi.write_issue_time;
        check(busy_at(issue), "clear issued in the drain");
        check(status[PIN_CLEAR_BUSY] === 1'b0, "no clear in the drain");
        read_bin(1, 0, value);
        issue = spi.read_issue_time;
        check(busy_at(issue), "readout issued in the drain");
        check_value("readout in the drain returns 0", value, 0);
      end
      begin
        jtag.load(IR_MBIST_RUN);
        check(status[PIN_RUN_BUSY] === 1'b1, "MBIST_RUN issued in the drain");
        jtag.load(IR_MBIST_STATUS);
        read_mbist_status(mbist);
        check_value("MBIST_STATUS after MBIST_RUN in the drain", mbist, 13'h0004);
      end
    join
    wait_drain("first run");
    check_value("bist_active rises", bist_rises, 0);
    expect_refused(REFUSE_CLEAR | REFUSE_READOUT | REFUSE_MBIST, "requests in the drain");
    reg_read(REG_EVENTS_EOR, value);
    check_value("first run: EVENTS_EOR", value, model.events_eor);
    reg_read(REG_EVENTS_ACCEPTED, value);
    check_value("first run: EVENTS_ACCEPTED", value, model.events_accepted);
    reg_read(REG_HITS_BINNED, value);
    check_value("first run: HITS_BINNED", value, model.hits_binned);

    // Second run with gs = -200 ns: sparse events, bursts before a gate end,
    // a full-rate gate that closes just before the stop, and a hit 10 samples
    // before the stop. A full rate with gs at -2 us would fill the sorter
    // FIFOs, which then hold every hit for 2 us.
    gate_start = -20 * 256;
    gate_end   = 600 * 256;
    bin_shift  = 15;
    configure();
    start_run();
    for (int muon = 300; muon <= 1700; muon += 700) begin
      pulse(0, muon, 400);
      gate_hits(muon, '{-15, 0, 250, 590});
    end
    pulse(0, 2400, 400);
    for (int channel = 1; channel <= 4; channel++) begin
      pulse(channel, 2400 + 600 - 9, 400);
      pulse(channel, 2400 + 600 - 5, 400);
      pulse(channel, 2400 + 600 - 1, 400);
    end
    last_muon = 3100;
    pulse(0, last_muon, 400);
    for (int channel = 1; channel <= 4; channel++)
      train(channel, last_muon - 20 + channel, last_muon + 600, 6);
    pulse(3, last_muon + 640, 400);
    stop_run_at(last_muon + 650, 1'b0);
    reg_read(REG_STATUS, value);
    issue = spi.read_issue_time;
    check(busy_at(issue), "STATUS read in the drain");
    check_value("STATUS in the drain", value & 32'h7, 32'h2);
    wait_drain("second run");

    // Third run with gs = -360 ns and a last gate that closes 10 samples
    // before the stop. The positrons of the last 36 samples wait for the muon
    // keys until the muon stream ends, so the positron side ends after the
    // muon side, and the last gate must still get them.
    gate_start = -36 * 256;
    gate_end   = 20 * 256;
    bin_shift  = 5;
    configure();
    start_run();
    for (int muon = 200; muon <= 600; muon += 200) begin
      pulse(0, muon, 400);
      gate_hits(muon, '{-30, -5, 5, 15});
    end
    gate_hits(600, '{2, 9, 12, -12});
    stop_run_at(630);
    reg_read(REG_EVENTS_ACCEPTED, value);
    check_value("third run: EVENTS_ACCEPTED", value, model.events_accepted);
    reg_read(REG_HITS_BINNED, value);
    check_value("third run: HITS_BINNED", value, model.hits_binned);

    // Fourth run: a 24 us gate with a pulse every 4 samples on each positron
    // channel gives the ring reader about 40 us of work once its event is
    // decided. Meanwhile seven muons that pile up and an eighth one a gate
    // later fill the pending-event queue, and the eighth gate is still open
    // at the stop. A run start in the drain must be refused.
    gate_start = 0;
    gate_end   = 2400 * 256;
    bin_shift  = 9;
    configure();
    start_run();
    pulse(0, 40, 400);
    for (int channel = 1; channel <= 4; channel++)
      train(channel, 30 + channel, 2420, 4);
    for (int muon = 2450; muon < 2450 + 7 * 6; muon += 6)
      pulse(0, muon, 400);
    last_muon = 2450 + 6 * 6 + 2410;
    pulse(0, last_muon, 400);
    stop_run_at(last_muon + 100, 1'b0);
    reg_write(REG_CONTROL, RUN_START);
    issue = spi.write_issue_time;
    check(busy_at(issue), "run start issued in the drain");
    check(status[PIN_RUN_ACTIVE] === 1'b0, "no run from a start in the drain");
    wait_drain("fourth run");
    expect_refused(REFUSE_RUN_START, "run start in the drain");
    reg_read(REG_EVENTS_PILEUP, value);
    check_value("fourth run: EVENTS_PILEUP", value, model.events_pileup);
    reg_read(REG_EVENTS_EOR, value);
    check_value("fourth run: EVENTS_EOR", value, model.events_eor);
    reg_read(REG_EVENTS_ACCEPTED, value);
    check_value("fourth run: EVENTS_ACCEPTED", value, model.events_accepted);

    // Fifth run: the stop comes while the last hits are still inside the CFD
    // channels. A stop sent for sample 700 ends the run at sample 704 or
    // 705, after the stop's path through the SPI slave and the run-enable
    // synchronizer. With gs = 4 and ge = 12 samples the muon's gate closes
    // before the last sample but its decision point lies beyond it, so the
    // event is decided only by the end of run, and the hits that cross in
    // samples 698 to 703 are still in the divide when the FIFOs run empty.
    gate_start = 4 * 256;
    gate_end   = 12 * 256;
    bin_shift  = 4;
    configure();
    start_run();
    pulse(0, 690, 400);
    pulse(1, 696, 400);
    pulse(2, 698, 400);
    pulse(3, 700, 400);
    pulse(4, 701, 400);
    stop_run_at(700);
    reg_read(REG_EVENTS_ACCEPTED, value);
    check_value("fifth run: EVENTS_ACCEPTED", value, model.events_accepted);
    reg_read(REG_HITS_BINNED, value);
    check_value("fifth run: HITS_BINNED", value, model.hits_binned);

    // Sixth run, with the ADCs at 5 MS/s. A sample then takes 24 clk cycles,
    // so when the last one reaches the CFD shaper the samples before it have
    // long left the divide. The muon crosses in the last sample of the run
    // and its gate closes within it. The positrons before it, inside a
    // gate_start of -36 samples, wait in the sorter for its key, so an end
    // of run on the muon stream before the muon has left channel 0 would let
    // them pass unbinned. The second pulse of channel 3 crosses one sample
    // after the last and must not count.
    adc_half_period = 100.0;
    gate_start      = -36 * 256;
    gate_end        = 16;
    bin_shift       = 4;
    configure();
    start_run();
    pulse(0, 200 - 2, 400);
    pulse(1, 200 - 20, 400);
    pulse(2, 200 - 10, 400);
    pulse(3, 200 - 5, 400);
    pulse(3, 200 - 1, 400);
    pulse(4, 200 - 2, 400);
    stop_run_exact(200);
    reg_read(REG_HITS + 16'd3, value);
    check_value("sixth run: HITS[3] without the pulse after the last sample", value, model.hits[3]);
    reg_read(REG_HITS, value);
    check_value("sixth run: muon in the last sample", value, model.hits[0]);
    reg_read(REG_EVENTS_ACCEPTED, value);
    check_value("sixth run: EVENTS_ACCEPTED", value, model.events_accepted);
    reg_read(REG_HITS_BINNED, value);
    check_value("sixth run: HITS_BINNED", value, model.hits_binned);
    adc_half_period = 5.0;

    check_counters("drain");
    check_histogram("drain", 24, 8);
    expect_refused(32'h0, "drain");
    check_pins("drain end", 8'h00);
  endtask

  // ===========================================================================
  // mbist
  // ===========================================================================

  task automatic test_mbist();
    bit [12:0] mbist;
    bit [31:0] value;
    realtime   start;
    longint    cycles;
    bit        during_ok;

    power_up(1'b1);

    // BIST with run start, clear and readout refused while it runs
    jtag.load(IR_MBIST_RUN);
    start = jtag.scan_start_time;
    jtag.load(IR_MBIST_STATUS);
    during_ok = 1'b0;
    fork
      wait_mbist_done("BIST", mbist);
      begin
        wait_pin(PIN_BIST_ACTIVE, 1'b1, 1000, "BIST");
        reg_write(REG_CONTROL, RUN_START);
        reg_write(REG_CONTROL, CLEAR);
        read_bin(2, 7, value);
        check_value("readout in a BIST returns 0", value, 0);
        reg_write(REG_BIN_SHIFT, 9);
        expect_register(REG_BIN_SHIFT, 9, "configuration write in a BIST");
        chip_config[REG_BIN_SHIFT] = 9;
        during_ok = (status[PIN_BIST_ACTIVE] === 1'b1);
      end
    join
    cycles = cycles_between(start, jtag.scan_end_time);
    $display("FIGURE mbist_cycles %0d", cycles);
    check(cycles < MBIST_CYCLE_LIMIT, $sformatf("BIST takes %0d cycles", cycles));
    check(during_ok, "requests issued while the BIST ran");
    check_value("MBIST_STATUS after the BIST", mbist, 13'h0001);
    check_pins("after the BIST", 8'((1 << PIN_BIST_DONE) | (1 << PIN_REFUSED)));
    check_bist_length();
    expect_refused(REFUSE_RUN_START | REFUSE_CLEAR | REFUSE_READOUT, "requests in a BIST");

    // the histogram must be cleared before a run
    reg_read(REG_STATUS, value);
    check(value[STATUS_HIST_DIRTY], "hist_dirty after the BIST");
    reg_write(REG_CONTROL, RUN_START);
    check(status[PIN_RUN_ACTIVE] === 1'b0, "no run before a clear");
    expect_refused(REFUSE_RUN_START, "run start after a BIST");
    clear_histogram();
    reg_read(REG_STATUS, value);
    check(!value[STATUS_HIST_DIRTY], "hist_dirty cleared by the clear");

    // MBIST_RUN in a run
    fork
      exact_run("run after a BIST");
      begin
        wait (status[PIN_RUN_ACTIVE] === 1'b1);
        jtag.load(IR_MBIST_RUN);
        jtag.load(IR_MBIST_STATUS);
        read_mbist_status(mbist);
        check_value("MBIST_STATUS after MBIST_RUN in a run", mbist, 13'h0005);
      end
    join
    check_value("bist_active rises", bist_rises, 1);
    expect_refused(REFUSE_MBIST, "MBIST_RUN in a run");
  endtask

  // ===========================================================================
  // mbist_fault
  // ===========================================================================

  // The faulty macro of each BIST comes from +fault_mem=N, or from digit k of
  // +fault_mems=LIST for the k-th BIST, which the macro model reads as well.
  task automatic test_mbist_fault();
    bit [12:0] mbist;
    string     order;
    int        faulty [$];
    int        index;
    realtime   start;

    order = "";
    index = -1;
    if ($value$plusargs("fault_mem=%d", index))
      faulty.push_back(index);
    else if ($value$plusargs("fault_mems=%s", order))
      for (int position = 0; position < order.len(); position++)
        faulty.push_back(order.getc(position) - "0");
    check(faulty.size() > 0, "+fault_mem or +fault_mems names a macro");
    foreach (faulty[position])
      check(faulty[position] >= 0 && faulty[position] < 10,
            $sformatf("faulty macro %0d is one of the ten", faulty[position]));
    power_up(1'b1);

    // a second MBIST_RUN is refused and the first goes on
    jtag.load(IR_MBIST_RUN);
    start = jtag.scan_start_time;
    jtag.load(IR_MBIST_STATUS);
    read_mbist_status(mbist);
    check_value("MBIST_STATUS while the BIST runs", mbist & 13'h7, 13'h2);
    jtag.load(IR_MBIST_RUN);
    jtag.load(IR_MBIST_STATUS);
    read_mbist_status(mbist);
    check_value("MBIST_STATUS after MBIST_RUN in a BIST", mbist & 13'h7, 13'h6);
    wait_mbist_done("faulty BIST", mbist);
    note($sformatf("BIST with macro %0d faulty: MBIST_STATUS 0x%04h after %0d cycles", faulty[0], mbist,
                   cycles_between(start, jtag.scan_end_time)));
    check_value($sformatf("MBIST_STATUS fail bits, macro %0d faulty", faulty[0]), mbist[12:3],
                10'd1 << faulty[0]);
    check_value("MBIST_STATUS done and refused", mbist[2:0], 3'b101);
    check_value("bist_active rises", bist_rises, 1);
    check_pins("after the faulty BIST", 8'((1 << PIN_BIST_DONE) | (1 << PIN_BIST_FAIL) | (1 << PIN_REFUSED)));
    expect_refused(REFUSE_MBIST, "MBIST_RUN in a BIST");

    // one more BIST for each further macro of the list, each clearing the
    // fail bits of the one before
    for (int position = 1; position < faulty.size(); position++) begin
      jtag.load(IR_MBIST_RUN);
      start = jtag.scan_start_time;
      jtag.load(IR_MBIST_STATUS);
      wait_mbist_done($sformatf("BIST %0d", position + 1), mbist);
      note($sformatf("BIST with macro %0d faulty: MBIST_STATUS 0x%04h after %0d cycles", faulty[position],
                     mbist, cycles_between(start, jtag.scan_end_time)));
      check_value($sformatf("MBIST_STATUS fail bits, macro %0d faulty", faulty[position]), mbist[12:3],
                  10'd1 << faulty[position]);
      check_value($sformatf("MBIST_STATUS done, macro %0d faulty", faulty[position]), mbist[2:0], 3'b001);
      check_value("bist_active rises", bist_rises, position + 1);
      check_bist_length();
      check_pins($sformatf("after the BIST with macro %0d faulty", faulty[position]),
                 8'((1 << PIN_BIST_DONE) | (1 << PIN_BIST_FAIL)));
    end

    // rst_n in a BIST stops it and clears done and fail
    jtag.load(IR_MBIST_RUN);
    wait_pin(PIN_BIST_ACTIVE, 1'b1, 100, "last BIST accepted");
    jtag.load(IR_MBIST_STATUS);
    read_mbist_status(mbist);
    check_value("MBIST_STATUS of the last BIST", mbist, 13'h0002);
    #20000.0;
    pulse_reset();
    repeat (4)
      @(posedge clk);
    check_pins("after rst_n in a BIST", 8'h00);
    read_mbist_status(mbist);
    check_value("MBIST_STATUS after rst_n in a BIST", mbist & 13'h1FFB, 13'h0);
    #5000.0;
    check_pins("BIST stays stopped", 8'h00);
    expect_register(REG_STATUS, STATUS_RESET, "STATUS after rst_n in a BIST");
  endtask

  // ===========================================================================
  // mbist_reset
  // ===========================================================================

  // First cycle and length of each March element, counted from the first
  // operation of a background
  localparam int MARCH_START [6]  = '{0, 512, 1536, 2560, 3584, 4608};
  localparam int MARCH_LENGTH [6] = '{512, 1024, 1024, 1024, 1024, 512};

  // The first operation follows the rise of the bist_active pin after the
  // controller's four entry cycles and the two registers behind it.
  localparam int MARCH_LEAD       = 6;

  // After a BIST that was stopped or disturbed, or a power-up, the macros
  // must serve a clear, the sustained workload with its histogram and a
  // whole BIST that passes.
  task automatic workload_and_bist(input string where);
    bit [12:0] mbist;
    bit [31:0] value;
    realtime   start;
    int        rises;

    // the histogram holds a March background or power-up data until a clear
    reg_write(REG_CONTROL, RUN_START);
    check(status[PIN_RUN_ACTIVE] === 1'b0, {where, ": no run before a clear"});
    expect_refused(REFUSE_RUN_START, {where, ": run start before a clear"});
    sustained_run({where, ": workload"}, 1'b0);

    rises = bist_rises;
    jtag.load(IR_MBIST_RUN);
    start = jtag.scan_start_time;
    jtag.load(IR_MBIST_STATUS);
    wait_mbist_done({where, ": BIST after the workload"}, mbist);
    note($sformatf("%s: BIST after the workload: MBIST_STATUS 0x%04h after %0d cycles", where, mbist,
                   cycles_between(start, jtag.scan_end_time)));
    check_value({where, ": MBIST_STATUS after the workload"}, mbist, 13'h0001);
    check_value({where, ": bist_active rises"}, bist_rises, rises + 1);
    check_bist_length();
    check_pins({where, ": after the last BIST"}, 8'(1 << PIN_BIST_DONE));
    reg_read(REG_STATUS, value);
    check(value[STATUS_HIST_DIRTY], {where, ": hist_dirty after the last BIST"});
    expect_refused(32'h0, where);
  endtask

  // rst_n at its minimum length once in each element of both backgrounds,
  // each time in another phase of clk, then a clear, the sustained workload
  // with its histogram and a whole BIST
  task automatic test_mbist_reset();
    bit [12:0] mbist;
    realtime   phase;
    longint    cycle;
    int        trial;

    power_up(1'b1);
    trial = 0;
    for (int background = 0; background < 2; background++) begin
      for (int element = 0; element < 6; element++) begin
        string where;

        where = $sformatf("rst_n in element %0d of background %0d", element, background);
        jtag.load(IR_MBIST_RUN);
        wait_pin(PIN_BIST_ACTIVE, 1'b1, 200, {where, ": BIST accepted"});
        check_value({where, ": bist_active rises"}, bist_rises, trial + 1);
        jtag.load(IR_MBIST_STATUS);
        cycle = MARCH_LEAD + 5120 * background + MARCH_START[element] + MARCH_LENGTH[element] / 2
              + 20 * trial - 110;
        phase = 0.7 * trial;
        #(bist_rise_time + cycle * clk_period + phase - $realtime);
        check(status[PIN_BIST_ACTIVE] === 1'b1, {where, ": BIST still active"});
        note($sformatf("%s, %0d cycles after bist_active rose", where,
                       cycles_between(bist_rise_time, $realtime)));
        pulse_reset();
        repeat (4)
          @(posedge clk);
        check_pins({where, ": status pins"}, 8'h00);
        read_mbist_status(mbist);
        check_value({where, ": MBIST_STATUS"}, mbist & 13'h1FFB, 13'h0);
        trial++;
      end
    end

    workload_and_bist("mbist_reset");
  endtask

  // ===========================================================================
  // mbist_tap_reset
  // ===========================================================================

  // Finishes a BIST that a TAP reset met, which must run on as if untouched
  task automatic finish_tap_reset_bist(input string where, input int rises);
    bit [12:0] mbist;

    expect_idcode_after_reset(where);
    check(status[PIN_BIST_ACTIVE] === 1'b1, {where, ": BIST goes on"});
    jtag.load(IR_MBIST_STATUS);
    wait_mbist_done(where, mbist);
    check_value({where, ": MBIST_STATUS"}, mbist, 13'h0001);
    check_value({where, ": bist_active rises"}, bist_rises, rises + 1);
    check_bist_length();
    check_pins({where, ": status pins"}, 8'(1 << PIN_BIST_DONE));
  endtask

  // The runs of reset_tap, then jtag_trst_n as the core takes the request,
  // while the handshake is still open, and Test-Logic-Reset by TMS in the
  // middle of a March element
  task automatic test_mbist_tap_reset();
    string where;
    int    rises;

    test_reset_tap();

    where = "jtag_trst_n as the BIST starts";
    rises = bist_rises;
    jtag.load(IR_MBIST_RUN);
    wait_pin(PIN_BIST_ACTIVE, 1'b1, 200, {where, ": BIST accepted"});
    pulse_tap_reset();
    finish_tap_reset_bist(where, rises);

    where = "Test-Logic-Reset by TMS in a BIST";
    rises = bist_rises;
    jtag.load(IR_MBIST_RUN);
    wait_pin(PIN_BIST_ACTIVE, 1'b1, 200, {where, ": BIST accepted"});
    #(bist_rise_time + (MARCH_LEAD + 5120 + MARCH_START[3] + 300) * clk_period - $realtime);
    jtag.reset_logic();
    finish_tap_reset_bist(where, rises);

    workload_and_bist("mbist_tap_reset");
  endtask

  // ===========================================================================
  // mbist_power_up
  // ===========================================================================

  // The BIST port select powers up at an unknown level with rst_n low, as in
  // reset_both. With +clk_stopped the tester instead holds clk and adc_clk
  // low from time zero and starts them only after rst_n has risen, so that
  // the first clk edge meets the release synchronizer still in reset. That
  // start needs four-state simulation, because two-state simulation gives a
  // reset that is low from time zero no falling edge, and without a clock
  // nothing is cleared then.
  task automatic test_mbist_power_up();
    bit [12:0] mbist;
    string     where;

    where = tester_on ? "mbist_power_up with clk stopped" : "mbist_power_up";
    if (!tester_on) begin
      test_reset_both();
    end else begin
      #150.5;
      check_pins("during the power-up reset with the clocks stopped", 8'h00);
      rst_n       = 1'b1;
      jtag_trst_n = 1'b1;
      #100.0;
      tester_release();
      note("clocks started after rst_n rose");
      core_reset_done();
      repeat (4)
        @(posedge clk);
      check_pins("after the clocks start", 8'h00);
      jtag.reset_logic();
    end

    // rst_n in a BIST with the clocks stopped, released before they start
    jtag.load(IR_MBIST_RUN);
    wait_pin(PIN_BIST_ACTIVE, 1'b1, 200, "BIST before the clocks stop");
    #(bist_rise_time + (MARCH_LEAD + MARCH_START[1] + 400) * clk_period - $realtime);
    tester_take();
    rst_n = 1'b0;
    #20.0;
    check_pins("rst_n with the clocks stopped", 8'h00);
    rst_n = 1'b1;
    #50.0;
    tester_release();
    core_reset_done();
    repeat (4)
      @(posedge clk);
    check_pins("after the clocks start again", 8'h00);
    jtag.load(IR_MBIST_STATUS);
    read_mbist_status(mbist);
    check_value("MBIST_STATUS after rst_n with the clocks stopped", mbist & 13'h1FFB, 13'h0);

    workload_and_bist(where);
  endtask

  // ===========================================================================
  // mbist_scan_mode
  // ===========================================================================

  // The runs of tap, then the tester rule for SCAN_MODE: the BIST is stopped
  // with rst_n before SCAN_MODE is loaded, and SCAN_MODE is left with rst_n
  // low, released after clk edges have cleared the port select.
  task automatic test_mbist_scan_mode();
    test_tap();

    jtag.load(IR_MBIST_RUN);
    wait_pin(PIN_BIST_ACTIVE, 1'b1, 200, "BIST before SCAN_MODE accepted");
    #(bist_rise_time + (MARCH_LEAD + MARCH_START[2] + 200) * clk_period - $realtime);
    pulse_reset();
    repeat (4)
      @(posedge clk);
    check_pins("BIST stopped by rst_n", 8'h00);

    load_scan_mode();
    scan_flush("SCAN_MODE after a stopped BIST");
    rst_n = 1'b0;
    jtag.load(IR_BYPASS);
    tester_release();
    repeat (3)
      @(posedge clk);
    rst_n = 1'b1;
    core_reset_done();
    repeat (4)
      @(posedge clk);
    pins_functional = 1'b1;
    check_pins("SCAN_MODE left with rst_n low", 8'h00);
    expect_register(REG_STATUS, STATUS_RESET, "STATUS after SCAN_MODE");

    workload_and_bist("mbist_scan_mode");
  endtask

  // ===========================================================================
  // reset_core
  // ===========================================================================

  // Traffic for a run that rst_n cuts
  task automatic busy_run();
    set_channels(0, 70, 2);
    configure();
    clear_histogram();
    start_run();
    for (int muon = 40; muon < 1500; muon += 1100)
      pulse(0, muon, 400);
    for (int channel = 1; channel <= 4; channel++)
      train(channel, 30 + channel, 1500, 17);
    wait_sample(400);
  endtask

  task automatic test_reset_core();
    power_up(1'b0);

    // rst_n in a run and in a frame. After the reset the frame goes on with a
    // whole write, which must be ignored because spi_cs_n fell before it.
    busy_run();
    check_pins("in the run", 8'h03);
    spi.select();
    spi.shift(64'hA5, 8);
    #150.0;
    pulse_reset();
    #150.0;
    spi.shift({8'h02, REG_GATE_START, 32'h0000_1234}, 56);
    spi.deselect();
    check_pins("after rst_n in a run", 8'h00);
    expect_register(REG_GATE_START, 32'h0, "write in a frame cut by rst_n is ignored");
    expect_register(REG_STATUS, STATUS_RESET, "STATUS after rst_n in a run");
    expect_register(REG_HITS + 16'd1, 32'h0, "HITS[1] after rst_n");
    expect_register(REG_EVENTS_ACCEPTED, 32'h0, "EVENTS_ACCEPTED after rst_n");

    // rst_n between frames in a run, then a write whose spi_cs_n falls in the
    // first clk cycle in which the domain takes SPI traffic, after the third
    // clk edge that follows the rise of rst_n
    busy_run();
    @(posedge clk);
    #2.0;
    pulse_reset();
    repeat (3)
      @(posedge clk);
    #0.5;
    check_pins("first cycle after rst_n", 8'h00);
    spi.write(REG_GATE_START, 32'hFFFF_F000);
    chip_config[REG_GATE_START] = 32'hFFFF_F000;
    expect_register(REG_GATE_START, 32'hFFFF_F000, "write starting in the first cycle after rst_n");
    check_pins("after the first write", 8'h00);

    clear_histogram();
    exact_run("run after rst_n");
    expect_refused(32'h0, "reset_core");
  endtask

  // ===========================================================================
  // reset_tap
  // ===========================================================================

  task automatic test_reset_tap();
    bit [12:0] mbist;

    power_up(1'b1);

    // SCAN_MODE takes the status pins, and a TAP reset and rst_n return the
    // functional status
    reg_write(REG_CONTROL, RUN_START);
    check_pins("refused run start", 8'h40);
    load_scan_mode();
    scan_flush("SCAN_MODE");
    pulse_tap_reset();
    expect_idcode_after_reset("TAP reset in SCAN_MODE");
    tester_release();
    pulse_reset();
    repeat (4)
      @(posedge clk);
    pins_functional = 1'b1;
    check_pins("rst_n after a TAP reset in SCAN_MODE", 8'h00);
    reg_write(REG_CONTROL, RUN_START);
    check_pins("refused run start after SCAN_MODE", 8'h40);
    expect_refused(REFUSE_RUN_START, "run start before a clear");

    // TAP reset in a run
    clear_histogram();
    fork
      exact_run("run across a TAP reset");
      begin
        wait (status[PIN_RUN_ACTIVE] === 1'b1);
        #3000.0;
        pulse_tap_reset();
        expect_idcode_after_reset("TAP reset in a run");
        check_pins("run after a TAP reset", 8'h03);
      end
    join

    // TAP reset in a BIST
    jtag.load(IR_MBIST_RUN);
    wait_pin(PIN_BIST_ACTIVE, 1'b1, 100, "BIST accepted");
    #20000.0;
    pulse_tap_reset();
    expect_idcode_after_reset("TAP reset in a BIST");
    check(status[PIN_BIST_ACTIVE] === 1'b1, "BIST goes on after a TAP reset");
    jtag.load(IR_MBIST_STATUS);
    wait_mbist_done("BIST across a TAP reset", mbist);
    check_value("MBIST_STATUS after a BIST across a TAP reset", mbist, 13'h0001);
    check_value("bist_active rises", bist_rises, 1);
    check_bist_length();
    check_pins("after the BIST", 8'(1 << PIN_BIST_DONE));
    expect_refused(32'h0, "reset_tap");
  endtask

  // ===========================================================================
  // reset_both
  // ===========================================================================

  // Releases rst_n 20 ns and jtag_trst_n 100 ns after the call, with both
  // low. At power-up the run may ask the simulator for a random start state.
  task automatic both_resets(input string where);
    #20.0;
    rst_n = 1'b1;
    #80.0;
    jtag_trst_n = 1'b1;
    core_reset_done();
    repeat (3)
      @(posedge clk);
    check_pins({"after ", where}, 8'h00);
    expect_idcode_after_reset(where);
    expect_register(REG_ID, ID_VALUE, {"ID after ", where});
    expect_register(REG_STATUS, STATUS_RESET, {"STATUS after ", where});
    expect_register(REG_GATE_END, GATE_END_RESET, {"GATE_END after ", where});
    expect_register(REG_CFD_SHAPE, 32'h82, {"CFD_SHAPE after ", where});
    expect_register(REG_THRESHOLD + 16'd2, 32'h3FF, {"THRESHOLD[2] after ", where});
    expect_register(REG_HITS_BINNED, 32'h0, {"HITS_BINNED after ", where});
  endtask

  task automatic test_reset_both();
    both_resets("both power-up resets");

    // both again with a register written, a run done and BYPASS loaded
    clear_histogram();
    exact_run("run before both resets");
    reg_write(REG_GATE_END, 32'h0001_0000);
    jtag.load(IR_BYPASS);
    @(posedge clk);
    #2.0;
    rst_n       = 1'b0;
    jtag_trst_n = 1'b0;
    both_resets("both resets in operation");

    // rst_n in each of 12 clk cycles around the end of a write frame
    for (int offset = 0; offset < 12; offset++) begin
      fork
        spi.write(REG_GATE_START, 32'h100 + offset);
        begin
          #(5550.0 + (offset - 6) * clk_period + 0.7);
          pulse_reset();
        end
      join
      check_pins($sformatf("rst_n %0d cycles around a write", offset - 6), 8'h00);
      expect_register(REG_GATE_START, 32'h0, $sformatf("GATE_START after rst_n %0d cycles around its write", offset - 6));
    end

    // rst_n in each of 12 clk cycles after a run start is issued. The clear
    // that the start needs ends before the start frame does.
    for (int offset = 0; offset < 12; offset++) begin
      reg_write(REG_CONTROL, CLEAR);
      fork
        reg_write(REG_CONTROL, RUN_START);
        begin
          #(5550.0 + offset * clk_period + 0.9);
          pulse_reset();
        end
      join
      check(clear_fall_time < spi.write_issue_time, "clear ended before the run start");
      check_pins($sformatf("rst_n %0d cycles after a run start", offset), 8'h00);
      #1000.0;
      check_pins($sformatf("no run after rst_n %0d cycles after a run start", offset), 8'h00);
    end

    clear_histogram();
    exact_run("run after the reset sweeps");
    expect_refused(32'h0, "reset_both");
  endtask

  // ===========================================================================
  // clear_busy
  // ===========================================================================

  task automatic test_clear_busy();
    bit [12:0] mbist;
    bit [31:0] value;
    realtime   issue;
    int        filled_channel [$];
    int        filled_bin [$];

    power_up(1'b1);
    clear_histogram();
    exact_run("run before the clear");
    for (int channel = 0; channel < 4; channel++)
      for (int bin = 0; bin < 2048; bin++)
        if (model.hist[channel][bin] != 0) begin
          filled_channel.push_back(channel);
          filled_bin.push_back(bin);
        end

    // readout and MBIST_RUN while the clear writes the banks
    fork
      begin
        reg_write(REG_CONTROL, CLEAR);
        read_bin(filled_channel[0], filled_bin[0], value);
        issue = spi.read_issue_time;
        check(status[PIN_CLEAR_BUSY] === 1'b1 || clear_fall_time > issue + 100.0, "readout issued in the clear");
        check_value("readout in a clear returns 0", value, 0);
      end
      begin
        wait (status[PIN_CLEAR_BUSY] === 1'b1);
        jtag.load(IR_MBIST_RUN);
        check(status[PIN_CLEAR_BUSY] === 1'b1, "MBIST_RUN issued in the clear");
        jtag.load(IR_MBIST_STATUS);
        read_mbist_status(mbist);
        check_value("MBIST_STATUS after MBIST_RUN in a clear", mbist, 13'h0004);
      end
    join
    for (int cycle = 0; cycle < 4 * CLEAR_CYCLES && status[PIN_CLEAR_BUSY] !== 1'b0; cycle++)
      @(posedge clk);
    check(status[PIN_CLEAR_BUSY] === 1'b0, "clear completes");
    check(cycles_between(clear_rise_time, clear_fall_time) >= CLEAR_CYCLES, "clear_busy length");
    check_value("bist_active rises", bist_rises, 0);
    model.clear();
    expect_refused(REFUSE_READOUT | REFUSE_MBIST, "requests in a clear");
    expect_register(REG_STATUS, 32'h0, "STATUS after the clear");

    // the clear emptied bins and counters
    foreach (filled_bin[index]) begin
      read_bin(filled_channel[index], filled_bin[index], value);
      check_value($sformatf("hist[%0d][%0d] after the clear", filled_channel[index], filled_bin[index]),
                  value, 0);
    end
    expect_register(REG_HITS_BINNED, 32'h0, "HITS_BINNED after the clear");
    expect_register(REG_EVENTS_ACCEPTED, 32'h0, "EVENTS_ACCEPTED after the clear");
    expect_register(REG_HITS + 16'd0, 32'h0, "HITS[0] after the clear");

    exact_run("run after the clear");

    // SCAN_MODE with scan_en (adc0_data[9]) low is scan capture, in which the
    // functional paths work on. A filled and an empty bin of one bank and
    // half are read, so a read that left the SRAM disabled would show. The
    // status pins then carry the last flip-flop of each chain, whose value
    // only the stitch decides, so they are not checked.
    check(adc.data[0][9] === 1'b0, "adc0_data[9] low for scan capture");
    load_scan_mode();
    filled_channel.delete();
    filled_bin.delete();
    for (int channel = 0; channel < 4; channel++)
      for (int bin = 0; bin < 2048; bin++)
        if (model.hist[channel][bin] != 0 && model.hist[channel][bin ^ 4] == 0) begin
          filled_channel.push_back(channel);
          filled_bin.push_back(bin);
        end
    check(filled_bin.size() >= 2, "filled bins for scan capture");
    for (int index = 0; index < 2 && index < filled_bin.size(); index++) begin
      int channel;
      int bin;

      channel = filled_channel[index];
      bin     = filled_bin[index];
      read_bin(channel, bin, value);
      check_value($sformatf("scan capture: hist[%0d][%0d]", channel, bin), value, model.hist[channel][bin]);
      read_bin(channel, bin ^ 4, value);
      check_value($sformatf("scan capture: hist[%0d][%0d]", channel, bin ^ 4), value, 0);
    end
    jtag.load(IR_BYPASS);
    repeat (4)
      @(posedge clk);
    pins_functional = 1'b1;
    check_pins("after scan capture", 8'h00);
    expect_refused(32'h0, "clear_busy");
  endtask

  // ===========================================================================
  // tap
  // ===========================================================================

  task automatic test_tap();
    bit [3:0]  unlisted [11] = '{4'h0, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE};
    bit [3:0]  captured;
    bit [63:0] out;
    bit [63:0] pattern;

    power_up(1'b1);
    pattern = 64'hC3A5_96F0_0F69_5A3C;

    // IDCODE from reset, and register lengths
    jtag.scan_dr(32, 64'h0, out);
    check_value("IDCODE from reset", out[31:0], IDCODE_VALUE);
    jtag.scan_dr(40, pattern, out);
    check_value("IDCODE register length", out[39:32], pattern[7:0]);

    // instruction capture and BYPASS
    jtag.scan_ir(IR_BYPASS, captured);
    check_value("IR capture", captured, IR_CAPTURE);
    jtag.scan_dr(16, pattern, out);
    check_value("BYPASS shifts one bit late", out[15:0], {pattern[14:0], 1'b0});
    @(negedge jtag_tck);
    check(jtag_tdo === 1'b1, "TDO off outside the shift states");

    // unlisted codes act as BYPASS
    foreach (unlisted[index]) begin
      jtag.scan_ir(unlisted[index], captured);
      check_value("IR capture", captured, IR_CAPTURE);
      jtag.scan_dr(8, pattern >> index, out);
      check_value($sformatf("code 0x%0h acts as BYPASS", unlisted[index]), out[7:0],
                  {pattern[index +: 7], 1'b0});
    end

    jtag.scan_ir(IR_IDCODE, captured);
    jtag.scan_dr(32, 64'h0, out);
    check_value("IDCODE loaded", out[31:0], IDCODE_VALUE);

    jtag.scan_ir(IR_MBIST_STATUS, captured);
    jtag.scan_dr(MBIST_STATUS_LENGTH + 4, pattern, out);
    check_value("MBIST_STATUS before any BIST", out[12:0], 13'h0);
    check_value("MBIST_STATUS register length", out[16:13], pattern[3:0]);

    // SCAN_MODE takes the status pins until another instruction is loaded
    // and rst_n is applied
    reg_write(REG_CONTROL, RUN_START);
    check_pins("refused run start", 8'h40);
    load_scan_mode();
    scan_flush("SCAN_MODE");
    jtag.scan_dr(8, pattern, out);
    check_value("SCAN_MODE selects BYPASS", out[7:0], {pattern[6:0], 1'b0});
    jtag.scan_ir(IR_BYPASS, captured);
    tester_release();
    pulse_reset();
    repeat (4)
      @(posedge clk);
    pins_functional = 1'b1;
    check_pins("rst_n after SCAN_MODE", 8'h00);
    expect_register(REG_ID, ID_VALUE, "ID after SCAN_MODE");
    expect_register(REG_STATUS, STATUS_RESET, "STATUS after SCAN_MODE");
    reg_write(REG_CONTROL, RUN_START);
    check_pins("refused run start after SCAN_MODE", 8'h40);
    expect_refused(REFUSE_RUN_START, "run start before a clear");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  task automatic finish_bench();
    check(spi.miso_errors == 0, $sformatf("spi_miso high outside read data %0d times", spi.miso_errors));
    check(spi.overlaps == 0 && jtag.overlaps == 0, "overlapping frames in the bench");
    $display("FIGURE cycles %0d", core_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    real watchdog_us;

    watchdog_us = 3000.0;
    #(watchdog_us * 1000.0);
    check(1'b0, "watchdog");
    finish_bench();
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);
    model = new();
    forget_configuration();
    void'($value$plusargs("test=%s", test_name));
    note({"test ", test_name});

    // Power-up reset. Both resets start high and fall before the first edge
    // of any clock, because RTL assertions judge the state at every edge
    // while rst_n is high. A synchronized reset whose synchronizer starts at
    // 0 shows no falling edge then, and the CFD channels, whose gated clock
    // is off, clear only on one. rst_n is therefore released once both
    // synchronizers have passed the release, and lowered again. The tester
    // holds the clocks from time zero in a power-up run that asks for it.
    tester_on = $test$plusargs("clk_stopped");
    #0.5;
    rst_n       = 1'b0;
    jtag_trst_n = 1'b0;
    #2.0;
    pins_functional = 1'b1;
    #18.0;
    rst_n = 1'b1;
    #30.0;
    rst_n = 1'b0;

    case (test_name)
      "workload":        test_workload();
      "basic":           test_basic();
      "gates":           test_gates();
      "drain":           test_drain();
      "mbist":           test_mbist();
      "mbist_fault":     test_mbist_fault();
      "mbist_reset":     test_mbist_reset();
      "mbist_tap_reset": test_mbist_tap_reset();
      "mbist_power_up":  test_mbist_power_up();
      "mbist_scan_mode": test_mbist_scan_mode();
      "reset_core":      test_reset_core();
      "reset_tap":       test_reset_tap();
      "reset_both":      test_reset_both();
      "clear_busy":      test_clear_busy();
      "tap":             test_tap();
      default:           check(1'b0, {"unknown test '", test_name, "'"});
    endcase
    finish_bench();
  end

endmodule
