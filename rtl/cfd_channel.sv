// =============================================================================
// cfd_channel.sv
// Constant-fraction discriminator with watermark and end of run
// =============================================================================

module cfd_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run_start,
  input  logic        run_busy,
  input  logic        run_wr_ack,
  input  logic        fifo_empty,
  input  logic [9:0]  fifo_data,
  output logic        fifo_pop,
  input  logic [9:0]  baseline,
  input  logic [9:0]  threshold,
  input  logic [3:0]  delay,
  input  logic [3:0]  atten,
  output logic        hit_valid,
  output logic [43:0] hit_ts,
  output logic [43:0] wm,
  output logic        eor
);

  // Channel clock
  logic channel_on;
  logic channel_clk;

  assign channel_on = run_busy | run_start;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (channel_on),
    .scan_en   (scan_en),
    .gclk      (channel_clk)
  );

  // Sample input
  // The channel never stalls, so every sample is taken as soon as it arrives.
  logic       sample_valid_q;
  logic [9:0] sample_q;

  assign fifo_pop = ~fifo_empty;

  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= fifo_pop;
    end
  end

  // Load only on a pop, so that the word being written into an empty FIFO
  // is never sampled.
  always_ff @(posedge channel_clk) begin
    if (fifo_pop) begin
      sample_q <= fifo_data;
    end
  end

  // Baseline, delay and difference
  logic               shaped_valid;
  logic               shaped_above;
  logic signed [15:0] shaped;
  logic               shaper_occupied;

  cfd_shaper u_shaper (
    .clk        (channel_clk),
    .rst_n      (rst_n),
    .run_start  (run_start),
    .baseline   (baseline),
    .threshold  (threshold),
    .delay      (delay),
    .atten      (atten),
    .in_valid   (sample_valid_q),
    .in_sample  (sample_q),
    .out_valid  (shaped_valid),
    .out_above  (shaped_above),
    .out_shaped (shaped),
    .occupied   (shaper_occupied)
  );

  // Zero-crossing detection
  logic               armed_q;
  logic               holdoff_q;
  logic signed [15:0] previous_q;
  logic               crossing;

  assign crossing = armed_q & previous_q[15] & ~shaped[15];

  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q   <= 1'b0;
      holdoff_q <= 1'b0;
    end else if (run_start) begin
      armed_q   <= 1'b0;
      holdoff_q <= 1'b0;
    end else if (shaped_valid) begin
      if (crossing) begin
        armed_q   <= 1'b0;
        holdoff_q <= 1'b1;
      end else if (!armed_q && !holdoff_q && shaped_above) begin
        armed_q <= 1'b1;
      end else if (holdoff_q && !shaped_above) begin
        holdoff_q <= 1'b0;
      end
    end
  end

  // previous_q is never cleared. A crossing needs armed_q, and the sample
  // that arms the channel has already loaded previous_q.
  always_ff @(posedge channel_clk) begin
    if (shaped_valid) begin
      previous_q <= shaped;
    end
  end

  // Fraction operands
  // For a crossing, -y_prev and y - y_prev are both positive and the first
  // never exceeds the second, so 15 and 16 unsigned bits hold them.
  logic        detect_valid_q;
  logic        detect_hit_q;
  logic [14:0] numerator_q;
  logic [15:0] denominator_q;
  logic        operand_clk;

  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_valid_q <= 1'b0;
      detect_hit_q   <= 1'b0;
    end else begin
      detect_valid_q <= shaped_valid;
      detect_hit_q   <= shaped_valid & crossing;
    end
  end

  // The divider reads its operands only with a hit, so they load only
  // when a crossing enters it. Like the divider's stage gates, this gate
  // takes clk itself with the channel's enable.
  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (channel_on & shaped_valid & crossing),
    .scan_en   (scan_en),
    .gclk      (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    numerator_q   <= 15'(16'd0 - previous_q);
    denominator_q <= shaped - previous_q;
  end

  // Fraction
  logic       divided_valid;
  logic       divided_hit;
  logic [7:0] quotient;
  logic       divider_occupied;

  cfd_divider u_divider (
    .clk            (channel_clk),
    .free_clk       (clk),
    .channel_on     (channel_on),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (detect_valid_q),
    .in_hit         (detect_hit_q),
    .in_numerator   ({1'b0, numerator_q}),
    .in_denominator (denominator_q),
    .out_valid      (divided_valid),
    .out_hit        (divided_hit),
    .out_quotient   (quotient),
    .occupied       (divider_occupied)
  );

  // Output register
  logic       hit_valid_q;
  logic       leaving_q;
  logic [7:0] fraction_q;

  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid_q <= 1'b0;
      leaving_q   <= 1'b0;
    end else begin
      hit_valid_q <= divided_hit;
      leaving_q   <= divided_valid;
    end
  end

  always_ff @(posedge channel_clk) begin
    fraction_q <= quotient;
  end

  // Sample index
  // The index holds n - 1 for the sample n in the output register, or for
  // the next one to arrive there, so it is both the index of a hit and the
  // watermark. It steps as a sample leaves, restarts at -1 so that the first
  // sample gets index 0, and is split in two 18-bit halves with a registered
  // carry to keep the increment short.
  logic [17:0] index_low_q;
  logic [17:0] index_high_q;
  logic        low_full_q;

  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_low_q  <= '1;
      index_high_q <= '1;
      low_full_q   <= 1'b1;
    end else if (run_start) begin
      index_low_q  <= '1;
      index_high_q <= '1;
      low_full_q   <= 1'b1;
    end else if (leaving_q) begin
      index_low_q  <= index_low_q + 18'd1;
      index_high_q <= index_high_q + {17'd0, low_full_q};
      low_full_q   <= index_low_q == 18'h3FFFE;
    end
  end

  assign hit_valid = hit_valid_q;
  assign hit_ts    = {index_high_q, index_low_q, fraction_q};
  assign wm        = {index_high_q, index_low_q, 8'h00};

  // End of run
  // The FIFO is taken as final once run_wr_ack has been low for two cycles
  // after it was seen high in this run, because the write pointer can settle
  // one cycle after the acknowledge.
  logic       ack_seen_q;
  logic [1:0] ack_low_q;
  logic       eor_q;
  logic       drained;

  assign drained = ack_seen_q
                 & ack_low_q[1]
                 & fifo_empty
                 & ~sample_valid_q
                 & ~shaper_occupied
                 & ~detect_valid_q
                 & ~divider_occupied;

  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_seen_q <= 1'b0;
      ack_low_q  <= '0;
      eor_q      <= 1'b0;
    end else begin
      ack_low_q <= {ack_low_q[0] & ~run_wr_ack, ~run_wr_ack};
      if (run_start) begin
        ack_seen_q <= 1'b0;
        eor_q      <= 1'b0;
      end else begin
        ack_seen_q <= ack_seen_q | run_wr_ack;
        eor_q      <= eor_q | drained;
      end
    end
  end

  assign eor = eor_q;

  // Stream rules
  assert property (@(posedge channel_clk) hit_valid |-> !eor);

endmodule
