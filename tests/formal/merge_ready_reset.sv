// =============================================================================
// merge_ready_reset.sv
// Proof that merge_ready needs no reset
// =============================================================================

module merge_ready_reset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_start,
  input  logic        ready_next,

  input  logic        in0_valid,
  input  logic [43:0] in0_data,
  input  logic [43:0] in0_wm,
  input  logic        in0_eor,
  input  logic        in1_valid,
  input  logic [45:0] in1_data,
  input  logic [43:0] in1_wm,
  input  logic        in1_eor
);

  // Merge node as the gate unit has it
  logic        out_valid;
  logic        out_side;
  logic [45:0] out_data;
  logic [43:0] out_wm;
  logic        out_eor;
  logic        in0_ready;
  logic        in1_ready;
  logic        ready_reset;
  logic        ready_kept;

  sort_node #(.WIDTH0(44), .WIDTH1(46)) u_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .run_start (run_start),
    .in0_valid (in0_valid),
    .in0_data  (in0_data),
    .in0_wm    (in0_wm),
    .in0_eor   (in0_eor),
    .in0_ready (in0_ready),
    .in1_valid (in1_valid),
    .in1_data  (in1_data),
    .in1_wm    (in1_wm),
    .in1_eor   (in1_eor),
    .in1_ready (in1_ready),
    .out_valid (out_valid),
    .out_side  (out_side),
    .out_data  (out_data),
    .out_wm    (out_wm),
    .out_eor   (out_eor),
    .out_ready (ready_reset)
  );

  // merge_ready of gate_events with its reset, and without it. ready_next
  // is free, so it stands for reserved_next < EVENTS and anything else.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_reset <= 1'b0;
    end else if (run_start) begin
      ready_reset <= 1'b1;
    end else begin
      ready_reset <= ready_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (run_start) begin
      ready_kept <= 1'b1;
    end else begin
      ready_kept <= ready_next;
    end
  end

  // The chip starts in its power-up reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // Both readers of merge_ready, the node's hold and the transfer of
  // gate_events, AND it with out_valid, so the two versions act alike when
  // they agree wherever out_valid is set.
  always_comb begin
    if (out_valid) begin
      assert (ready_reset == ready_kept);
    end
  end

endmodule
