// ============================================================================
// merge_sorter.sv
// Four-channel positron merge sorter
// ============================================================================

module merge_sorter #(
    parameter int SORT_FIFO_DEPTH = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             run_start,

    input  logic [3:0]       in_valid,
    input  logic [3:0][43:0] in_ts,
    input  logic [3:0][43:0] in_wm,
    input  logic [3:0]       in_eor,
    output logic [3:0]       in_lost,

    output logic             out_valid,
    output logic [1:0]       out_ch,
    output logic [43:0]      out_ts,
    input  logic             out_ready,
    output logic [43:0]      out_wm,
    output logic             out_eor
);

    logic [3:0]       fifo_valid;
    logic [3:0][43:0] fifo_ts;
    logic [3:0][43:0] fifo_wm;
    logic [3:0]       fifo_eor;
    logic [3:0]       fifo_ready;

    // -----------------------------------------------------------------------
    // Input FIFOs, placed beside their CFD channels
    // ------------------------------------------------------------------------

    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
        sort_fifo #(.DEPTH(SORT_FIFO_DEPTH)) u_fifo (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .run_start (run_start),
            .in_valid  (in_valid[channel]),
            .in_ts     (in_ts[channel]),
            .in_wm     (in_wm[channel]),
            .in_eor    (in_eor[channel]),
            .in_lost   (in_lost[channel]),
            .in_drop   (),
            .out_valid (fifo_valid[channel]),
            .out_ts    (fifo_ts[channel]),
            .out_wm    (fifo_wm[channel]),
            .out_eor   (fifo_eor[channel]),
            .out_ready (fifo_ready[channel])
        );
    end

    // -----------------------------------------------------------------------
    // Leaf nodes
    // ------------------------------------------------------------------------

    logic [1:0]       leaf_valid;
    logic [1:0]       leaf_side;
    logic [1:0][43:0] leaf_ts;
    logic [1:0][43:0] leaf_wm;
    logic [1:0]       leaf_eor;
    logic [1:0]       leaf_ready;

    sort_node #(.WIDTH0(44), .WIDTH1(44)) u_node_low (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .run_start (run_start),
        .in0_valid (fifo_valid[0]),
        .in0_data  (fifo_ts[0]),
        .in0_wm    (fifo_wm[0]),
        .in0_eor   (fifo_eor[0]),
        .in0_ready (fifo_ready[0]),
        .in0_held  (),
        .in1_valid (fifo_valid[1]),
        .in1_data  (fifo_ts[1]),
        .in1_wm    (fifo_wm[1]),
        .in1_eor   (fifo_eor[1]),
        .in1_ready (fifo_ready[1]),
        .out_valid (leaf_valid[0]),
        .out_side  (leaf_side[0]),
        .out_data  (leaf_ts[0]),
        .out_wm    (leaf_wm[0]),
        .out_eor   (leaf_eor[0]),
        .out_ready (leaf_ready[0])
    );

    sort_node #(.WIDTH0(44), .WIDTH1(44)) u_node_high (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .run_start (run_start),
        .in0_valid (fifo_valid[2]),
        .in0_data  (fifo_ts[2]),
        .in0_wm    (fifo_wm[2]),
        .in0_eor   (fifo_eor[2]),
        .in0_ready (fifo_ready[2]),
        .in0_held  (),
        .in1_valid (fifo_valid[3]),
        .in1_data  (fifo_ts[3]),
        .in1_wm    (fifo_wm[3]),
        .in1_eor   (fifo_eor[3]),
        .in1_ready (fifo_ready[3]),
        .out_valid (leaf_valid[1]),
        .out_side  (leaf_side[1]),
        .out_data  (leaf_ts[1]),
        .out_wm    (leaf_wm[1]),
        .out_eor   (leaf_eor[1]),
        .out_ready (leaf_ready[1])
    );

    // -----------------------------------------------------------------------
    // Root node
    // ------------------------------------------------------------------------

    logic [44:0] root_data;

    sort_node #(.WIDTH0(45), .WIDTH1(45)) u_node_root (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .run_start (run_start),
        .in0_valid (leaf_valid[0]),
        .in0_data  ({leaf_side[0], leaf_ts[0]}),
        .in0_wm    (leaf_wm[0]),
        .in0_eor   (leaf_eor[0]),
        .in0_ready (leaf_ready[0]),
        .in0_held  (),
        .in1_valid (leaf_valid[1]),
        .in1_data  ({leaf_side[1], leaf_ts[1]}),
        .in1_wm    (leaf_wm[1]),
        .in1_eor   (leaf_eor[1]),
        .in1_ready (leaf_ready[1]),
        .out_valid (out_valid),
        .out_side  (out_ch[1]),
        .out_data  (root_data),
        .out_wm    (out_wm),
        .out_eor   (out_eor),
        .out_ready (out_ready)
    );

    assign out_ch[0] = root_data[44];
    assign out_ts = root_data[43:0];

endmodule
