// =============================================================================
// spi_master.sv
// SPI mode 0 master for the chip testbench
// =============================================================================

interface spi_master (
  input wire miso
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [7:0] COMMAND_WRITE = 8'h02;
  localparam bit [7:0] COMMAND_READ  = 8'h03;

  logic     sclk = 1'b0;
  logic     cs_n = 1'b1;
  logic     mosi = 1'b0;

  // SCLK levels, the lead from the fall of spi_cs_n to the first rise, and
  // the gap between frames
  realtime  sclk_high   = 50.0;
  realtime  sclk_low    = 50.0;
  realtime  select_lead = 50.0;
  realtime  frame_gap   = 200.0;

  // The output constraint on spi_miso is a two-cycle path, which holds only
  // while MISO is stable for two clk periods before every rise that samples
  // it. The bench sets the length from its clk period.
  realtime  miso_settle      = 16.666;
  realtime  miso_change_time = 0.0;

  // Times of the rising edges at which the chip issues a read or a write
  realtime  read_issue_time  = 0.0;
  realtime  write_issue_time = 0.0;

  // Set from outside to raise spi_cs_n after the next bit
  bit       abort       = 1'b0;
  bit       busy        = 1'b0;
  int       miso_errors = 0;
  int       overlaps    = 0;

  // Edges, because a plain level list on this port was never triggered in
  // simulation
  always @(posedge miso or negedge miso)
    miso_change_time = $realtime;

  // Read data sampled at an SCLK rise
  function automatic bit sample_miso();
    realtime stable;

    stable = $realtime - miso_change_time;
    if (stable < miso_settle)
      $error("spi_miso changed %0.3f ns before the SCLK rise that samples it, under %0.3f ns",
             stable, miso_settle);
    return miso;
  endfunction

  // ===========================================================================
  // Frame
  // ===========================================================================

  // Shifts one frame MSB first. A read returns the 32 bits that follow the
  // turnaround; every other bit of spi_miso must be low.
  task automatic frame(input bit read, input bit [15:0] address, input bit [31:0] wdata,
                       output bit [31:0] rdata);
    bit [63:0] bits;
    int        length;

    rdata = '0;
    if (read) begin
      bits   = {COMMAND_READ, address, 8'h00, 32'h0};
      length = 64;
    end else begin
      bits   = {COMMAND_WRITE, address, wdata, 8'h00};
      length = 56;
    end

    select();
    for (int index = 0; index < length; index++) begin
      mosi = bits[63 - index];
      #(index == 0 ? select_lead : sclk_low);
      sclk = 1'b1;
      if (read && index == 23)
        read_issue_time = $realtime;
      if (!read && index == 55)
        write_issue_time = $realtime;
      if (read && index >= 32)
        rdata[63 - index] = sample_miso();
      else if (miso !== 1'b0)
        miso_errors++;
      #(sclk_high);
      sclk = 1'b0;
      if (abort)
        break;
    end

    deselect();
  endtask

  task automatic select();
    if (busy)
      overlaps++;
    busy = 1'b1;
    cs_n = 1'b0;
  endtask

  task automatic deselect();
    #(sclk_low);
    mosi  = 1'b0;
    cs_n  = 1'b1;
    abort = 1'b0;
    #(frame_gap);
    busy = 1'b0;
  endtask

  // Bits without read data, between select() and deselect()
  task automatic shift(input bit [63:0] bits, input int length);
    for (int index = 0; index < length; index++) begin
      mosi = bits[length - 1 - index];
      #(sclk_low);
      sclk = 1'b1;
      if (miso !== 1'b0)
        miso_errors++;
      #(sclk_high);
      sclk = 1'b0;
    end
  endtask

  task automatic write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    frame(1'b0, address, data, unused);
  endtask

  task automatic read(input bit [15:0] address, output bit [31:0] data);
    frame(1'b1, address, 32'h0, data);
  endtask

endinterface
