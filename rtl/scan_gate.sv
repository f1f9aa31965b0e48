// =============================================================================
// scan_gate.sv
// AND gate that names the scan enable net
// =============================================================================

module scan_gate (
  input  logic test_mode,
  input  logic pin,
  output logic scan_en
);

  sg13g2_and2_1 u_cell (
    .A (test_mode),
    .B (pin),
    .X (scan_en)
  );

endmodule
