// =============================================================================
// cfd_tb.sv
// Unit testbench for sample capture and CFD channel
// =============================================================================

module cfd_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_HIGH    = 4167;
  localparam int CLK_LOW     = 4166;
  localparam int ADC_HALF    = 5000;
  localparam int TCK_HALF    = 50000;
  localparam int PAD_DELAY   = 3000;
  localparam int DRIVE_DELAY = 1000;
  localparam int RUNS        = 12;
  localparam int RESET_RUN   = 5;
  localparam int DRAIN_WAIT  = 400;
  localparam int LONG_LENGTH = 270000;

  localparam logic [43:0] START_WM = {36'hF_FFFF_FFFF, 8'h00};

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clk;
  logic adc_clk;
  logic tck;

  initial begin
    clk = 1'b0;
    repeat (1 + $urandom_range(CLK_HIGH + CLK_LOW)) #1;
    forever begin
      clk = 1'b1;
      #CLK_HIGH;
      clk = 1'b0;
      #CLK_LOW;
    end
  end

  initial begin
    adc_clk = 1'b0;
    repeat (1 + $urandom_range(2 * ADC_HALF)) #1;
    forever begin
      adc_clk = 1'b1;
      #ADC_HALF;
      adc_clk = 1'b0;
      #ADC_HALF;
    end
  end

  initial begin
    tck = 1'b0;
    forever begin
      #TCK_HALF;
      tck = ~tck;
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        rst_n_pad;
  logic        rst_n;
  logic        adc_rst_n;
  logic        tck_rst_n;
  logic        run_req;
  logic        run_start;
  logic        run_busy;
  logic        run_wr_en;
  logic        run_wr_ack;
  logic [9:0]  pad_data;
  logic        fifo_empty;
  logic        fifo_pop;
  logic [9:0]  fifo_data;
  logic [9:0]  baseline;
  logic [9:0]  threshold;
  logic [3:0]  delay;
  logic [3:0]  atten;
  logic        hit_valid;
  logic [43:0] hit_ts;
  logic [43:0] wm;
  logic        eor;

  reset_ctrl u_reset (
    .clk        (clk),
    .adc_clk    (adc_clk),
    .tck        (tck),
    .rst_n_pad  (rst_n_pad),
    .trst_n_pad (rst_n_pad),
    .test_mode  (1'b0),
    .rst_n      (rst_n),
    .adc_rst_n  (adc_rst_n),
    .tck_rst_n  (tck_rst_n)
  );

  run_enable_sync u_run_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc_clk    (adc_clk),
    .adc_rst_n  (adc_rst_n),
    .run_req    (run_req),
    .run_wr_en  (run_wr_en),
    .run_wr_ack (run_wr_ack)
  );

  adc_rx u_rx (
    .adc_clk   (adc_clk),
    .adc_rst_n (adc_rst_n),
    .pad_data  (pad_data),
    .wr_en     (run_wr_en),
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_en     (fifo_pop),
    .rd_empty  (fifo_empty),
    .rd_data   (fifo_data)
  );

  cfd_channel u_cfd (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .run_start  (run_start),
    .run_busy   (run_busy),
    .run_wr_ack (run_wr_ack),
    .fifo_empty (fifo_empty),
    .fifo_data  (fifo_data),
    .fifo_pop   (fifo_pop),
    .baseline   (baseline),
    .threshold  (threshold),
    .delay      (delay),
    .atten      (atten),
    .hit_valid  (hit_valid),
    .hit_ts     (hit_ts),
    .wm         (wm),
    .eor        (eor)
  );

  // ===========================================================================
  // Errors and time comparison
  // ===========================================================================

  int errors;

  function automatic void fail(string message);
    errors++;
    $error("%0t: %s", $time, message);
  endfunction

  function automatic bit earlier(logic [43:0] a, logic [43:0] b);
    return (a - b) >= 44'h800_0000_0000;
  endfunction

  // ===========================================================================
  // Reference of the CFD algorithm
  // ===========================================================================

  int          model_baseline;
  int          model_threshold;
  int          model_delay;
  int          model_atten;
  int          model_x [16];
  longint      model_count;
  bit          model_armed;
  bit          model_holdoff;
  int          model_y_previous;
  logic [43:0] expected [$];
  bit          break_model;

  int          total_samples;
  int          total_hits;
  int          clamped_hits;
  int          zero_fractions;
  int          exact_fractions;
  int          early_hits;

  function automatic void model_reset();
    model_baseline   = int'(baseline);
    model_threshold  = int'(threshold);
    model_delay      = int'(delay);
    model_atten      = int'(atten);
    model_count      = 0;
    model_armed      = 1'b0;
    model_holdoff    = 1'b0;
    model_y_previous = 0;
    expected.delete();
  endfunction

  function automatic void model_sample(int sample);
    int          x;
    int          xd;
    int          y;
    int          fraction;
    logic [43:0] stamp;

    x = sample - model_baseline;
    if (model_count < longint'(model_delay)) begin
      xd = 0;
    end else if (model_delay == 0) begin
      xd = x;
    end else begin
      xd = model_x[int'((model_count - longint'(model_delay)) % 16)];
    end
    model_x[int'(model_count % 16)] = x;
    y = 16 * xd - model_atten * x;

    if (model_armed && model_y_previous < 0 && y >= 0) begin
      fraction = (256 * -model_y_previous) / (y - model_y_previous);
      if (fraction > 255) begin
        fraction = 255;
        clamped_hits++;
      end
      if (fraction == 0) begin
        zero_fractions++;
      end
      if ((256 * -model_y_previous) % (y - model_y_previous) == 0) begin
        exact_fractions++;
      end
      if (model_count < longint'(model_delay)) begin
        early_hits++;
      end
      stamp = 44'((model_count - 1) * 256 + longint'(fraction));
      if (break_model && total_hits == 3) begin
        stamp = stamp + 44'd1;
      end
      expected.push_back(stamp);
      total_hits++;
      model_armed   = 1'b0;
      model_holdoff = 1'b1;
    end else if (!model_armed && !model_holdoff && x >= model_threshold) begin
      model_armed = 1'b1;
    end else if (model_holdoff && x < model_threshold) begin
      model_holdoff = 1'b0;
    end
    model_y_previous = y;
    model_count++;
    total_samples++;
  endfunction

  // ===========================================================================
  // ADC stimulus
  // ===========================================================================

  int level;
  int noise;
  int pulse_rate;
  int amplitude_low;
  int amplitude_high;
  int pulse_buffer [64];
  int buffer_position;
  int sweep [$];

  function automatic void add_pulse();
    int amplitude;
    int rise;
    int decay;
    int shape;

    amplitude = amplitude_low + int'($urandom_range(amplitude_high - amplitude_low));
    rise      = 1 + int'($urandom_range(3));
    decay     = 2 + int'($urandom_range(12));
    for (int k = 0; k < rise + decay; k++) begin
      if (k < rise) begin
        shape = amplitude * (k + 1) / rise;
      end else begin
        shape = amplitude * (rise + decay - k) / (decay + 1);
      end
      pulse_buffer[(buffer_position + k) % 64] += shape;
    end
  endfunction

  function automatic logic [9:0] next_sample();
    int value;

    if (sweep.size() != 0) begin
      return 10'(sweep.pop_front());
    end
    if ($urandom_range(pulse_rate - 1) == 0) begin
      add_pulse();
    end
    value = level + pulse_buffer[buffer_position] + int'($urandom_range(2 * noise)) - noise;
    pulse_buffer[buffer_position] = 0;
    buffer_position = (buffer_position + 1) % 64;
    if (value < 0) begin
      value = 0;
    end
    if (value > 1023) begin
      value = 1023;
    end
    return 10'(value);
  endfunction

  initial begin
    forever begin
      @(posedge adc_clk);
      #PAD_DELAY;
      pad_data = next_sample();
    end
  end

  // Samples written into the FIFO
  // The capture register holds the pad value of the previous edge, and the
  // FIFO takes it on every edge at which run_wr_en is high.
  logic [9:0] pad_last;
  bit         model_open;
  bit         reset_seen;

  initial begin
    forever begin
      @(posedge adc_clk);
      if (reset_seen && run_wr_en === 1'b1) begin
        if (u_rx.full) begin
          fail("sample FIFO full while writing");
        end
        if (model_open) begin
          model_sample(int'(pad_last));
        end else begin
          fail("sample written outside a run");
        end
      end
      pad_last = pad_data;
    end
  end

  // ===========================================================================
  // Output checks
  // ===========================================================================

  bit          checking;
  bit          have_previous;
  logic [43:0] previous_wm;
  bit          previous_eor;
  int          hits_seen;
  bit          eor_seen;

  task automatic check_hit();
    logic [43:0] wanted;

    hits_seen++;
    if (eor) begin
      fail("hit while eor is set");
    end
    if (expected.size() == 0) begin
      fail($sformatf("unexpected hit %h", hit_ts));
    end else begin
      wanted = expected.pop_front();
      if (hit_ts !== wanted) begin
        fail($sformatf("hit %h, expected %h", hit_ts, wanted));
      end
    end
    if (earlier(hit_ts, wm)) begin
      fail($sformatf("hit %h earlier than its wm %h", hit_ts, wm));
    end
    if (have_previous && earlier(hit_ts, previous_wm)) begin
      fail($sformatf("hit %h earlier than the preceding wm %h", hit_ts, previous_wm));
    end
  endtask

  task automatic check_eor_rise();
    eor_seen = 1'b1;
    if (run_req) begin
      fail("eor before the run stopped");
    end
    if (expected.size() != 0) begin
      fail($sformatf("eor with %0d hits outstanding", expected.size()));
    end
    if (wm !== 44'((model_count - 1) * 256)) begin
      fail($sformatf("final wm %h after %0d samples", wm, model_count));
    end
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (!checking) begin
        have_previous = 1'b0;
      end else begin
        if ($isunknown({hit_valid, eor, wm}) || (hit_valid === 1'b1 && $isunknown(hit_ts))) begin
          fail("unknown value on a channel output");
        end
        if (!have_previous && (wm !== START_WM || eor !== 1'b0)) begin
          fail($sformatf("run start left wm %h eor %b", wm, eor));
        end
        if (hit_valid === 1'b1) begin
          check_hit();
        end
        if (have_previous && earlier(wm, previous_wm)) begin
          fail($sformatf("wm went back from %h to %h", previous_wm, wm));
        end
        if (have_previous && previous_eor && !eor) begin
          fail("eor dropped within a run");
        end
        if (eor && !(have_previous && previous_eor)) begin
          check_eor_rise();
        end
        previous_wm   = wm;
        previous_eor  = eor;
        have_previous = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Run control
  // ===========================================================================

  task automatic configure();
    int choice;

    choice = int'($urandom_range(9));
    level  = int'($urandom_range(400));
    noise  = int'($urandom_range(6));
    if (choice == 0) begin
      baseline = 10'($urandom);
    end else begin
      baseline = 10'(level + int'($urandom_range(10)) - 5);
    end
    if (choice == 1) begin
      threshold = 10'd0;
    end else if (choice == 2) begin
      threshold = 10'h3FF;
    end else begin
      threshold = 10'(5 + $urandom_range(300));
    end
    delay          = 4'($urandom);
    atten          = 4'($urandom);
    pulse_rate     = 3 + int'($urandom_range(50));
    amplitude_low  = -150 + int'($urandom_range(150));
    amplitude_high = 100 + int'($urandom_range(1000));
  endtask

  // Directed runs
  // With D = 0 and A = 0, the levels 0, 1, -q, 256 - q give a crossing whose
  // fraction is exactly q, so every quotient from 1 to 255 is produced with
  // a zero remainder. The levels -q, 0 give the clamp from 256 to 255, and
  // -1, 300 a zero fraction. The leading quiet samples cover the run enable
  // delay, and the run stops in holdoff.
  //
  // The next run has threshold 0, so only a run start clears that holdoff,
  // and with D = 15 and A = 8 it crosses while n < D.
  localparam int SWEEP_BASELINE = 300;
  localparam int SWEEP_LENGTH   = 16 + 4 * 259 + 32;

  task automatic push_crossing(int below, int above);
    sweep.push_back(SWEEP_BASELINE);
    sweep.push_back(SWEEP_BASELINE + 1);
    sweep.push_back(SWEEP_BASELINE + below);
    sweep.push_back(SWEEP_BASELINE + above);
  endtask

  task automatic configure_sweep();
    baseline  = 10'(SWEEP_BASELINE);
    threshold = 10'd1;
    delay     = 4'd0;
    atten     = 4'd0;
    sweep.delete();
    repeat (16) sweep.push_back(SWEEP_BASELINE);
    for (int q = 1; q < 256; q++) begin
      push_crossing(-q, 256 - q);
    end
    push_crossing(-1, 0);
    push_crossing(-100, 0);
    push_crossing(-255, 0);
    push_crossing(-1, 300);
    repeat (64) sweep.push_back(SWEEP_BASELINE + 300);
  endtask

  task automatic configure_restart();
    baseline  = 10'(SWEEP_BASELINE);
    threshold = 10'd0;
    delay     = 4'd15;
    atten     = 4'd8;
    sweep.delete();
    repeat (6) sweep.push_back(SWEEP_BASELINE);
    sweep.push_back(SWEEP_BASELINE + 50);
    sweep.push_back(SWEEP_BASELINE - 2);
  endtask

  // Signals change one nanosecond after the clock edge, as from a register
  task automatic start_run();
    @(posedge clk);
    #DRIVE_DELAY;
    model_reset();
    model_open = 1'b1;
    run_start  = 1'b1;
    run_busy   = 1'b1;
    run_req    = 1'b1;
    eor_seen   = 1'b0;
    hits_seen  = 0;
    @(posedge clk);
    #DRIVE_DELAY;
    run_start  = 1'b0;
    checking   = 1'b1;
  endtask

  task automatic stop_run();
    @(posedge clk);
    #DRIVE_DELAY;
    run_req = 1'b0;
  endtask

  task automatic finish_run(int run);
    int waited;

    waited = 0;
    while (!eor_seen && waited < DRAIN_WAIT) begin
      @(posedge clk);
      waited++;
    end
    if (!eor_seen) begin
      fail($sformatf("run %0d: no eor after the stop", run));
    end
    repeat ($urandom_range(6)) @(posedge clk);
    #DRIVE_DELAY;
    run_busy   = 1'b0;
    checking   = 1'b0;
    model_open = 1'b0;
    $display("run %0d: %0d samples, %0d hits, delay %0d, atten %0d, baseline %0d, threshold %0d",
             run, model_count, hits_seen, delay, atten, baseline, threshold);
  endtask

  // A reset of at least the minimum length at a random point of a run. The
  // register file is reset with the channel.
  task automatic reset_in_run(int run);
    repeat ($urandom_range(20000)) #1;
    rst_n_pad  = 1'b0;
    run_req    = 1'b0;
    run_start  = 1'b0;
    run_busy   = 1'b0;
    checking   = 1'b0;
    model_open = 1'b0;
    #DRIVE_DELAY;
    if (hit_valid !== 1'b0 || eor !== 1'b0 || wm !== START_WM || fifo_pop !== 1'b0) begin
      fail("outputs not cleared by rst_n");
    end
    #19000;
    repeat ($urandom_range(10000)) #1;
    rst_n_pad = 1'b1;
    $display("run %0d: reset after %0d samples", run, model_count);
  endtask

  bit          long_run;
  int          run_length;
  bit          after_reset;
  logic [43:0] final_wm;

  initial begin
    errors          = 0;
    total_samples   = 0;
    total_hits      = 0;
    clamped_hits    = 0;
    zero_fractions  = 0;
    exact_fractions = 0;
    early_hits      = 0;
    checking        = 1'b0;
    have_previous   = 1'b0;
    model_open      = 1'b0;
    reset_seen      = 1'b0;
    buffer_position = 0;
    pad_data        = '0;
    pad_last        = '0;
    rst_n_pad       = 1'b1;
    run_req         = 1'b0;
    run_start       = 1'b0;
    run_busy        = 1'b0;
    break_model     = $test$plusargs("break_model");
    long_run        = $test$plusargs("long_run");
    configure();

    // Power-up reset
    // The pad starts high for a few clock periods, so that the synchronized
    // resets fall from a known 1. A random start state in simulation needs
    // that edge.
    #40000;
    repeat ($urandom_range(30000)) #1;
    rst_n_pad  = 1'b0;
    reset_seen = 1'b1;
    #20000;
    repeat ($urandom_range(30000)) #1;
    rst_n_pad = 1'b1;
    repeat (3) @(posedge clk);
    after_reset = 1'b1;
    if ($isunknown({hit_valid, eor, wm, fifo_pop, fifo_empty, run_wr_en, run_wr_ack})) begin
      fail("unknown control output after reset");
    end

    for (int run = 0; run < RUNS; run++) begin
      configure();
      repeat ($urandom_range(20)) @(posedge clk);
      if (run == 0) begin
        configure_sweep();
      end else if (run == 1) begin
        configure_restart();
      end

      // The clock is gated off between runs, so the last state must hold
      if (!after_reset && (eor !== 1'b1 || wm !== final_wm || fifo_empty !== 1'b1)) begin
        fail("channel state changed between runs");
      end
      start_run();

      if (run == 0) begin
        run_length = SWEEP_LENGTH;
      end else if (run == 2 && long_run) begin
        run_length = LONG_LENGTH;
      end else if (run % 4 == 3) begin
        run_length = 3 + int'($urandom_range(20));
      end else begin
        run_length = 200 + int'($urandom_range(3000));
      end

      if (run == RESET_RUN) begin
        repeat ($urandom_range(run_length)) @(posedge adc_clk);
        reset_in_run(run);
        repeat (3) @(posedge clk);
        after_reset = 1'b1;
      end else begin
        repeat (run_length) @(posedge adc_clk);
        stop_run();
        finish_run(run);
        final_wm    = wm;
        after_reset = 1'b0;
      end
    end

    if (tck_rst_n !== 1'b1) begin
      fail("tck reset not released");
    end

    $display("%0d samples, %0d hits, %0d clamped to 255, %0d with a zero fraction, %0d exact, %0d before n reached D",
             total_samples, total_hits, clamped_hits, zero_fractions, exact_fractions, early_hits);
    if (errors != 0) begin
      $fatal(1, "cfd_tb: %0d errors", errors);
    end
    $display("cfd_tb: PASS");
    $finish;
  end

endmodule
