// =============================================================================
// endurance_tb.sv
// Full pulse rate on every channel for 1.3 ms of beam
// =============================================================================

module endurance_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tdc_model_pkg::*;

  `include "tests/rate/rate_bench.svh"

  // Gates of 10 us, one every 1,003 samples, tile the run. About 667 hits of
  // every gate reach the ring, 66.5 hits a microsecond in all. The histogram
  // takes 75 a microsecond at 150 MHz but only 60 at 120 MHz, where the
  // backlog grows until an event finds the ring full.
  localparam longint GATE    = 1000;
  localparam longint SPACING = 1003;
  localparam longint SPAN    = 130000;

  task automatic endurance_run(input bit expect_overflow);
    bit [31:0]       hits [5];
    bit [31:0]       lost [5];
    bit [31:0]       accepted;
    bit [31:0]       pileup;
    bit [31:0]       eor;
    bit [31:0]       overflow;
    bit [31:0]       binned;
    bit [31:0]       value;
    longint          lost_total;
    longint          drain_cycles;
    realtime         stop_time;
    int              muons;
    longint unsigned fewest;
    longint unsigned most;

    set_channels(100, 70, 3);
    gate_start = 0;
    gate_end   = int'(GATE * 256);
    bin_shift  = 8;
    configure();
    clear_histogram();
    start_run();

    muons = 0;
    for (longint muon = 40; muon + GATE < SPAN - 60; muon += SPACING) begin
      pulse(0, muon, 400);
      muons++;
    end
    for (int channel = 1; channel <= 4; channel++)
      train(channel, 30 + channel, SPAN - 40, 6);

    stop_run_at(SPAN);
    stop_time = spi.write_issue_time;
    wait_drain(100000);
    drain_cycles = cycles_between(stop_time, busy_fall_time);

    // counters
    lost_total = 0;
    for (int channel = 0; channel < 5; channel++) begin
      reg_read(REG_HITS + 16'(channel), hits[channel]);
      reg_read(REG_LOST + 16'(channel), lost[channel]);
      check_value($sformatf("HITS[%0d]", channel), hits[channel], model.hits[channel]);
      check_value($sformatf("LOST[%0d]", channel), lost[channel], 0);
      lost_total += lost[channel];
    end
    reg_read(REG_EVENTS_ACCEPTED, accepted);
    reg_read(REG_EVENTS_PILEUP, pileup);
    reg_read(REG_EVENTS_EOR, eor);
    reg_read(REG_EVENTS_OVERFLOW, overflow);
    reg_read(REG_HITS_BINNED, binned);

    $display("FIGURE endurance_run_us %0d", (run_last - run_first + 1) / 100);
    $display("FIGURE endurance_events %0d", accepted + pileup + eor + overflow);
    $display("FIGURE endurance_events_accepted %0d", accepted);
    $display("FIGURE endurance_events_overflow %0d", overflow);
    $display("FIGURE endurance_hits %0d", hits[1] + hits[2] + hits[3] + hits[4]);
    $display("FIGURE endurance_hits_binned %0d", binned);
    $display("FIGURE endurance_lost %0d", lost_total);
    $display("FIGURE endurance_drain_cycles %0d", drain_cycles);

    // conservation
    check_value("muons in the run", model.hits[0], muons);
    check_value("events decided against muons kept", accepted + pileup + eor + overflow,
                hits[0] - lost[0]);
    check_value("EVENTS_PILEUP", pileup, model.events_pileup);
    check_value("EVENTS_EOR", eor, model.events_eor);
    reg_read(REG_BIN_OVERFLOW, value);
    check_value("BIN_OVERFLOW", value, model.bin_overflow);
    check(status[PIN_LOST] === (lost_total != 0 || overflow != 0), "lost pin follows LOST and EVENTS_OVERFLOW");

    if (!expect_overflow) begin
      check_value("EVENTS_OVERFLOW", overflow, 0);
      check_value("EVENTS_ACCEPTED", accepted, model.events_accepted);
      check_value("HITS_BINNED", binned, model.hits_binned);
      check_histogram("endurance", 40);
      return;
    end

    // The model keeps no ring and accepts every event that the chip vetoes
    // for overflow. Such an event drops all its hits, so HITS_BINNED falls
    // short of the model by between the fewest and the most hits of the
    // overflow count of the model's accepted events.
    check(overflow > 0, "EVENTS_OVERFLOW above 0 with +expect_overflow");
    check_value("EVENTS_ACCEPTED and EVENTS_OVERFLOW", accepted + overflow, model.events_accepted);
    fewest = 64'hFFFF_FFFF;
    most   = 0;
    foreach (model.events[index])
      if (model.events[index].outcome == EVENT_ACCEPTED) begin
        longint unsigned count;

        count = longint'(model.events[index].hits_binned);
        if (count < fewest)
          fewest = count;
        if (count > most)
          most = count;
      end
    check(binned + overflow * fewest <= model.hits_binned && binned + overflow * most >= model.hits_binned,
          $sformatf("HITS_BINNED %0d against the model's %0d less %0d events of %0d to %0d hits",
                    binned, model.hits_binned, overflow, fewest, most));
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    #20ms;
    check(1'b0, "watchdog");
    finish_bench();
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);
    power_up();
    endurance_run($test$plusargs("expect_overflow"));
    finish_bench();
  end

endmodule
