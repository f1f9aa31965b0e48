// ============================================================================
// sort_node.sv
// Compare-and-select merge node with head buffers
// ============================================================================

// Bits 43:0 of the data are the key. Side 0 wins a tie, and WIDTH1 must not
// be less than WIDTH0 because side 0 data is zero-extended at the output.
module sort_node #(
    parameter int          WIDTH0 = 44,
    parameter int          WIDTH1 = 44,
    parameter logic [43:0] START_WM = 44'hFFF_FFFF_FF00
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              run_start,

    input  logic              in0_valid,
    input  logic [WIDTH0-1:0] in0_data,
    input  logic [43:0]       in0_wm,
    input  logic              in0_eor,
    output logic              in0_ready,
    output logic              in0_held,

    input  logic              in1_valid,
    input  logic [WIDTH1-1:0] in1_data,
    input  logic [43:0]       in1_wm,
    input  logic              in1_eor,
    output logic              in1_ready,

    output logic              out_valid,
    output logic              out_side,
    output logic [WIDTH1-1:0] out_data,
    output logic [43:0]       out_wm,
    output logic              out_eor,
    input  logic              out_ready
);

    logic              head0_valid;
    logic [WIDTH0-1:0] head0_data;
    logic [43:0]       side0_wm;
    logic              side0_eor;
    logic              pop0;

    logic              head1_valid;
    logic [WIDTH1-1:0] head1_data;
    logic [43:0]       side1_wm;
    logic              side1_eor;
    logic              pop1;

    function automatic logic earlier(input logic [43:0] first, input logic [43:0] second);
        return 1'((first - second) >> 43);
    endfunction

    // -----------------------------------------------------------------------
    // Head buffers
    // ------------------------------------------------------------------------

    sort_head #(.WIDTH(WIDTH0), .START_WM(START_WM)) u_head0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .run_start  (run_start),
        .in_valid   (in0_valid),
        .in_data    (in0_data),
        .in_wm      (in0_wm),
        .in_eor     (in0_eor),
        .in_ready   (in0_ready),
        .head_valid (head0_valid),
        .head_data  (head0_data),
        .side_wm    (side0_wm),
        .side_eor   (side0_eor),
        .pop        (pop0)
    );

    sort_head #(.WIDTH(WIDTH1), .START_WM(START_WM)) u_head1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .run_start  (run_start),
        .in_valid   (in1_valid),
        .in_data    (in1_data),
        .in_wm      (in1_wm),
        .in_eor     (in1_eor),
        .in_ready   (in1_ready),
        .head_valid (head1_valid),
        .head_data  (head1_data),
        .side_wm    (side1_wm),
        .side_eor   (side1_eor),
        .pop        (pop1)
    );

    // -----------------------------------------------------------------------
    // Compare and select
    // ------------------------------------------------------------------------

    logic [43:0] key0;
    logic [43:0] key1;
    logic        side0_first;
    logic        side0_done;
    logic        side1_done;
    logic        emit0;
    logic        emit1;
    logic        advance;
    logic        hold;
    logic [43:0] least_key;

    // An empty side is represented by its watermark, and a finished side
    // (eor with nothing held) counts as later than any key.
    assign in0_held = head0_valid;

    assign key0 = head0_valid ? head0_data[43:0] : side0_wm;
    assign key1 = head1_valid ? head1_data[43:0] : side1_wm;
    assign side0_first = !earlier(key1, key0);

    assign side0_done = side0_eor & !head0_valid;
    assign side1_done = side1_eor & !head1_valid;

    // Side 1 goes before an empty side 0 only when strictly earlier, so that
    // an equal key still to come on side 0 keeps its place.
    assign emit0 = head0_valid & (side1_done | side0_first);
    assign emit1 = head1_valid & (side0_done | !side0_first);

    assign hold = out_valid & !out_ready;
    assign advance = !hold;
    assign pop0 = emit0 & advance;
    assign pop1 = emit1 & advance;

    always_comb begin
        if (side0_done) begin
            least_key = key1;
        end else if (side1_done) begin
            least_key = key0;
        end else begin
            least_key = side0_first ? key0 : key1;
        end
    end

    // -----------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (pop0) begin
            out_data <= WIDTH1'(head0_data);
        end else if (pop1) begin
            out_data <= head1_data;
        end
    end

    // The watermark is frozen while the output is held, at the key of the
    // held hit, and stays at its last value once both sides are finished.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_side <= 1'b0;
            out_wm <= '0;
            out_eor <= 1'b0;
        end else if (run_start) begin
            out_valid <= 1'b0;
            out_side <= 1'b0;
            out_wm <= START_WM;
            out_eor <= 1'b0;
        end else begin
            out_valid <= pop0 | pop1 | hold;
            if (advance) begin
                out_side <= pop1;
            end
            if (advance & !(side0_done & side1_done)) begin
                out_wm <= least_key;
            end
            out_eor <= side0_done & side1_done & !hold;
        end
    end

    // -----------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            assert (!(emit0 && emit1))
                else $error("sort_node: both sides selected");
            assert (!(out_eor && out_valid))
                else $error("sort_node: eor beside a hit");
            assert (!out_valid || !earlier(out_data[43:0], out_wm))
                else $error("sort_node: held hit earlier than the output watermark");
        end
    end

endmodule
