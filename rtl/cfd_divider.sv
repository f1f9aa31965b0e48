// =============================================================================
// cfd_divider.sv
// Pipelined restoring divide for the crossing fraction
// =============================================================================

module cfd_divider (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        channel_on,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_hit,
  input  logic [15:0] in_numerator,
  input  logic [15:0] in_denominator,
  output logic        out_valid,
  output logic        out_hit,
  output logic [7:0]  out_quotient,
  output logic        occupied
);

  localparam int STAGES = 8;

  // Stage outputs
  logic        stage_valid       [STAGES];
  logic        stage_hit         [STAGES];
  logic [7:0]  stage_quotient    [STAGES];
  logic [15:0] stage_remainder   [STAGES-1];
  logic [15:0] stage_denominator [STAGES-1];

  // One quotient bit a stage, most significant first
  // The numerator never exceeds the denominator, so the remainder stays at or
  // below it and a 17-bit signed difference is enough. When numerator and
  // denominator are equal every stage yields a 1, which gives the clamp to 255
  // without a separate test.
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic        valid_in;
    logic        hit_in;
    logic [15:0] remainder_in;
    logic [15:0] denominator_in;
    logic [16:0] shifted;
    logic        quotient_bit;
    logic        valid_q;
    logic        hit_q;
    logic [k:0]  quotient_q;
    logic        data_clk;

    if (k == 0) begin : g_head
      assign valid_in       = in_valid;
      assign hit_in         = in_hit;
      assign remainder_in   = in_numerator;
      assign denominator_in = in_denominator;
    end else begin : g_chain
      assign valid_in       = stage_valid[k-1];
      assign hit_in         = stage_hit[k-1];
      assign remainder_in   = stage_remainder[k-1];
      assign denominator_in = stage_denominator[k-1];
    end

    assign shifted = {remainder_in, 1'b0};

    // Stage data clock
    // Only a hit's quotient is ever read, so the data of stages 0 to 6 loads
    // with a hit alone and keeps the last hit's values in between. The last
    // stage holds 8 bits, too few to pay for a gate. The gate takes the
    // ungated clock with the channel gate's enable, so that no gate stands
    // behind another in the tree.
    if (k < STAGES - 1) begin : g_data_gate
      clock_gate u_clock_gate (
        .clk       (free_clk),
        .enable    (channel_on & valid_in & hit_in),
        .scan_en   (scan_en),
        .gclk      (data_clk)
      );
    end else begin : g_data_clock
      assign data_clk = clk;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        hit_q   <= 1'b0;
      end else begin
        valid_q <= valid_in;
        hit_q   <= valid_in & hit_in;
      end
    end

    if (k == 0) begin : g_first_bit
      always_ff @(posedge data_clk) begin
        quotient_q <= quotient_bit;
      end
    end else begin : g_next_bit
      always_ff @(posedge data_clk) begin
        quotient_q <= {stage_quotient[k-1][k-1:0], quotient_bit};
      end
    end

    assign stage_valid[k]    = valid_q;
    assign stage_hit[k]      = hit_q;
    assign stage_quotient[k] = 8'(quotient_q);

    // The last stage keeps only its quotient
    if (k < STAGES - 1) begin : g_remainder
      logic [16:0] difference;
      logic [15:0] remainder_q;
      logic [15:0] denominator_q;

      assign difference   = shifted - {1'b0, denominator_in};
      assign quotient_bit = ~difference[16];

      always_ff @(posedge data_clk) begin
        remainder_q   <= quotient_bit ? difference[15:0] : shifted[15:0];
        denominator_q <= denominator_in;
      end

      assign stage_remainder[k]   = remainder_q;
      assign stage_denominator[k] = denominator_q;
    end else begin : g_last
      assign quotient_bit = shifted >= {1'b0, denominator_in};
    end
  end

  assert property (@(posedge clk) in_valid && in_hit |-> in_numerator <= in_denominator);

  assign out_valid    = stage_valid[STAGES-1];
  assign out_hit      = stage_hit[STAGES-1];
  assign out_quotient = stage_quotient[STAGES-1];

  always_comb begin
    occupied = 1'b0;
    for (int k = 0; k < STAGES; k++) begin
      occupied = occupied | stage_valid[k];
    end
  end

endmodule
