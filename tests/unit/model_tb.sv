// =============================================================================
// model_tb.sv
// Self-test of the reference model with hand-computed cases
// =============================================================================

module model_tb;

  import tdc_model_pkg::*;

  localparam int LEVEL     = 100;
  localparam int THRESHOLD = 50;
  localparam int LENGTH    = 4096;

  typedef struct packed {
    int     sample;
    longint x;
    longint y;
    bit     armed;
    bit     holdoff;
    longint hit;
  } cfd_row_t;

  localparam cfd_row_t PULSE_TABLE [9] = '{
    '{100,   0,     0, 1'b0, 1'b0,  -1},
    '{100,   0,     0, 1'b0, 1'b0,  -1},
    '{400, 300, -2400, 1'b1, 1'b0,  -1},
    '{700, 600, -4800, 1'b1, 1'b0,  -1},
    '{500, 400,  1600, 1'b0, 1'b1, 960},
    '{300, 200,  8000, 1'b0, 1'b1,  -1},
    '{100,   0,  6400, 1'b0, 1'b0,  -1},
    '{100,   0,  3200, 1'b0, 1'b0,  -1},
    '{100,   0,     0, 1'b0, 1'b0,  -1}
  };

  tdc_model model;
  int       samples [5][LENGTH];
  int       failures;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic void check(string what, longint actual, longint expected);
    if (actual != expected) begin
      failures++;
      $display("FAIL %s: %0d, expected %0d", what, actual, expected);
    end
  endfunction

  function automatic void set_gate(int gate_start, int gate_end, int bin_shift);
    int baseline [5];
    int threshold [5];

    foreach (baseline[channel]) begin
      baseline[channel]  = LEVEL;
      threshold[channel] = THRESHOLD;
    end
    model.configure(gate_start, gate_end, bin_shift, 2, 8, baseline, threshold);
  endfunction

  function automatic void flatten();
    foreach (samples[channel, index])
      samples[channel][index] = LEVEL;
  endfunction

  function automatic void load(int channel, int values[$]);
    foreach (values[index])
      samples[channel][index] = values[index];
  endfunction

  function automatic void add_pulse(int channel, int start);
    samples[channel][start]     = 400;
    samples[channel][start + 1] = 700;
    samples[channel][start + 2] = 500;
    samples[channel][start + 3] = 300;
    samples[channel][start + 4] = 100;
  endfunction

  // A pulse placed at sample p crosses zero 1.75 samples after it, as in the
  // table where p is 2.
  function automatic longint pulse_ts(int start);
    return 256 * longint'(start) + 448;
  endfunction

  function automatic void push(int index);
    int sample [5];

    foreach (sample[channel])
      sample[channel] = samples[channel][index];
    model.push_samples(sample);
  endfunction

  function automatic void play(int length);
    model.start_run();
    for (int index = 0; index < length; index++)
      push(index);
    model.stop_run();
  endfunction

  function automatic longint unsigned hist_total();
    longint unsigned total;

    total = 0;
    for (int channel = 0; channel < 4; channel++)
      for (int bin = 0; bin < 2048; bin++)
        total += model.hist[channel][bin];
    return total;
  endfunction

  function automatic void check_events(string what, longint accepted, longint pileup, longint eor,
                                       longint over_range, longint binned);
    check({what, " accepted"},      longint'(model.events_accepted), accepted);
    check({what, " pile-up"},       longint'(model.events_pileup),   pileup);
    check({what, " end of run"},    longint'(model.events_eor),      eor);
    check({what, " ring overflow"}, longint'(model.events_overflow), 0);
    check({what, " bin overflow"},  longint'(model.bin_overflow),    over_range);
    check({what, " hits binned"},   longint'(model.hits_binned),     binned);
    check({what, " histogram"},     longint'(hist_total()),          binned);
  endfunction

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  task automatic test_start_refused();
    model = new();
    model.start_run();
    check("start before clear refused", longint'(model.refused[REFUSED_RUN_START]), 1);
    check("start before clear inactive", longint'(model.run_active), 0);
  endtask

  task automatic test_pulse_table();
    model = new();
    set_gate(0, 256 * 20, 8);
    model.clear();
    flatten();
    foreach (PULSE_TABLE[n])
      samples[0][n] = PULSE_TABLE[n].sample;

    model.start_run();
    foreach (PULSE_TABLE[n]) begin
      push(n);
      check($sformatf("pulse x[%0d]", n),       model.cfd_x[0],                 PULSE_TABLE[n].x);
      check($sformatf("pulse y[%0d]", n),       model.cfd_y[0],                 PULSE_TABLE[n].y);
      check($sformatf("pulse armed[%0d]", n),   longint'(model.cfd_armed[0]),   longint'(PULSE_TABLE[n].armed));
      check($sformatf("pulse holdoff[%0d]", n), longint'(model.cfd_holdoff[0]), longint'(PULSE_TABLE[n].holdoff));
      if (PULSE_TABLE[n].hit >= 0) begin
        check("pulse hit count", longint'(model.muon_ts.size()), 1);
        if (model.muon_ts.size() == 1)
          check("pulse hit time", model.muon_ts[0], PULSE_TABLE[n].hit);
      end
    end
    model.stop_run();
    check("pulse hits", longint'(model.hits[0]), 1);
    check("pulse formula", pulse_ts(2), 960);
  endtask

  task automatic test_cfd_edges();
    model = new();
    set_gate(0, 256 * 20, 8);
    model.clear();

    flatten();
    load(0, {100, 100, 400, 700, 700, 100});
    play(8);
    check("clamp hits", longint'(model.muon_ts.size()), 1);
    if (model.muon_ts.size() == 1)
      check("clamp time", model.muon_ts[0], 1023);

    flatten();
    samples[0][9] = 400;
    play(10);
    check("armed at stop", longint'(model.cfd_armed[0]), 1);

    flatten();
    load(0, {100, 100, 400, 400, 400, 100, 100, 100, 100, 100, 700, 700});
    play(12);
    check("restart hits", longint'(model.muon_ts.size()), 1);
    if (model.muon_ts.size() == 1)
      check("restart time", model.muon_ts[0], 896);

    flatten();
    load(0, {400, 400, 400});
    play(6);
    check("early delay hits", longint'(model.muon_ts.size()), 1);
    if (model.muon_ts.size() == 1)
      check("early delay time", model.muon_ts[0], 384);

    flatten();
    load(0, {100, 100, 150, 100});
    play(6);
    check("threshold arm hits", longint'(model.muon_ts.size()), 1);
    if (model.muon_ts.size() == 1)
      check("threshold arm time", model.muon_ts[0], 767);

    flatten();
    load(0, {100, 100, 400, 700, 500, 150, 400, 700, 500, 300, 100});
    play(14);
    check("holdoff at threshold hits", longint'(model.muon_ts.size()), 1);

    check("edge hit counter", longint'(model.hits[0]), 5);
  endtask

  // Muon pairs 39 samples apart pile up and pairs 40 apart do not, because
  // every case has W = 40 samples.
  task automatic pileup_case(string name, int gate_start, int gate_end,
                             int bin_1, int bin_2, int bin_3, longint binned);
    model = new();
    set_gate(gate_start, gate_end, 8);
    model.clear();
    flatten();
    add_pulse(0, 100);
    add_pulse(0, 139);
    add_pulse(0, 300);
    add_pulse(0, 340);
    add_pulse(1, 110);
    add_pulse(2, 310);
    add_pulse(3, 345);
    add_pulse(4, 295);
    play(400);

    check({name, " muons"}, longint'(model.muon_ts.size()), 4);
    if (model.muon_ts.size() == 4) begin
      check({name, " muon 0"}, model.muon_ts[0], pulse_ts(100));
      check({name, " muon 3"}, model.muon_ts[3], pulse_ts(340));
    end
    if (model.events.size() == 4) begin
      check({name, " inside pair"},  longint'(model.events[0].outcome == EVENT_PILEUP), 1);
      check({name, " inside pair"},  longint'(model.events[1].outcome == EVENT_PILEUP), 1);
      check({name, " outside pair"}, longint'(model.events[2].outcome == EVENT_ACCEPTED), 1);
      check({name, " outside pair"}, longint'(model.events[3].outcome == EVENT_ACCEPTED), 1);
    end
    check_events(name, 2, 2, 0, 0, binned);
    if (bin_1 >= 0)
      check({name, " channel 2 bin"}, longint'(model.hist[1][bin_1]), 1);
    if (bin_2 >= 0)
      check({name, " channel 3 bin"}, longint'(model.hist[2][bin_2]), 1);
    if (bin_3 >= 0)
      check({name, " channel 4 bin"}, longint'(model.hist[3][bin_3]), 1);
    check({name, " piled hit dropped"}, longint'(model.hist[0][10] + model.hist[0][0] + model.hist[0][20]), 0);
  endtask

  task automatic test_pileup();
    pileup_case("gate start zero",     0,        256 * 40, 10, 5,  -1, 2);
    pileup_case("gate start negative", -256 * 10, 256 * 30, 20, 15, 5,  3);
    pileup_case("gate start positive", 256 * 10,  256 * 40, 0,  -1, -1, 1);
  endtask

  task automatic test_bin_edges();
    model = new();
    set_gate(0, 256 * 2100, 8);
    model.clear();
    flatten();
    add_pulse(0, 10);
    add_pulse(1, 10 + 2047);
    add_pulse(2, 10 + 2048);
    play(2200);
    check_events("bins 2047 and 2048", 1, 0, 0, 1, 1);
    check("bin 2047", longint'(model.hist[0][2047]), 1);
    check("bin 2047 readout", longint'(model.read_register('h8000 + 2047)), 1);

    model.clear();
    set_gate(1, 256 * 20, 0);
    flatten();
    add_pulse(0, 10);
    add_pulse(1, 30);
    add_pulse(3, 18);
    add_pulse(4, 19);
    play(100);
    check_events("unshifted bins", 1, 0, 0, 1, 1);
    check("unshifted bin 2047", longint'(model.hist[2][2047]), 1);
  endtask

  task automatic test_end_of_run();
    int gate_end;

    gate_end = 99 * 256 - int'(pulse_ts(10));
    model = new();
    model.clear();
    for (int offset = 0; offset < 2; offset++) begin
      set_gate(0, gate_end + offset, 8);
      flatten();
      add_pulse(0, 10);
      add_pulse(1, 20);
      play(100);
    end
    check_events("end of run edge", 1, 0, 1, 0, 1);
    if (model.events.size() == 1)
      check("end of run veto last", longint'(model.events[0].outcome == EVENT_EOR), 1);
    check("end of run bin", longint'(model.hist[0][10]), 1);

    model.clear();
    set_gate(0, 256 * 20, 8);
    flatten();
    add_pulse(0, 10);
    add_pulse(0, 88);
    add_pulse(0, 94);
    add_pulse(1, 95);
    play(100);
    check_events("pile-up before end of run", 1, 2, 0, 0, 0);
  endtask

  task automatic test_accumulation();
    model = new();
    set_gate(0, 256 * 40, 8);
    model.clear();
    flatten();
    add_pulse(0, 100);
    add_pulse(0, 139);
    add_pulse(0, 300);
    add_pulse(0, 340);
    add_pulse(1, 110);
    add_pulse(2, 310);
    add_pulse(3, 345);
    play(400);
    play(400);
    check("second run muons", longint'(model.muon_ts.size()), 4);
    check("second run positrons", longint'(model.positron_ts[1].size()), 1);
    check_events("two runs", 4, 4, 0, 0, 4);
    check("two runs bin", longint'(model.hist[1][10]), 2);
    check("two runs muon hits", longint'(model.hits[0]), 8);
    check("two runs readout", longint'(model.read_register('h0031)), 4);

    model.clear();
    check_events("after clear", 0, 0, 0, 0, 0);
    check("after clear hits", longint'(model.hits[0]), 0);
  endtask

  task automatic test_saturation();
    model = new();
    set_gate(0, 256 * 40, 8);
    model.clear();
    model.hist[2][5]  = COUNT_MAX - 1;
    model.hits_binned = COUNT_MAX - 1;
    flatten();
    add_pulse(0, 10);
    add_pulse(3, 15);
    add_pulse(0, 100);
    add_pulse(3, 105);
    play(200);
    check("saturated bin", longint'(model.hist[2][5]), longint'(COUNT_MAX));
    check("saturated counter", longint'(model.hits_binned), longint'(COUNT_MAX));
    check("accepted beside saturation", longint'(model.events_accepted), 2);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    failures = 0;

    test_start_refused();
    test_pulse_table();
    test_cfd_edges();
    test_pileup();
    test_bin_edges();
    test_end_of_run();
    test_accumulation();
    test_saturation();

    if (failures != 0)
      $fatal(1, "MODEL TEST FAIL (%0d checks)", failures);
    $display("MODEL TEST PASS");
    $finish;
  end

endmodule
