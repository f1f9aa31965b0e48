// =============================================================================
// muon_hold_tb.sv
// Muons held at a positive gate_start up to its limit
// =============================================================================

module muon_hold_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tdc_model_pkg::*;

  `include "tests/rate/rate_bench.svh"

  localparam longint SAMPLE     = 256;
  localparam int     HEIGHT     = 400;

  // 164 muons on channel 0 at the full pulse rate. The run start's write
  // frame ends about 20 samples after the run starts, so the first pulse
  // comes well after that.
  localparam int     PERIOD     = 6;
  localparam int     FIRST      = 100;
  localparam int     LAST       = 1080;
  localparam int     STOP       = 1300;

  // A positive gate_start of up to 36 samples loses no muon at the full
  // pulse rate (functional specification, section 16.5)
  localparam int     HOLD_LIMIT = 36;
  localparam int     GATE_END   = 60;

  int muons_expected;

  // ===========================================================================
  // One run
  // ===========================================================================

  task automatic hold_run(input int offset, input bit positrons);
    string     where;
    bit [31:0] value;
    bit [31:0] lost;
    bit [31:0] pileup;

    where = $sformatf("gs +%0d samples, %s", offset, positrons ? "with positrons" : "muons alone");
    gate_start = offset * SAMPLE;
    reg_write(REG_GATE_START, gate_start);
    model.configure(gate_start, gate_end, bin_shift, 2, 8, baseline, threshold);
    clear_histogram();
    start_run();

    muons_expected = 0;
    for (int at = FIRST; at < LAST; at += PERIOD) begin
      pulse(0, at, HEIGHT);
      muons_expected++;
      if (positrons)
        for (int channel = 1; channel < 5; channel++)
          pulse(channel, at + channel, HEIGHT);
    end

    stop_run_at(STOP);
    wait_drain(40000);

    // Every muon taken, every event piled up
    check_value({where, ": muons in the model"}, model.muon_ts.size(), muons_expected);
    reg_read(REG_HITS, value);
    check_value({where, ": HITS[0]"}, value, muons_expected);
    reg_read(REG_LOST, lost);
    check(lost == 0, $sformatf("%s: %0d muons dropped at or below the limit of +%0d samples", where, lost,
                               HOLD_LIMIT));
    reg_read(REG_EVENTS_PILEUP, pileup);
    check_value({where, ": EVENTS_PILEUP, every event within W of the next"}, pileup, muons_expected);
    check_counters(where);
    check(status[PIN_LOST] === 1'b0, $sformatf("%s: status[7] %b after the run", where, status[PIN_LOST]));
    note($sformatf("%s: %0d muons, LOST[0] %0d, EVENTS_PILEUP %0d, status[7] %b", where, muons_expected, lost,
                   pileup, status[PIN_LOST]));
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    #10ms;
    check(1'b0, "watchdog");
    finish_bench();
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);
    power_up();
    set_channels(100, 70, 0);
    gate_end  = GATE_END * SAMPLE;
    bin_shift = 6;
    configure();

    hold_run(HOLD_LIMIT, 1'b1);
    hold_run(HOLD_LIMIT, 1'b0);
    for (int offset = 30; offset < HOLD_LIMIT; offset++) begin
      hold_run(offset, 1'b1);
      hold_run(offset, 1'b0);
    end
    finish_bench();
  end

endmodule
