// =============================================================================
// ring_wrap_tb.sv
// Pending-hit ring across its pointer wrap, empty and full
// =============================================================================

module ring_wrap_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tdc_model_pkg::*;

  `include "tests/rate/rate_bench.svh"

  // The write and fetch pointers count entries from the run start modulo
  // twice the ring, so a pointer stands in one of four quarters of 2,048
  localparam int RING     = 4096;
  localparam int POINTERS = 8192;
  localparam int QUARTER  = 2048;
  localparam int FIRST    = 100;
  localparam int HEIGHT   = 400;
  localparam int SPACING  = 6;

  // Run one: 18 gates of 1,200 samples with 150 to 198 pulses on each
  // positron channel, about 12,500 entries in all. Every event's hits are
  // binned before the next gate opens, so each gate starts on an empty ring.
  localparam int WRAP_GATE   = 1200;
  localparam int WRAP_SHIFT  = 8;
  localparam int WRAP_EVENTS = 18;

  // Run two: gates of 6,400 samples. An event of 1,060 pulses a channel
  // (4,240 hits) overflows an empty ring and leaves it empty, and the
  // accepted events between them move the pointers on, so that the ring
  // is found full in every quarter. An event of exactly 4,096 hits fills
  // the ring without overflow, the second time across the pointer wrap.
  localparam int FULL_GATE   = 6400;
  localparam int FULL_SHIFT  = 10;
  localparam int OVER        = 1060;
  localparam int FULL_EVENTS = 8;
  localparam int FULL_PLAN [FULL_EVENTS] = '{OVER, 1024, OVER, 600, OVER, 1024, OVER, 300};

  // ===========================================================================
  // Plan of one run
  // ===========================================================================

  int        pulses [$];
  longint    muon_at [$];
  longint    overflow_read_at [$];
  longint    binned_read_at [$];
  longint    stop_at;
  bit [31:0] overflow_seen [$];
  bit [31:0] binned_seen [$];

  function automatic bit overflows(input int event_index);
    return 4 * pulses[event_index] > RING;
  endfunction

  function automatic longint read_frame_samples();
    return longint'($rtoi((spi.select_lead + 64.0 * (spi.sclk_low + spi.sclk_high) + spi.frame_gap) / 10.0)) + 1;
  endfunction

  function automatic longint read_issue_samples();
    return longint'($rtoi((spi.select_lead + 23.0 * (spi.sclk_low + spi.sclk_high)) / 10.0)) + 1;
  endfunction

  // Two cycles a hit in the histogram, and 150 cycles for the decision and
  // the pipelines behind the ring
  function automatic longint drain_samples(input int hits);
    return (longint'(2 * hits + 150) * period_ps + 9999) / 10000;
  endfunction

  // After each gate EVENTS_OVERFLOW is read once the event is decided, and
  // HITS_BINNED once its hits have left the ring. The next muon follows the
  // second read.
  function automatic void plan_run(input int gate);
    longint at;

    muon_at.delete();
    overflow_read_at.delete();
    binned_read_at.delete();
    at = FIRST;
    foreach (pulses[index]) begin
      longint closed;
      longint drained;
      longint binned_read;

      closed      = at + gate;
      drained     = closed + drain_samples(overflows(index) ? 0 : 4 * pulses[index]);
      binned_read = drained - read_issue_samples();
      if (binned_read < closed + 20 + read_frame_samples())
        binned_read = closed + 20 + read_frame_samples();
      muon_at.push_back(at);
      overflow_read_at.push_back(closed + 20);
      binned_read_at.push_back(binned_read);
      at = binned_read + read_frame_samples() + 20;
    end
    stop_at = at + write_lead_samples();
  endfunction

  // ===========================================================================
  // One run
  // ===========================================================================

  task automatic read_at(input longint at, input bit [15:0] address, output bit [31:0] value);
    check(adc.index <= run_first + at, $sformatf("read at run sample %0d sent late", at));
    wait_sample(at);
    reg_read(address, value);
  endtask

  task automatic ring_run(input int gate);
    bit [31:0] value;

    plan_run(gate);
    start_run();

    foreach (pulses[index]) begin
      pulse(0, muon_at[index], HEIGHT);
      for (int channel = 1; channel <= 4; channel++)
        train(channel, muon_at[index] + 2 + channel, muon_at[index] + 2 + channel + SPACING * pulses[index],
              SPACING);
    end

    overflow_seen.delete();
    binned_seen.delete();
    foreach (pulses[index]) begin
      read_at(overflow_read_at[index], REG_EVENTS_OVERFLOW, value);
      overflow_seen.push_back(value);
      read_at(binned_read_at[index], REG_HITS_BINNED, value);
      binned_seen.push_back(value);
      if (index + 1 < pulses.size())
        check(adc.index < run_first + muon_at[index + 1],
              $sformatf("reads after event %0d ran into the next gate", index + 1));
    end

    stop_run_at(stop_at);
    wait_drain(20000);
  endtask

  // ===========================================================================
  // Events against the plan
  // ===========================================================================

  // An event's entries start where the kept entries of the events before
  // it end, and the ring is then empty
  function automatic longint first_entry(input int event_index);
    longint entries;

    entries = 0;
    for (int index = 0; index < event_index; index++)
      if (!overflows(index))
        entries += model.events[index].hits_binned;
    return entries;
  endfunction

  function automatic string entry_name(input longint entry);
    return $sformatf("ring entry %0d of the run (pointer %0d)", entry, entry % POINTERS);
  endfunction

  // An event names its first entry by HITS_BINNED before its gate, which
  // is the write pointer of the run while the ring is empty
  task automatic check_events(input string where);
    check_value({where, ": muons in the model"}, model.muon_ts.size(), pulses.size());
    if (model.events.size() != pulses.size())
      return;

    foreach (pulses[index]) begin
      longint entry;
      int     hits;
      int     step;

      hits  = model.events[index].hits_binned;
      entry = index > 0 ? longint'(binned_seen[index - 1]) : 0;
      step  = int'(overflow_seen[index]) - (index > 0 ? int'(overflow_seen[index - 1]) : 0);
      check(model.events[index].outcome == EVENT_ACCEPTED && hits == 4 * pulses[index]
            && model.events[index].hits_over_range == 0,
            $sformatf("%s: event %0d holds %0d hits in the model, planned %0d", where, index + 1, hits,
                      4 * pulses[index]));

      if (overflows(index))
        check(step == 1, $sformatf("%s: event %0d of %0d hits from %s not vetoed for overflow with the ring full",
                                   where, index + 1, hits, entry_name(entry)));
      else
        check(step == 0, $sformatf("%s: event %0d of %0d hits from %s vetoed for overflow with the ring empty",
                                   where, index + 1, hits, entry_name(entry)));
      check_value($sformatf("%s: HITS_BINNED before the gate after event %0d", where, index + 1),
                  binned_seen[index], first_entry(index + 1));
    end
  endtask

  // ===========================================================================
  // Run one: wrap with an empty ring
  // ===========================================================================

  task automatic wrap_run();
    bit [31:0] hits [5];
    bit [31:0] accepted;
    bit [31:0] pileup;
    bit [31:0] eor;
    bit [31:0] overflow;
    bit [31:0] binned;
    int        starts [4] = '{default: 0};
    longint    entries;

    set_channels(100, 70, 3);
    gate_start = 0;
    gate_end   = WRAP_GATE * 256;
    bin_shift  = WRAP_SHIFT;
    configure();
    clear_histogram();

    pulses.delete();
    for (int index = 0; index < WRAP_EVENTS; index++)
      pulses.push_back(int'($urandom_range(150, 198)));
    ring_run(WRAP_GATE);

    check_events("wrap");
    check_counters("wrap");
    check_histogram("wrap", 10);
    check(status[PIN_LOST] === 1'b0, $sformatf("wrap: status[7] %b after the run", status[PIN_LOST]));

    // coverage of the plan
    entries = first_entry(pulses.size());
    foreach (pulses[index])
      starts[(first_entry(index) % POINTERS) / QUARTER]++;
    note($sformatf("wrap: gates opened on an empty ring with the pointers in quarters 0 to 3: %0d %0d %0d %0d",
                   starts[0], starts[1], starts[2], starts[3]));
    check(entries > POINTERS, $sformatf("wrap: %0d entries planned, not past the pointer wrap", entries));
    foreach (starts[quarter])
      check(starts[quarter] > 0, $sformatf("wrap: no gate opened with the pointers in quarter %0d", quarter));

    for (int channel = 0; channel < 5; channel++)
      reg_read(REG_HITS + 16'(channel), hits[channel]);
    reg_read(REG_EVENTS_ACCEPTED, accepted);
    reg_read(REG_EVENTS_PILEUP, pileup);
    reg_read(REG_EVENTS_EOR, eor);
    reg_read(REG_EVENTS_OVERFLOW, overflow);
    reg_read(REG_HITS_BINNED, binned);
    $display("FIGURE ring_wrap_run_us %0d", (run_last - run_first + 1) / 100);
    $display("FIGURE ring_wrap_events %0d", accepted + pileup + eor + overflow);
    $display("FIGURE ring_wrap_events_accepted %0d", accepted);
    $display("FIGURE ring_wrap_events_overflow %0d", overflow);
    $display("FIGURE ring_wrap_hits %0d", hits[1] + hits[2] + hits[3] + hits[4]);
    $display("FIGURE ring_wrap_entries_written %0d", binned);
  endtask

  // ===========================================================================
  // Run two: full ring at several pointers
  // ===========================================================================

  task automatic full_run();
    bit [31:0] value;
    bit [31:0] accepted;
    bit [31:0] pileup;
    bit [31:0] eor;
    bit [31:0] overflow;
    bit [31:0] binned;
    longint    bin;
    int        vetoed;
    int        vetoed_hits;

    gate_start = 0;
    gate_end   = FULL_GATE * 256;
    bin_shift  = FULL_SHIFT;
    configure();
    clear_histogram();

    pulses.delete();
    foreach (FULL_PLAN[index])
      pulses.push_back(FULL_PLAN[index]);
    ring_run(FULL_GATE);

    check_events("full");

    vetoed      = 0;
    vetoed_hits = 0;
    foreach (pulses[index])
      if (overflows(index)) begin
        vetoed++;
        vetoed_hits += model.events[index].hits_binned;
        note($sformatf("full: event %0d overflows at %s", index + 1, entry_name(first_entry(index))));
      end

    // counters
    for (int channel = 0; channel < 5; channel++) begin
      reg_read(REG_HITS + 16'(channel), value);
      check_value($sformatf("full: HITS[%0d]", channel), value, model.hits[channel]);
      reg_read(REG_LOST + 16'(channel), value);
      check_value($sformatf("full: LOST[%0d]", channel), value, 0);
    end
    reg_read(REG_EVENTS_ACCEPTED, accepted);
    reg_read(REG_EVENTS_OVERFLOW, overflow);
    reg_read(REG_HITS_BINNED, binned);
    check_value("full: EVENTS_OVERFLOW", overflow, vetoed);
    check_value("full: EVENTS_ACCEPTED and EVENTS_OVERFLOW", accepted + overflow, model.events_accepted);
    reg_read(REG_EVENTS_PILEUP, pileup);
    check_value("full: EVENTS_PILEUP", pileup, model.events_pileup);
    reg_read(REG_EVENTS_EOR, eor);
    check_value("full: EVENTS_EOR", eor, model.events_eor);
    reg_read(REG_BIN_OVERFLOW, value);
    check_value("full: BIN_OVERFLOW", value, model.bin_overflow);
    check_value("full: HITS_BINNED", binned, model.hits_binned - vetoed_hits);
    check(status[PIN_LOST] === 1'b1, $sformatf("full: status[7] %b after events vetoed for overflow",
                                               status[PIN_LOST]));

    // The model keeps no ring, so the hits of the vetoed events are taken
    // out of its histogram before the readout
    for (int channel = 0; channel < 4; channel++)
      for (int hit = 0; hit < model.positron_ts[channel].size(); hit++) begin
        int owner;

        owner = model.gate_of_hit(model.positron_ts[channel][hit], bin);
        if (owner >= 0 && owner < pulses.size() && bin < BINS && overflows(owner))
          model.hist[channel][bin[10:0]]--;
      end
    check_histogram("full", 20);

    $display("FIGURE ring_full_run_us %0d", (run_last - run_first + 1) / 100);
    $display("FIGURE ring_full_events %0d", accepted + pileup + eor + overflow);
    $display("FIGURE ring_full_events_accepted %0d", accepted);
    $display("FIGURE ring_full_events_overflow %0d", overflow);
    $display("FIGURE ring_full_entries_binned %0d", binned);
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
    wrap_run();
    full_run();
    finish_bench();
  end

endmodule
