// =============================================================================
// clock_gate_model.sv
// Latch-based clock gate for the proofs
// =============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic open_q;

  always_latch begin
    if (!clk) begin
      open_q = enable | scan_en;
    end
  end

  assign gclk = clk & open_q;

endmodule
