// =============================================================================
// scan_shift_tb.sv
// Shift patterns through every stitched scan chain
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // ===========================================================================
  // Timing
  // ===========================================================================

  localparam int  CHAINS     = 8;
  localparam real SCAN_HALF  = 20.0;
  localparam real TCK_HALF   = 50.0;
  localparam real POWER_UP   = 1.0;
  localparam real RST_LOW    = 20.0;
  localparam real TRST_LOW   = 100.0;
  localparam int  MARGIN     = 16;

  localparam logic [3:0] SCAN_MODE = 4'h2;

  // ===========================================================================
  // Pins
  // ===========================================================================

  // clk and adc_clk come from one tester clock, as the scan modes time them
  logic       scan_clock  = 1'b0;
  logic       jtag_tck    = 1'b0;
  logic       rst_n;
  logic       jtag_trst_n;
  logic       jtag_tms    = 1'b1;
  logic       jtag_tdi    = 1'b0;
  logic       scan_enable = 1'b0;
  logic [7:0] scan_in     = '0;

  wire        spi_miso;
  wire        jtag_tdo;
  wire  [7:0] scan_out;

  always #(SCAN_HALF) scan_clock = ~scan_clock;
  always #(TCK_HALF) jtag_tck = ~jtag_tck;

  aberdovey dut (
    .adc0_data   ({scan_enable, 7'b0, scan_in[1:0]}),
    .adc1_data   ({7'b0, scan_in[4:2]}),
    .adc2_data   (10'b0),
    .adc3_data   ({7'b0, scan_in[7:5]}),
    .adc4_data   (10'b0),
    .adc_clk     (scan_clock),
    .clk         (scan_clock),
    .rst_n       (rst_n),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n),
    .status      (scan_out)
  );

  // ===========================================================================
  // Chain description
  // ===========================================================================

  int described [CHAINS];
  int flush;
  int failures = 0;

  task automatic read_description();
    flush = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), described[chain])
          || described[chain] < 1) begin
        $display("SCAN CHECK FAIL: no length for chain %0d (+chain_length_%0d)", chain, chain);
        failures++;
        described[chain] = 0;
      end
      flush = (described[chain] > flush) ? described[chain] : flush;
    end
    flush += MARGIN;
  endtask

  // ===========================================================================
  // TAP
  // ===========================================================================

  // TMS and TDI change on the falling edge of TCK
  task automatic tap_step(input logic tms, input logic tdi);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
  endtask

  // From Test-Logic-Reset through Shift-IR and Update-IR to Run-Test/Idle
  task automatic load_instruction(input logic [3:0] instruction);
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, instruction[index]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // ===========================================================================
  // Patterns
  // ===========================================================================

  // Zeros, ones, alternating and pseudo-random bits, flush cycles each. The
  // alternating and random bits differ between chains, so that two chains
  // crossed in the stitch do not pass.
  localparam int PHASES = 4;

  logic sent     [CHAINS][];
  logic received [CHAINS][];
  int   cycles;

  function automatic logic pattern_bit(int chain, int cycle, ref logic [15:0] lfsr);
    int phase;
    phase = cycle / flush;
    case (phase)
      0:       return 1'b0;
      1:       return 1'b1;
      2:       return logic'((cycle + chain) % 2);
      default: begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        return lfsr[0];
      end
    endcase
  endfunction

  // Inputs change and outputs are sampled on the falling edge, half a
  // period from the capturing edge, so a chain of length L shows at cycle
  // k the bit sent at cycle k - L.
  task automatic shift_patterns();
    logic [15:0] lfsr [CHAINS];

    cycles = PHASES * flush;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain]     = new[cycles];
      received[chain] = new[cycles];
      lfsr[chain]     = 16'hACE1 ^ (16'(chain) << 4) ^ 16'(chain + 1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        sent[chain][cycle]     = pattern_bit(chain, cycle, lfsr[chain]);
        scan_in[chain]         = sent[chain][cycle];
      end
    end
  endtask

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The length is the delay from the first one sent to the first one seen.
  // Every bit seen from then on must be the bit sent that many cycles before.
  task automatic check_chain(input int chain);
    int  length;
    int  wrong;
    int  first_wrong;

    length = -1;
    for (int cycle = flush; cycle < 2 * flush && length < 0; cycle++) begin
      if (received[chain][cycle] === 1'b1) begin
        length = cycle - flush;
      end
    end

    if (length < 0) begin
      $display("SCAN: chain %0d  measured  none  described %5d", chain, described[chain]);
      $display("SCAN CHECK FAIL: chain %0d shows no one within %0d cycles", chain, flush);
      failures++;
      return;
    end

    wrong       = 0;
    first_wrong = -1;
    for (int cycle = length; cycle < cycles; cycle++) begin
      if (received[chain][cycle] !== sent[chain][cycle - length]) begin
        wrong++;
        if (first_wrong < 0) begin
          first_wrong = cycle;
        end
      end
    end

    $display("SCAN: chain %0d  measured %5d  described %5d  mismatches %0d",
             chain, length, described[chain], wrong);
    if (length != described[chain]) begin
      $display("SCAN CHECK FAIL: chain %0d is %0d cycles long, described as %0d",
               chain, length, described[chain]);
      failures++;
    end
    if (wrong > 0) begin
      $display("SCAN CHECK FAIL: chain %0d shows %b at cycle %0d, %b was sent at cycle %0d",
               chain, received[chain][first_wrong], first_wrong,
               sent[chain][first_wrong - length], first_wrong - length);
      failures++;
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    read_description();

    // Both resets from power-up, then the TAP selects SCAN_MODE
    #(POWER_UP);
    rst_n       = 1'b0;
    jtag_trst_n = 1'b0;
    #(RST_LOW);
    rst_n = 1'b1;
    #(TRST_LOW - RST_LOW);
    jtag_trst_n = 1'b1;
    load_instruction(SCAN_MODE);

    // The scan enable rises half a period before the first capturing edge
    @(negedge scan_clock);
    scan_enable = 1'b1;
    if (failures == 0) begin
      shift_patterns();
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_chain(chain);
      end
    end

    if (failures == 0) begin
      $display("SCAN CHECK PASS");
    end else begin
      $error("SCAN CHECK FAIL: %0d failed checks", failures);
    end
    $finish;
  end

endmodule
