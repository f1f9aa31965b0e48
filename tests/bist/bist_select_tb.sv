// =============================================================================
// bist_select_tb.sv
// rst_n against the BIST port select at every phase
// =============================================================================

module bist_select_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import macro_lead_pkg::*;

  `include "tests/bist/bist_board.svh"

  localparam int      MACROS      = 10;
  localparam realtime RESET_WIDTH = 30.0;

  // rst_n falls this far from a core edge, across the lead of the macro
  // clock and off the macro and core edges themselves
  localparam int      LEAD_STEPS  = 20;
  localparam realtime LEAD_FIRST  = -1.45;
  localparam realtime LEAD_STEP   = 0.1;

  // Measured on the first whole BIST, in core cycles
  longint select_cycles;
  longint entry_cycles;
  int     resets = 0;

  // ===========================================================================
  // Steps
  // ===========================================================================

  // Waits up to limit for a rise of A_BIST_EN, or else of status[3], after
  // the given count of them
  task automatic wait_rise(input bit select, input int start_value, input realtime limit);
    fork
      wait ((select ? select_rises : bist_rises) != start_value);
      #(limit);
    join_any
    disable fork;
  endtask

  // Loads MBIST_RUN and waits for the port select to rise
  task automatic start_bist(input string where, output bit started);
    int rises;

    wait_bist_idle(200000.0);
    rises = select_rises;
    jtag.load(IR_MBIST_RUN);
    wait_rise(1'b1, rises, 5000.0);
    started = select_rises != rises;
    check(started, {where, ": A_BIST_EN rises after MBIST_RUN"});
  endtask

  // rst_n falls at the given time, which lies ahead
  task automatic reset_at(input string where, input realtime moment);
    int      falls;
    realtime fall_time;

    if (moment <= $realtime) begin
      check(1'b0, $sformatf("%s: reset at %0.3f ns lies in the past", where, moment));
      return;
    end
    #(moment - $realtime);
    falls     = select_falls;
    fall_time = $realtime;
    rst_n     = 1'b0;
    #(RESET_WIDTH);
    rst_n = 1'b1;
    resets++;
    repeat (4)
      @(posedge clk);
    check(status[PIN_BIST_ACTIVE] === 1'b0, {where, ": the BIST stops at rst_n"});
    check(A_BIST_EN_low(), {where, ": A_BIST_EN low after rst_n"});
    if (select_falls != falls)
      note($sformatf("%s: rst_n at %0.3f ns, A_BIST_EN fell at %0.3f ns", where, fall_time, select_fall_time));
    else
      note($sformatf("%s: rst_n at %0.3f ns, A_BIST_EN already low", where, fall_time));
  endtask

  function automatic bit A_BIST_EN_low();
    return select_falls == select_rises;
  endfunction

  // ===========================================================================
  // Cases
  // ===========================================================================

  // A whole BIST gives the cycle counts of the other cases
  task automatic whole_bist();
    bit        started;
    realtime   deadline;
    bit [12:0] value;

    start_bist("whole BIST", started);
    if (!started)
      return;
    entry_cycles = cycles_between(bist_rise_time, select_rise_time);
    deadline = $realtime + 2.0 * (BIST_CYCLES + BIST_SEQUENCING) * core_period();
    while (!A_BIST_EN_low() && $realtime < deadline)
      @(posedge clk);
    check(A_BIST_EN_low(), "whole BIST: A_BIST_EN falls");
    select_cycles = cycles_between(select_rise_time, select_fall_time);
    wait_bist_idle(1000.0);
    read_mbist_status(value);
    check_value("whole BIST: MBIST_STATUS", value, 13'h0001);
    note($sformatf("whole BIST: A_BIST_EN high for %0d cycles, %0d cycles after status[3]", select_cycles,
                   entry_cycles));
    check(select_cycles >= BIST_CYCLES && select_cycles <= BIST_CYCLES + BIST_SEQUENCING,
          $sformatf("whole BIST: A_BIST_EN high for %0d cycles", select_cycles));
  endtask

  // rst_n across the lead window of one core edge while a March element
  // runs, each at another address
  task automatic reset_in_march(input int step);
    string   where;
    realtime offset;
    realtime moment;
    bit      started;

    offset = LEAD_FIRST + step * LEAD_STEP;
    where  = $sformatf("March, rst_n %+0.2f ns from a core edge", offset);
    start_bist(where, started);
    if (!started)
      return;
    repeat (40 + 13 * step)
      @(posedge clk);
    moment = core_edge_after($realtime, 2.0 * core_period()) + offset;
    #(moment - 1.0 - $realtime);
    check(bist_enable === 1'b1, {where, ": A_BIST_MEN high before rst_n"});
    reset_at(where, moment);
  endtask

  // rst_n in the cycles of the entry guard, counted from the rise of
  // status[3], before and after the lead of the macro clock
  task automatic reset_in_entry(input int cycle, input realtime offset);
    string   where;
    realtime rise_edge;
    int      rises;

    where = $sformatf("entry, rst_n %0d cycles after status[3] %+0.2f ns", cycle, offset);
    wait_bist_idle(200000.0);
    rises = bist_rises;
    jtag.load(IR_MBIST_RUN);
    wait_rise(1'b0, rises, 5000.0);
    if (bist_rises == rises) begin
      check(1'b0, {where, ": status[3] rises after MBIST_RUN"});
      return;
    end
    rise_edge = core_edge_after(bist_rise_time - core_period() / 2.0, 0.0);
    reset_at(where, rise_edge + cycle * core_period() + offset);
  endtask

  // rst_n in the cycles around the normal fall of A_BIST_EN
  task automatic reset_in_leave(input int cycle, input realtime offset);
    string   where;
    bit      started;

    where = $sformatf("leave, rst_n %s%0d cycles from the fall of A_BIST_EN %+0.2f ns", cycle < 0 ? "-" : "+",
                      cycle < 0 ? -cycle : cycle, offset);
    start_bist(where, started);
    if (!started)
      return;
    reset_at(where, select_rise_time + (select_cycles + cycle) * core_period() + offset);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    #3ms;
    check(1'b0, "watchdog");
    finish_bench();
  end

  initial begin
    $timeformat(-9, 3, " ns", 14);
    power_up();
    clear_histogram();
    whole_bist();

    for (int step = 0; step < LEAD_STEPS; step++)
      reset_in_march(step);

    for (int cycle = 0; cycle <= entry_cycles + 3; cycle++) begin
      if (cycle > 0)
        reset_in_entry(cycle, -0.5);
      reset_in_entry(cycle, 0.3);
    end

    for (int cycle = -3; cycle <= 2; cycle++)
      reset_in_leave(cycle, -0.5);
    reset_in_leave(-1, 0.3);
    reset_in_leave(0, 0.3);

    // A BIST after all the resets still passes
    whole_bist();

    repeat (8)
      @(posedge clk);
    check_value("macros watched", macros, MACROS);
    check_value("changes of A_BIST_EN judged", changes_checked, macros * (select_rises + select_falls));
    check(access_edges > 0, "the watch saw no access");
    note($sformatf("%0d resets, %0d changes of A_BIST_EN judged at %0d macros, %0d macro edges with an access",
                   resets, changes_checked / MACROS, macros, access_edges));
    errors += violations;
    finish_bench();
  end

endmodule
