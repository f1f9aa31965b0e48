// =============================================================================
// reset_x_tb.sv
// Four-state check of the chip pins after reset
// =============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  // ===========================================================================
  // Timing and expected values
  // ===========================================================================

  localparam real CLK_HALF     = 4.1665;
  localparam real ADC_CLK_HALF = 5.0;
  localparam real TCK_HALF     = 50.0;
  localparam real SCLK_HALF    = 50.0;

  localparam real POWER_UP     = 1.0;
  localparam real TREE_DELAY   = 2.0;
  localparam real RST_LOW      = 20.0;
  localparam real TRST_LOW     = 100.0;
  localparam real SETTLE       = 6 * CLK_HALF;
  localparam real WINDOW       = 5000.0;
  localparam real SAMPLE_STEP  = 0.5;
  localparam real CLEAR_WAIT   = 2000.0;

  localparam logic [7:0]  STATUS_RESET = 8'h00;
  localparam logic [9:0]  ADC_BASELINE = 10'd64;

  localparam logic [7:0]  SPI_WRITE    = 8'h02;
  localparam logic [15:0] REG_CONTROL  = 16'h0001;
  localparam logic [31:0] CLEAR        = 32'h0000_0004;

  // ===========================================================================
  // Pins
  // ===========================================================================

  logic       clk         = 1'b0;
  logic       adc_clk     = 1'b0;
  logic       jtag_tck    = 1'b0;
  logic       rst_n;
  logic       jtag_trst_n;

  // TMS stays high, which holds the TAP in Test-Logic-Reset once it leaves
  // its reset, so TDO must stay disabled throughout.
  logic       jtag_tms    = 1'b1;
  logic       jtag_tdi    = 1'b0;

  logic       spi_sclk    = 1'b0;
  logic       spi_cs_n    = 1'b1;
  logic       spi_mosi    = 1'b0;
  logic [9:0] adc_data    = ADC_BASELINE;

  wire        spi_miso;
  wire        jtag_tdo;
  wire  [7:0] status;

  always #(CLK_HALF) clk = ~clk;
  always #(ADC_CLK_HALF) adc_clk = ~adc_clk;
  always #(TCK_HALF) jtag_tck = ~jtag_tck;

  aberdovey dut (
    .adc0_data   (adc_data),
    .adc1_data   (adc_data),
    .adc2_data   (adc_data),
    .adc3_data   (adc_data),
    .adc4_data   (adc_data),
    .adc_clk     (adc_clk),
    .clk         (clk),
    .rst_n       (rst_n),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n),
    .status      (status)
  );

  // The pad is high-impedance while the TAP does not shift, so its output
  // is judged through the enable at the pad cell.
  wire tdo_enable = dut.u_pad_jtag_tdo.c2p_en;

  // ===========================================================================
  // Pin checks
  // ===========================================================================

  // Known levels are checked from the reset tree's delay after the first
  // fall of rst_n to the end, and reset values only inside each window.
  bit    watch_known  = 1'b0;
  bit    watch_values = 1'b0;
  string phase        = "";
  int    failures     = 0;
  bit    reported [string];

  function automatic void fail(string pin, string problem);
    if (!reported.exists(pin)) begin
      reported[pin] = 1'b1;
      $display("RESET CHECK FAIL: %s %s at %0.3f ns (%s)", pin, problem, $realtime, phase);
    end
    failures++;
  endfunction

  function automatic void check_pins();
    for (int index = 0; index < 8; index++) begin
      if ($isunknown(status[index])) begin
        fail($sformatf("status[%0d]", index), $sformatf("is %b", status[index]));
      end else if (watch_values && status[index] !== STATUS_RESET[index]) begin
        fail($sformatf("status[%0d]", index), $sformatf("is %b, reset value %b", status[index], STATUS_RESET[index]));
      end
    end

    if ($isunknown(spi_miso)) begin
      fail("spi_miso", $sformatf("is %b", spi_miso));
    end else if (watch_values && spi_miso !== 1'b0) begin
      fail("spi_miso", "is 1 outside a read frame");
    end

    if ($isunknown(tdo_enable)) begin
      fail("jtag_tdo enable", $sformatf("is %b", tdo_enable));
    end else if (tdo_enable === 1'b1 && $isunknown(jtag_tdo)) begin
      fail("jtag_tdo", $sformatf("is %b while enabled", jtag_tdo));
    end else if (tdo_enable === 1'b0 && jtag_tdo !== 1'bz) begin
      fail("jtag_tdo", $sformatf("is %b while disabled", jtag_tdo));
    end else if (watch_values && tdo_enable !== 1'b0) begin
      fail("jtag_tdo enable", "is 1 in Test-Logic-Reset");
    end
  endfunction

  initial begin
    forever begin
      #(SAMPLE_STEP);
      if (watch_known) begin
        check_pins();
      end
    end
  end

  task automatic watch(input string name, input real length);
    phase        = name;
    watch_values = 1'b1;
    #(length);
    watch_values = 1'b0;
  endtask

  // ===========================================================================
  // SPI write
  // ===========================================================================

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [55:0] frame;

    frame    = {SPI_WRITE, address, data};
    spi_cs_n = 1'b0;
    #(2 * SCLK_HALF);
    for (int index = 55; index >= 0; index--) begin
      spi_mosi = frame[index];
      #(SCLK_HALF);
      spi_sclk = 1'b1;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // The resets start unknown and fall after a step, so that the
  // asynchronous clears see an edge as they would at power-up.
  initial begin
    #(POWER_UP);
    jtag_trst_n = 1'b0;
    #(TRST_LOW);
    jtag_trst_n = 1'b1;
  end

  initial begin
    // Both resets from power-up
    #(POWER_UP);
    rst_n = 1'b0;
    phase = "rst_n and jtag_trst_n low";
    #(TREE_DELAY);
    watch_known = 1'b1;
    #(RST_LOW - TREE_DELAY);
    rst_n = 1'b1;
    #(SETTLE);
    watch("rst_n and jtag_trst_n from power-up", WINDOW);

    // rst_n alone, in the middle of a clear so that status is not at its
    // reset value when the reset arrives
    phase = "clear before rst_n alone";
    spi_write(REG_CONTROL, CLEAR);
    fork : wait_clear
      wait (status[2] === 1'b1);
      #(CLEAR_WAIT);
    join_any
    disable wait_clear;
    if (status[2] !== 1'b1) begin
      $display("RESET CHECK FAIL: status[2] is %b at %0.3f ns, the clear before rst_n did not start",
               status[2], $realtime);
      failures++;
    end
    #(CLEAR_WAIT / 2);

    phase = "rst_n alone low";
    rst_n = 1'b0;
    #(RST_LOW);
    rst_n = 1'b1;
    #(SETTLE);
    watch("rst_n alone", WINDOW);

    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $error("RESET CHECK FAIL: %0d failed samples", failures);
    end
    $finish;
  end

endmodule
