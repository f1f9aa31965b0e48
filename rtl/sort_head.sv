// ============================================================================
// sort_head.sv
// Two-entry head buffer at a merge node input
// ============================================================================

module sort_head #(
    parameter int          WIDTH = 44,
    parameter logic [43:0] START_WM = 44'hFFF_FFFF_FF00
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             run_start,

    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    input  logic [43:0]      in_wm,
    input  logic             in_eor,
    output logic             in_ready,

    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    output logic [43:0]      side_wm,
    output logic             side_eor,
    input  logic             pop
);

    logic             second_valid;
    logic [WIDTH-1:0] second_data;
    logic             transfer;
    logic             keep_head;
    logic             head_valid_next;
    logic             second_valid_next;

    function automatic logic earlier(input logic [43:0] first, input logic [43:0] second);
        return 1'((first - second) >> 43);
    endfunction

    // -----------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    // in_ready is registered, so it is only raised while a slot is certain
    // to be free in the next cycle whatever the node does.
    assign transfer = in_valid & in_ready;
    assign keep_head = head_valid & !pop;
    assign head_valid_next = keep_head | second_valid | transfer;
    assign second_valid_next = keep_head & (second_valid | transfer);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            second_valid <= 1'b0;
            in_ready <= 1'b0;
            side_eor <= 1'b0;
            side_wm <= '0;
        end else if (run_start) begin
            head_valid <= 1'b0;
            second_valid <= 1'b0;
            in_ready <= 1'b1;
            side_eor <= 1'b0;
            side_wm <= START_WM;
        end else begin
            head_valid <= head_valid_next;
            second_valid <= second_valid_next;
            in_ready <= !second_valid_next;
            side_eor <= in_eor;
            side_wm <= in_wm;
        end
    end

    // -----------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!keep_head) begin
            head_data <= second_valid ? second_data : in_data;
        end
    end

    // The enable leaves out the node's pop, which comes from its compare
    // late in the cycle. A popped head does not load the second entry, so
    // the wider enable changes nothing.
    logic second_clk;

    clock_gate u_second_gate (
        .clk       (clk),
        .enable    (head_valid & transfer),
        .scan_en   (scan_en),
        .gclk      (second_clk)
    );

    always_ff @(posedge second_clk) begin
        if (keep_head & transfer) begin
            second_data <= in_data;
        end
    end

    // -----------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            assert (!transfer || !earlier(in_data[43:0], side_wm))
                else $error("sort_head: hit earlier than the last watermark of its stream");
            assert (!in_valid || (!earlier(in_data[43:0], in_wm) && !in_eor))
                else $error("sort_head: offered hit earlier than its own watermark");
            assert (head_valid || !second_valid)
                else $error("sort_head: second entry without a head");
            assert (!(transfer && second_valid))
                else $error("sort_head: transfer into a full buffer");
        end
    end

endmodule
