// =============================================================================
// scan_enable_tb.sv
// Scan enable on every clock gate and SRAM enable
// =============================================================================

`timescale 1ns / 1ps

// =============================================================================
// Shared state of the probes
// =============================================================================

package scan_enable_check;

  typedef enum {UNCHECKED, TAP_RESET, SHIFT, CAPTURE} phase_t;

  localparam real SETTLE = 1.0;
  localparam int  SHOWN  = 20;

  // Phase of the next clk edge, set with the pad
  phase_t phase          = UNCHECKED;
  logic   drive_enables  = 1'b0;

  // Failures, counted by kind
  int     failures       = 0;
  string  first_failure  = "";
  int     failure_kinds [string];

  function automatic void fail(input string kind, input string reason);
    failures++;
    if (failure_kinds.exists(kind)) begin
      failure_kinds[kind]++;
    end else begin
      failure_kinds[kind] = 1;
    end
    if (failures == 1) begin
      first_failure = reason;
    end
    if (failures <= SHOWN) begin
      $display("scan enable: %0.1f ns: %s", $realtime, reason);
    end
  endfunction

  function automatic string label(input phase_t at);
    case (at)
      TAP_RESET: return "TAP reset";
      SHIFT:     return "shift";
      CAPTURE:   return "capture";
      default:   return "no check";
    endcase
  endfunction

  function automatic string instance_of(input string probe);
    int last;
    string path;
    last = probe.len();
    for (int index = 0; index < probe.len(); index++) begin
      if (probe[index] == ".") begin
        last = index;
      end
    end
    path = probe.substr(0, last - 1);
    if (path.len() > 19 && path.substr(0, 18) == "scan_enable_tb.dut.") begin
      path = path.substr(19, path.len() - 1);
    end
    return path;
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  string gate_name [$];
  int    gate_edges [4]     = '{default: 0};
  int    shift_pulses       = 0;
  int    shift_low_pulses   = 0;
  int    capture_held       = 0;
  int    capture_passed     = 0;
  int    tap_held           = 0;
  int    tap_passed         = 0;
  int    opened_by_scan [$];
  int    held_in_capture [$];

  function automatic int enrol_gate(input string probe);
    gate_name.push_back(instance_of(probe));
    opened_by_scan.push_back(0);
    held_in_capture.push_back(0);
    return gate_name.size() - 1;
  endfunction

  // One clk edge of one gate, from the pins before the edge and the clock
  // after it
  function automatic void check_gate(input int gate, input phase_t at, input logic enable,
                                     input logic test_enable, input logic gclk, input int rises);
    logic  open;
    string name;

    if (at == UNCHECKED) begin
      return;
    end
    name = gate_name[gate];
    gate_edges[at]++;

    if (at == SHIFT) begin
      if (test_enable !== 1'b1) begin
        fail("test enable", $sformatf("%s: test enable %b in shift", name, test_enable));
      end
      open = 1'b1;
    end else begin
      if (test_enable !== 1'b0) begin
        fail("test enable", $sformatf("%s: test enable %b with scan enable low", name, test_enable));
      end
      if (enable !== 1'b0 && enable !== 1'b1) begin
        fail("unknown enable", $sformatf("%s: enable %b with scan enable low", name, enable));
        return;
      end
      open = enable;
    end

    if (rises > 1) begin
      fail("gated clock glitch", $sformatf("%s: gated clock rose %0d times in one cycle", name, rises));
    end

    if (open && gclk !== 1'b1) begin
      fail("missing pulse", $sformatf("%s: no gated clock pulse in %s with enable %b",
                                      name, label(at), enable));
    end else if (!open && (gclk !== 1'b0 || rises != 0)) begin
      fail("pulse with enable low", $sformatf("%s: gated clock pulse in %s with enable low",
                                              name, label(at)));
    end else begin
      case (at)
        SHIFT: begin
          shift_pulses++;
          if (enable !== 1'b1) begin
            shift_low_pulses++;
            opened_by_scan[gate]++;
          end
        end
        CAPTURE: begin
          if (open) begin
            capture_passed++;
          end else begin
            capture_held++;
            held_in_capture[gate]++;
          end
        end
        default: begin
          if (open) begin
            tap_passed++;
          end else begin
            tap_held++;
          end
        end
      endcase
    end
  endfunction

  // ---------------------------------------------------------------------------
  // SRAM wrappers
  // ---------------------------------------------------------------------------

  string memory_name [$];
  int    memory_edges     = 0;
  int    memory_held      = 0;
  int    memory_followed  = 0;

  function automatic int enrol_memory(input string probe);
    memory_name.push_back(instance_of(probe));
    return memory_name.size() - 1;
  endfunction

  function automatic void check_memory(input int memory, input phase_t at, input logic scan_shift,
                                       input logic men, input logic bist_men,
                                       input logic macro_men, input logic macro_bist_men);
    string name;

    if (at == UNCHECKED) begin
      return;
    end
    name = memory_name[memory];
    memory_edges++;

    if (at == SHIFT) begin
      if (scan_shift !== 1'b1) begin
        fail("wrapper scan_shift", $sformatf("%s: scan_shift %b in shift", name, scan_shift));
      end
      if (macro_men !== 1'b0 || macro_bist_men !== 1'b0) begin
        fail("macro enable in shift", $sformatf("%s: A_MEN %b and A_BIST_MEN %b in shift, wrapper enables %b and %b",
                       name, macro_men, macro_bist_men, men, bist_men));
      end else if (men === 1'b1 && bist_men === 1'b1) begin
        memory_held++;
      end
    end else begin
      if (scan_shift !== 1'b0) begin
        fail("wrapper scan_shift", $sformatf("%s: scan_shift %b with scan enable low", name, scan_shift));
      end
      if (macro_men !== men || macro_bist_men !== bist_men) begin
        fail("macro enable outside shift", $sformatf("%s: A_MEN %b and A_BIST_MEN %b with scan enable low, wrapper enables %b and %b",
                       name, macro_men, macro_bist_men, men, bist_men));
      end else begin
        memory_followed++;
      end
    end
  endfunction

endpackage

// =============================================================================
// Clock gate probe
// =============================================================================

module clock_gate_probe (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gclk
);

  import scan_enable_check::*;

  int     gate;
  int     rises = 0;
  logic   enable_before;
  logic   test_before;
  phase_t phase_before;

  initial gate = enrol_gate($sformatf("%m"));

  always @(posedge gclk) begin
    rises++;
  end

  // The pins are read before the edge's own updates land, then the gated
  // clock is read once the edge has passed through the cell
  always @(posedge clk) begin
    enable_before = enable;
    test_before   = test_enable;
    phase_before  = phase;
    #(SETTLE);
    check_gate(gate, phase_before, enable_before, test_before, gclk, rises);
    rises = 0;
  end

  always @(negedge clk) begin
    #(SETTLE);
    if (phase != UNCHECKED && gclk !== 1'b0) begin
      fail("gated clock while clk low", $sformatf("%s: gated clock %b while clk is low", gate_name[gate], gclk));
    end
  end

endmodule

// =============================================================================
// SRAM wrapper probe
// =============================================================================

module sram_probe (
  input logic clk,
  input logic scan_shift,
  input logic men,
  input logic bist_men,
  input logic macro_men,
  input logic macro_bist_men
);

  import scan_enable_check::*;

  int     memory;
  logic   scan_before;
  logic   men_before;
  logic   bist_men_before;
  logic   macro_men_before;
  logic   macro_bist_men_before;
  phase_t phase_before;

  initial memory = enrol_memory($sformatf("%m"));

  // Both wrapper enables are forced high for part of each shift, so that
  // the hold is seen against a request rather than against an idle port
  always @(drive_enables) begin
    if (drive_enables) begin
      force sram_512x64.men      = 1'b1;
      force sram_512x64.bist_men = 1'b1;
    end else begin
      release sram_512x64.men;
      release sram_512x64.bist_men;
    end
  end

  always @(posedge clk) begin
    scan_before           = scan_shift;
    men_before            = men;
    bist_men_before       = bist_men;
    macro_men_before      = macro_men;
    macro_bist_men_before = macro_bist_men;
    phase_before          = phase;
    check_memory(memory, phase_before, scan_before, men_before, bist_men_before,
                 macro_men_before, macro_bist_men_before);
  end

endmodule

bind clock_gate clock_gate_probe u_scan_probe (
  .clk         (u_cell.CLK),
  .enable      (u_cell.GATE),
  .test_enable (u_cell.SCE),
  .gclk        (u_cell.GCLK)
);

bind sram_512x64 sram_probe u_scan_probe (
  .clk            (clk),
  .scan_shift     (scan_shift),
  .men            (men),
  .bist_men       (bist_men),
  .macro_men      (u_macro.A_MEN),
  .macro_bist_men (u_macro.A_BIST_MEN)
);

// =============================================================================
// Testbench
// =============================================================================

module scan_enable_tb;

  import scan_enable_check::*;

  // ===========================================================================
  // Timing
  // ===========================================================================

  localparam real CLOCK_HALF = 20.0;
  localparam real TCK_HALF   = 50.0;
  localparam real POWER_UP   = 1.0;
  localparam real RST_LOW    = 20.0;
  localparam real TRST_LOW   = 100.0;
  localparam real PAD_DELAY  = 5.0;
  localparam real TIME_LIMIT = 50_000.0;

  localparam int  GATES      = 94;
  localparam int  MEMORIES   = 10;

  localparam logic [3:0] SCAN_MODE = 4'h2;

  // ===========================================================================
  // Pins
  // ===========================================================================

  // clk and adc_clk come from one tester clock
  logic tester_clock = 1'b0;
  logic jtag_tck     = 1'b0;
  logic rst_n;
  logic jtag_trst_n;
  logic jtag_tms     = 1'b1;
  logic jtag_tdi     = 1'b0;
  logic scan_pad     = 1'b0;

  wire        spi_miso;
  wire        jtag_tdo;
  wire  [7:0] status;

  always #(CLOCK_HALF) tester_clock = ~tester_clock;
  always #(TCK_HALF) jtag_tck = ~jtag_tck;

  aberdovey dut (
    .adc0_data   ({scan_pad, 9'b0}),
    .adc1_data   (10'b0),
    .adc2_data   (10'b0),
    .adc3_data   (10'b0),
    .adc4_data   (10'b0),
    .adc_clk     (tester_clock),
    .clk         (tester_clock),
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
    .status      (status)
  );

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
  // Scan enable pad
  // ===========================================================================

  // The pad changes PAD_DELAY after the rising edge of adc_clk, as the tester
  // drives it, and the phase changes with it. The next CYCLES clk edges are
  // checked in that phase.
  task automatic drive_pad(input phase_t next, input logic level, input int cycles);
    @(posedge tester_clock);
    #(PAD_DELAY);
    scan_pad      = level;
    phase         = next;
    drive_enables = 1'b0;
    if (next == SHIFT && cycles >= 4) begin
      repeat (cycles / 2) @(posedge tester_clock);
      #(PAD_DELAY);
      drive_enables = 1'b1;
      repeat (cycles - cycles / 2 - 1) @(posedge tester_clock);
    end else begin
      repeat (cycles - 1) @(posedge tester_clock);
    end
  endtask

  task automatic toggle_in_tap_reset();
    drive_pad(TAP_RESET, 1'b1, 6);
    drive_pad(TAP_RESET, 1'b0, 3);
    drive_pad(TAP_RESET, 1'b1, 1);
    drive_pad(TAP_RESET, 1'b0, 2);
    drive_pad(TAP_RESET, 1'b1, 8);
  endtask

  task automatic pause_checks(input int cycles);
    @(posedge tester_clock);
    #(PAD_DELAY);
    phase         = UNCHECKED;
    drive_enables = 1'b0;
    scan_pad      = 1'b0;
    repeat (cycles) @(posedge tester_clock);
  endtask

  // ===========================================================================
  // Scan enable net
  // ===========================================================================

  int scan_edges [4] = '{default: 0};
  int tap_pad_high = 0;

  always @(posedge tester_clock) begin
    automatic logic   scan_enable = dut.u_scan_en.scan_en;
    automatic logic   pad         = scan_pad;
    automatic phase_t at          = phase;

    if (at != UNCHECKED) begin
      scan_edges[at]++;
      if (scan_enable !== ((at == SHIFT) ? 1'b1 : 1'b0)) begin
        fail("scan enable net", $sformatf("scan enable %b in %s with the pad %b", scan_enable, label(at), pad));
      end
      if (at == TAP_RESET && pad === 1'b1) begin
        tap_pad_high++;
      end
    end
  end

  // Between edges too, in TAP reset
  always @(dut.u_scan_en.scan_en) begin
    if (phase == TAP_RESET && dut.u_scan_en.scan_en !== 1'b0) begin
      fail("scan enable net", $sformatf("scan enable %b in TAP reset with the pad %b", dut.u_scan_en.scan_en, scan_pad));
    end
  end

  // ===========================================================================
  // Summary
  // ===========================================================================

  function automatic int count_zero(input int counts [$]);
    int zero = 0;
    foreach (counts[index]) begin
      if (counts[index] == 0) begin
        zero++;
      end
    end
    return zero;
  endfunction

  function automatic string first_zero(input int counts [$]);
    foreach (counts[index]) begin
      if (counts[index] == 0) begin
        return gate_name[index];
      end
    end
    return "";
  endfunction

  task automatic summarize();
    int not_opened;
    int not_held;

    not_opened = count_zero(opened_by_scan);
    not_held   = count_zero(held_in_capture);

    $display("SCAN ENABLE SUMMARY: %0d clock gates, %0d SRAM wrappers", gate_name.size(), memory_name.size());
    $display("SCAN ENABLE TAP RESET: %0d clk edges, %0d with the pad high, %0d gate edges (%0d held, %0d passed)",
             scan_edges[TAP_RESET], tap_pad_high, gate_edges[TAP_RESET], tap_held, tap_passed);
    $display("SCAN ENABLE SHIFT: %0d clk edges, %0d gate pulses, %0d with the enable low, %0d of %0d gates opened with the enable low",
             scan_edges[SHIFT], shift_pulses, shift_low_pulses, gate_name.size() - not_opened, gate_name.size());
    $display("SCAN ENABLE CAPTURE: %0d clk edges, %0d gate edges held with the enable low, %0d passed with it high, %0d of %0d gates held",
             scan_edges[CAPTURE], capture_held, capture_passed, gate_name.size() - not_held, gate_name.size());
    $display("SCAN ENABLE SRAM: %0d wrapper edges, %0d held in shift against forced enables, %0d followed the wrapper enables",
             memory_edges, memory_held, memory_followed);

    if (gate_name.size() != GATES) begin
      fail("coverage", $sformatf("%0d clock gates probed, %0d expected", gate_name.size(), GATES));
    end
    if (memory_name.size() != MEMORIES) begin
      fail("coverage", $sformatf("%0d SRAM wrappers probed, %0d expected", memory_name.size(), MEMORIES));
    end
    if (not_opened > 0) begin
      fail("coverage", $sformatf("%0d gates never seen opened in shift with the enable low, first %s",
                     not_opened, first_zero(opened_by_scan)));
    end
    if (not_held > 0) begin
      fail("coverage", $sformatf("%0d gates never seen held in capture with the enable low, first %s",
                     not_held, first_zero(held_in_capture)));
    end
    if (tap_pad_high == 0 || memory_held == 0) begin
      fail("coverage", "no TAP reset edge with the pad high or no held SRAM request");
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    #(TIME_LIMIT);
    $display("SCAN ENABLE FAIL: no verdict within %0.0f ns", TIME_LIMIT);
    $fatal(1);
  end

  initial begin
    // Both resets from power-up
    #(POWER_UP);
    rst_n       = 1'b0;
    jtag_trst_n = 1'b0;
    #(RST_LOW);
    rst_n = 1'b1;
    #(TRST_LOW - RST_LOW);
    jtag_trst_n = 1'b1;

    // TAP in reset, so the pad must not reach the scan enable
    pause_checks(2);
    toggle_in_tap_reset();

    // test_mode rises at Update-IR, between clk edges
    pause_checks(0);
    load_instruction(SCAN_MODE);
    pause_checks(2);

    // Shift and capture as the tester alternates them
    drive_pad(SHIFT, 1'b1, 16);
    drive_pad(CAPTURE, 1'b0, 1);
    drive_pad(SHIFT, 1'b1, 8);
    drive_pad(CAPTURE, 1'b0, 4);
    drive_pad(SHIFT, 1'b1, 6);
    drive_pad(CAPTURE, 1'b0, 16);
    drive_pad(SHIFT, 1'b1, 4);
    drive_pad(CAPTURE, 1'b0, 2);

    // Out of test mode by a TAP reset
    pause_checks(0);
    jtag_trst_n = 1'b0;
    #(TRST_LOW);
    jtag_trst_n = 1'b1;
    pause_checks(2);
    toggle_in_tap_reset();
    pause_checks(2);

    summarize();
    foreach (failure_kinds[kind]) begin
      $display("SCAN ENABLE FAILURES: %-28s %0d", kind, failure_kinds[kind]);
    end
    if (failures == 0) begin
      $display("SCAN ENABLE PASS");
    end else begin
      $error("scan enable check failed");
      $display("SCAN ENABLE FAIL: %s%s", first_failure,
               (failures > 1) ? $sformatf(" (and %0d more)", failures - 1) : "");
    end
    $finish;
  end

endmodule
