// =============================================================================
// divider_gate_open.sv
// Proof that a stage gate held open changes no divider output
// =============================================================================

module divider_gate_open (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        channel_on,
  input  logic        in_valid,
  input  logic        in_hit,
  input  logic [15:0] in_numerator,
  input  logic [15:0] in_denominator
);

  // Channel clock as the CFD channel makes it
  logic channel_clk;

  clock_gate u_channel_gate (
    .clk       (clk),
    .enable    (channel_on),
    .scan_en   (1'b0),
    .gclk      (channel_clk)
  );

  // The divider, and its copy whose stage 1 gate opens with any valid sample
  logic       gated_valid;
  logic       gated_hit;
  logic [7:0] gated_quotient;
  logic       gated_occupied;
  logic       open_valid;
  logic       open_hit;
  logic [7:0] open_quotient;
  logic       open_occupied;

  cfd_divider u_gated (
    .clk            (channel_clk),
    .free_clk       (clk),
    .channel_on     (channel_on),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_hit         (in_hit),
    .in_numerator   (in_numerator),
    .in_denominator (in_denominator),
    .out_valid      (gated_valid),
    .out_hit        (gated_hit),
    .out_quotient   (gated_quotient),
    .occupied       (gated_occupied)
  );

  cfd_divider_open u_open (
    .clk            (channel_clk),
    .free_clk       (clk),
    .channel_on     (channel_on),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_hit         (in_hit),
    .in_numerator   (in_numerator),
    .in_denominator (in_denominator),
    .out_valid      (open_valid),
    .out_hit        (open_hit),
    .out_quotient   (open_quotient),
    .occupied       (open_occupied)
  );

  // The chip starts in its power-up reset, and a hit's numerator never
  // exceeds its denominator (the divider's own input rule)
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    if (in_valid && in_hit) begin
      assume (in_numerator <= in_denominator);
    end
  end

  // The channel reads the quotient only with a hit
  always_comb begin
    assert (gated_valid == open_valid);
    assert (gated_hit == open_hit);
    assert (gated_occupied == open_occupied);
    if (gated_hit) begin
      assert (gated_quotient == open_quotient);
    end
  end

endmodule
