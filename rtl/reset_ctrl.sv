// =============================================================================
// reset_ctrl.sv
// Reset synchronizers for clk, adc_clk and tck
// =============================================================================

module reset_ctrl (
  input  logic clk,
  input  logic adc_clk,
  input  logic tck,
  input  logic rst_n_pad,
  input  logic trst_n_pad,
  input  logic test_mode,
  output logic rst_n,
  output logic adc_rst_n,
  output logic tck_rst_n,
  output logic tck_core_rst_n
);

  logic core_release;
  logic adc_release;

  // Release synchronizers
  sync_cell #(.RESET_VALUE(1'b0)) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n_pad),
    .d     (1'b1),
    .q     (core_release)
  );

  sync_cell #(.RESET_VALUE(1'b0)) u_adc_sync (
    .clk   (adc_clk),
    .rst_n (rst_n_pad),
    .d     (1'b1),
    .q     (adc_release)
  );

  sync_cell #(.RESET_VALUE(1'b0)) u_tck_sync (
    .clk   (tck),
    .rst_n (trst_n_pad),
    .d     (1'b1),
    .q     (tck_rst_n)
  );

  // Test mode bypass
  // The pad drives the clk and adc_clk resets directly in test_mode, so that
  // scan capture controls them. The TAP reset is never bypassed.
  // rst_n seen from the TAP's clock: low at once with rst_n, high two tck
  // edges after it
  sync_cell #(.RESET_VALUE(1'b0)) u_tck_core_sync (
    .clk   (tck),
    .rst_n (rst_n_pad),
    .d     (1'b1),
    .q     (tck_core_rst_n)
  );

  scan_mux u_core_bypass (
    .functional (core_release),
    .scan       (rst_n_pad),
    .select     (test_mode),
    .out        (rst_n)
  );

  scan_mux u_adc_bypass (
    .functional (adc_release),
    .scan       (rst_n_pad),
    .select     (test_mode),
    .out        (adc_rst_n)
  );

endmodule
