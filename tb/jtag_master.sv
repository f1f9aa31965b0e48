// =============================================================================
// jtag_master.sv
// TAP master for the chip testbench
// =============================================================================

interface jtag_master (
  input logic tck,
  input wire  tdo
);
  timeunit 1ns;
  timeprecision 1ps;

  logic    tms = 1'b1;
  logic    tdi = 1'b0;

  // Times of the first and the last rising edge of the latest scan
  realtime scan_start_time = 0.0;
  realtime scan_end_time   = 0.0;
  bit      busy            = 1'b0;
  int      overlaps        = 0;

  // ===========================================================================
  // Steps
  // ===========================================================================

  // TMS and TDI change on the falling edge, and TDO is sampled on the rising
  // edge that the TAP acts on.
  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic move(input bit tms_value);
    bit unused;
    step(tms_value, 1'b0, unused);
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic reset_logic();
    claim();
    repeat (5) move(1'b1);
    move(1'b0);
    busy = 1'b0;
  endtask

  task automatic idle(input int cycles);
    claim();
    repeat (cycles) move(1'b0);
    busy = 1'b0;
  endtask

  // ===========================================================================
  // Scans from Run-Test/Idle back to Run-Test/Idle
  // ===========================================================================

  task automatic scan_ir(input bit [3:0] instruction, output bit [3:0] captured);
    bit out;

    claim();
    @(negedge tck);
    tms = 1'b1;
    @(posedge tck);
    scan_start_time = $realtime;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < 4; index++) begin
      step(index == 3, instruction[index], out);
      captured[index] = out;
    end
    move(1'b1);
    move(1'b0);
    scan_end_time = $realtime;
    busy = 1'b0;
  endtask

  task automatic load(input bit [3:0] instruction);
    bit [3:0] unused;
    scan_ir(instruction, unused);
  endtask

  // Shifts length bits, bit 0 first, and returns the bits seen on TDO
  task automatic scan_dr(input int length, input bit [63:0] data_in, output bit [63:0] data_out);
    bit out;

    claim();
    data_out = '0;
    @(negedge tck);
    tms = 1'b1;
    @(posedge tck);
    scan_start_time = $realtime;
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, data_in[index], out);
      data_out[index] = out;
    end
    move(1'b1);
    move(1'b0);
    scan_end_time = $realtime;
    busy = 1'b0;
  endtask

  task automatic claim();
    if (busy)
      overlaps++;
    busy = 1'b1;
  endtask

endinterface
