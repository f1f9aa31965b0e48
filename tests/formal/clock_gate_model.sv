// =============================================================================
// clock_gate_model.sv
// Latch-based clock gate for the proofs
// =============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  logic open_q;

  always_latch begin
    if (!clk) begin
      open_q = enable | test_mode;
    end
  end

  assign gclk = clk & open_q;

endmodule
