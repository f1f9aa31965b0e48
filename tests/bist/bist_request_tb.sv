// =============================================================================
// bist_request_tb.sv
// BIST requests loaded while rst_n is low
// =============================================================================

module bist_request_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "tests/bist/bist_board.svh"

  // How long the bench watches for a BIST after the release
  localparam realtime WATCH = 20000.0;

  // Release of rst_n after the Update-IR of MBIST_RUN, and the fall of rst_n
  // after a first MBIST_RUN in the cases behind the acknowledge
  localparam realtime RELEASE_DELAYS [5] = '{0.0, 50.0, 200.0, 1000.0, 3000.0};
  localparam realtime FALL_DELAYS [3]    = '{150.0, 250.0, 450.0};

  int bists_run = 0;

  // ===========================================================================
  // Steps
  // ===========================================================================

  // No BIST may start for WATCH after the release, and MBIST_STATUS shows
  // the BIST state cleared by the reset
  task automatic expect_no_bist(input string where, input realtime release_time);
    int        rises;
    bit [12:0] value;

    rises = bist_rises;
    #(WATCH);
    if (bist_rises != rises)
      check(1'b0, $sformatf("%s: BIST started after the release of rst_n, status[3] rose %0.1f ns after it",
                            where, bist_rise_time - release_time));
    check(status[PIN_BIST_ACTIVE] === 1'b0 && status[PIN_BIST_DONE] === 1'b0,
          $sformatf("%s: status[4:3] %b%b %0.1f us after the release", where, status[PIN_BIST_DONE],
                    status[PIN_BIST_ACTIVE], WATCH / 1000.0));
    read_mbist_status(value);
    check_value({where, ": MBIST_STATUS after the release"}, value, 13'h0000);
  endtask

  // A request loaded once rst_n has been high for more than two tck edges
  // starts a whole BIST that passes
  task automatic expect_next_bist(input string where);
    int        rises;
    int        falls;
    realtime   deadline;
    longint    cycles;
    bit [12:0] value;

    wait_bist_idle(200000.0);
    check(status[PIN_BIST_ACTIVE] === 1'b0, {where, ": BIST idle before the next MBIST_RUN"});
    rises = bist_rises;
    falls = bist_falls;
    jtag.load(IR_MBIST_RUN);
    deadline = $realtime + 5000.0;
    while (bist_rises == rises && $realtime < deadline)
      @(posedge clk);
    check(bist_rises != rises, {where, ": the next MBIST_RUN starts a BIST"});
    if (bist_rises == rises)
      return;

    deadline = $realtime + 2.0 * (BIST_CYCLES + BIST_SEQUENCING) * core_period();
    while (bist_falls == falls && $realtime < deadline)
      @(posedge clk);
    check(bist_falls != falls, {where, ": the next BIST ends"});
    cycles = cycles_between(bist_rise_time, bist_fall_time);
    check(cycles >= BIST_CYCLES && cycles <= BIST_CYCLES + BIST_SEQUENCING + 4,
          $sformatf("%s: next BIST active for %0d cycles", where, cycles));
    repeat (4)
      @(posedge clk);
    check(status[PIN_BIST_DONE] === 1'b1 && status[PIN_BIST_FAIL] === 1'b0,
          $sformatf("%s: status[5:4] %b%b after the next BIST", where, status[PIN_BIST_FAIL],
                    status[PIN_BIST_DONE]));
    read_mbist_status(value);
    check_value({where, ": MBIST_STATUS after the next BIST"}, value, 13'h0001);
    bists_run++;
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  // MBIST_RUN is loaded while rst_n is low, and rst_n rises delay after its
  // Update-IR
  task automatic request_in_reset(input realtime delay);
    string   where;
    realtime release_time;

    where = $sformatf("MBIST_RUN in reset, release %0.0f ns after Update-IR", delay);
    #37.3;
    rst_n = 1'b0;
    #200.0;
    jtag.load(IR_MBIST_RUN);
    #(delay);
    rst_n        = 1'b1;
    release_time = $realtime;
    note($sformatf("%s: Update-IR at %0.1f ns, release at %0.1f ns", where, jtag.scan_end_time,
                   release_time));
    expect_no_bist(where, release_time);
    expect_next_bist(where);
  endtask

  // A BIST is requested with rst_n high, and rst_n falls fall_after the
  // Update-IR, in the request's handshake. A second MBIST_RUN is loaded in
  // the reset, behind the acknowledge that the reset holds high.
  task automatic request_behind_acknowledge(input realtime fall_after);
    string   where;
    realtime release_time;
    int      rises;

    where = $sformatf("MBIST_RUN behind the acknowledge, rst_n %0.0f ns after the first", fall_after);
    rises = bist_rises;
    jtag.load(IR_MBIST_RUN);
    #(fall_after);
    rst_n = 1'b0;
    note($sformatf("%s: first BIST %s before the reset", where, bist_rises != rises ? "started" : "not seen"));
    #300.0;
    jtag.load(IR_MBIST_RUN);
    #200.0;
    rst_n        = 1'b1;
    release_time = $realtime;
    note($sformatf("%s: release at %0.1f ns", where, release_time));
    expect_no_bist(where, release_time);
    expect_next_bist(where);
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
    clear_histogram();
    foreach (RELEASE_DELAYS[index])
      request_in_reset(RELEASE_DELAYS[index]);
    foreach (FALL_DELAYS[index])
      request_behind_acknowledge(FALL_DELAYS[index]);
    check_value("whole BISTs run", bists_run, $size(RELEASE_DELAYS) + $size(FALL_DELAYS));
    finish_bench();
  end

endmodule
