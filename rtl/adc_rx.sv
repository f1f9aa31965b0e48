// =============================================================================
// adc_rx.sv
// ADC capture register and sample FIFO
// =============================================================================

module adc_rx (
  input  logic       adc_clk,
  input  logic       adc_rst_n,
  input  logic [9:0] pad_data,
  input  logic       wr_en,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rd_en,
  output logic       rd_empty,
  output logic [9:0] rd_data
);

  localparam int DEPTH         = 8;
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  // Capture register
  // No logic sits between the pad and this register, so that the ADC input
  // window depends only on the pad, the wire and the adc_clk tree. It holds
  // data only and has no reset.
  logic [9:0] capture_q;

  always_ff @(posedge adc_clk) begin
    capture_q <= pad_data;
  end

  // Write side
  logic [DEPTH-1:0][9:0]    storage;
  logic [POINTER_WIDTH-1:0] wr_binary;
  logic [POINTER_WIDTH-1:0] wr_binary_next;
  logic [POINTER_WIDTH-1:0] wr_gray;
  logic [POINTER_WIDTH-1:0] rd_gray_sync;
  logic                     full;
  logic                     write;

  assign full           = wr_gray == {~rd_gray_sync[POINTER_WIDTH-1 -: 2], rd_gray_sync[POINTER_WIDTH-3:0]};
  assign write          = wr_en & ~full;
  assign wr_binary_next = wr_binary + POINTER_WIDTH'(1);

  always_ff @(posedge adc_clk) begin
    if (write) begin
      storage[wr_binary[ADDRESS_WIDTH-1:0]] <= capture_q;
    end
  end

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (write) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Pointer crossings
  logic [POINTER_WIDTH-1:0] rd_gray;
  logic [POINTER_WIDTH-1:0] wr_gray_sync;

  for (genvar i = 0; i < POINTER_WIDTH; i++) begin : g_pointer_sync
    sync_cell u_wr_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );

    sync_cell u_rd_sync (
      .clk   (adc_clk),
      .rst_n (adc_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );
  end

  // Read side
  logic [POINTER_WIDTH-1:0] rd_binary;
  logic [POINTER_WIDTH-1:0] rd_binary_next;
  logic                     read;

  assign rd_empty       = rd_gray == wr_gray_sync;
  assign read           = rd_en & ~rd_empty;
  assign rd_binary_next = rd_binary + POINTER_WIDTH'(1);
  assign rd_data        = storage[rd_binary[ADDRESS_WIDTH-1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (read) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule
