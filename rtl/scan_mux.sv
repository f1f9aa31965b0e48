// =============================================================================
// scan_mux.sv
// Kept 2:1 mux for scan outputs
// =============================================================================

module scan_mux (
  input  logic functional,
  input  logic scan,
  input  logic select,
  output logic out
);

  sg13g2_mux2_1 u_cell (
    .A0 (functional),
    .A1 (scan),
    .S  (select),
    .X  (out)
  );

endmodule
