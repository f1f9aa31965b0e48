// =============================================================================
// cfd_shaper.sv
// Baseline, delay line and CFD difference
// =============================================================================

module cfd_shaper (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               run_start,
  input  logic [9:0]         baseline,
  input  logic [9:0]         threshold,
  input  logic [3:0]         delay,
  input  logic [3:0]         atten,
  input  logic               in_valid,
  input  logic [9:0]         in_sample,
  output logic               out_valid,
  output logic               out_above,
  output logic signed [15:0] out_shaped,
  output logic               occupied
);

  // Local configuration copies
  // The configuration is static during a run. Local copies keep the long
  // routes from the register file off the arithmetic paths.
  logic [9:0]  baseline_q;
  logic [10:0] limit_q;
  logic [3:0]  delay_q;
  logic [3:0]  atten_q;

  always_ff @(posedge clk) begin
    baseline_q <= baseline;
    limit_q    <= {1'b0, baseline} + {1'b0, threshold};
    delay_q    <= delay;
    atten_q    <= atten;
  end

  // Stage valid bits
  logic [3:0] valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[2:0], in_valid};
    end
  end

  assign out_valid = valid_q[3];
  assign occupied  = |valid_q;

  // Stage 1: level above baseline
  // x >= threshold is tested as s >= baseline + threshold, which is exact and
  // runs beside the subtraction.
  logic signed [10:0] level_q;
  logic               above_level_q;

  always_ff @(posedge clk) begin
    level_q       <= $signed({1'b0, in_sample}) - $signed({1'b0, baseline_q});
    above_level_q <= {1'b0, in_sample} >= limit_q;
  end

  // Stage 2: delay line
  // A saturating count of the samples since the run start stands in for
  // clearing the line, so x[n - D] reads 0 while n < D.
  logic signed [10:0] history [15];
  logic signed [10:0] taps    [16];
  logic        [3:0]  history_count_q;
  logic signed [10:0] tap;
  logic signed [10:0] delayed_q;
  logic signed [10:0] level_delay_q;
  logic               above_delay_q;

  always_ff @(posedge clk) begin
    if (valid_q[0]) begin
      history[0] <= level_q;
      for (int i = 1; i < 15; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_count_q <= '0;
    end else if (run_start) begin
      history_count_q <= '0;
    end else if (valid_q[0] && history_count_q != 4'hF) begin
      history_count_q <= history_count_q + 4'd1;
    end
  end

  always_comb begin
    taps[0] = level_q;
    for (int i = 1; i < 16; i++) begin
      taps[i] = history[i-1];
    end
  end

  assign tap = taps[delay_q];

  always_ff @(posedge clk) begin
    delayed_q     <= (history_count_q >= delay_q) ? tap : '0;
    level_delay_q <= level_q;
    above_delay_q <= above_level_q;
  end

  // Stage 3: attenuated level A * x, at most 15 x 1023
  logic signed [14:0] product_q;
  logic signed [10:0] delayed_product_q;
  logic               above_product_q;

  always_ff @(posedge clk) begin
    product_q         <= $signed({1'b0, atten_q}) * level_delay_q;
    delayed_product_q <= delayed_q;
    above_product_q   <= above_delay_q;
  end

  // Stage 4: y = 16 * xd - A * x
  logic signed [15:0] shaped_q;
  logic               above_shaped_q;

  always_ff @(posedge clk) begin
    shaped_q       <= $signed({delayed_product_q[10], delayed_product_q, 4'b0000}) - 16'(product_q);
    above_shaped_q <= above_product_q;
  end

  assign out_above  = above_shaped_q;
  assign out_shaped = shaped_q;

endmodule
