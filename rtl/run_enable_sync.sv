// =============================================================================
// run_enable_sync.sv
// Common FIFO write enable and its acknowledge
// =============================================================================

module run_enable_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic adc_clk,
  input  logic adc_rst_n,
  input  logic run_req,
  output logic run_wr_en,
  output logic run_wr_ack
);

  logic run_req_adc;

  // Request into adc_clk
  sync_cell u_req_sync (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (run_req),
    .q     (run_req_adc)
  );

  // One register drives every FIFO write enable, so all channels start and
  // stop on the same adc_clk edge.
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      run_wr_en <= 1'b0;
    end else begin
      run_wr_en <= run_req_adc;
    end
  end

  // Acknowledge into clk
  sync_cell u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run_wr_en),
    .q     (run_wr_ack)
  );

endmodule
