// =============================================================================
// hist_drain_tb.sv
// Histogram rate while the pending-hit ring drains
// =============================================================================

module hist_drain_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tdc_model_pkg::*;

  `include "tests/rate/rate_bench.svh"

  // One gate of 4,500 samples at the full pulse rate holds about 3,000 hits,
  // below the ring's 4,096 entries. Its event is decided as the gate closes,
  // and the histogram then works through the ring with nothing arriving.
  localparam longint MUON        = 40;
  localparam longint GATE        = 4500;
  localparam longint STOP        = 4600;
  localparam longint WINDOW_NS   = 30000;
  localparam int     KHIT_LIMIT  = 2000;

  // ===========================================================================
  // Aligned reads
  // ===========================================================================

  // A read is issued by the SCLK rise of its last address bit, which the chip
  // samples through its synchronizers at a fixed number of clk edges later.
  // Placing that rise a quarter period after clk edge k makes the sampling
  // edge k plus a constant, so two such reads are exactly a known number of
  // cycles apart.
  function automatic longint edge_time_ps(input longint clock_edge);
    return period_ps / 2 + clock_edge * period_ps;
  endfunction

  function automatic longint issue_lead_ps();
    return longint'($rtoi((spi.select_lead + 23.0 * (spi.sclk_low + spi.sclk_high)) * 1000.0 + 0.5));
  endfunction

  // First edge whose read can still be issued in time
  function automatic longint next_read_edge(input realtime now);
    longint earliest;

    earliest = to_ps(now) + issue_lead_ps() - period_ps / 4 - period_ps / 2;
    return (earliest + period_ps - 1) / period_ps;
  endfunction

  task automatic read_at_edge(input longint clock_edge, input bit [15:0] address, output bit [31:0] value);
    longint issue;
    longint start;

    issue = edge_time_ps(clock_edge) + period_ps / 4;
    start = issue - issue_lead_ps();
    check(start >= to_ps($realtime), $sformatf("read for clk edge %0d sent late", clock_edge));
    #(real'(start - to_ps($realtime)) / 1000.0);
    reg_read(address, value);
    check_value($sformatf("read for clk edge %0d issued at its edge (ps)", clock_edge),
                to_ps(spi.read_issue_time), issue);
  endtask

  // ===========================================================================
  // Drain
  // ===========================================================================

  task automatic drain_run();
    bit [31:0] first_binned;
    bit [31:0] last_binned;
    longint    first_edge;
    longint    last_edge;
    longint    cycles;
    longint    hits;
    longint    per_khit;

    set_channels(100, 70, 3);
    gate_start = 0;
    gate_end   = int'(GATE * 256);
    bin_shift  = 16;
    configure();
    clear_histogram();
    start_run();

    pulse(0, MUON, 400);
    for (int channel = 1; channel <= 4; channel++)
      train(channel, MUON + 2 + channel, MUON + GATE - 10, 6);
    stop_run_at(STOP);
    note($sformatf("gate holds %0d hits of the model", model.hits_binned));
    check(model.hits_binned > 2800 && model.hits_binned < 4096,
          $sformatf("gate holds %0d hits", model.hits_binned));

    // two reads an even number of cycles apart, on the issue slots' parity
    first_edge = next_read_edge($realtime);
    last_edge  = first_edge + (WINDOW_NS * 1000 / period_ps) / 2 * 2;
    read_at_edge(first_edge, REG_HITS_BINNED, first_binned);
    read_at_edge(last_edge, REG_HITS_BINNED, last_binned);
    cycles = last_edge - first_edge;
    hits   = longint'(last_binned) - longint'(first_binned);
    note($sformatf("HITS_BINNED %0d at clk edge %0d and %0d at clk edge %0d of %0d", first_binned,
                   first_edge, last_binned, last_edge, model.hits_binned));

    // both reads inside the drain
    check(first_binned > 0, "histogram draining at the first read");
    check(last_binned < model.hits_binned, "histogram still draining at the second read");
    check(status[PIN_RUN_BUSY] === 1'b1, "run_busy set after the second read");

    if (hits > 0) begin
      per_khit = (cycles * 1000 + hits / 2) / hits;
      note($sformatf("%0d hits binned in %0d cycles", hits, cycles));
      $display("FIGURE hist_drain_cycles_per_khit %0d", per_khit);
      check(per_khit <= KHIT_LIMIT, $sformatf("%0d cycles for 1,000 hits in the drain, limit %0d",
                                               per_khit, KHIT_LIMIT));
    end else begin
      check(1'b0, "no hit binned between the reads");
    end

    wait_drain(20000);
    check_counters("drain");
    check_histogram("drain", 1);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    #5ms;
    check(1'b0, "watchdog");
    finish_bench();
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);
    power_up();
    drain_run();
    finish_bench();
  end

endmodule
