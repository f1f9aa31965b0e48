// ============================================================================
// histogram.sv
// Histogram dispatcher, clear sequencer and four channel tiles
// ============================================================================

module histogram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_shift,

    input  logic        hit_valid,
    input  logic [1:0]  hit_ch,
    input  logic [10:0] hit_bin,
    output logic        hit_ready,
    output logic        hit_binned,

    input  logic        clear_start,
    output logic        clear_busy,

    input  logic        rd_req,
    input  logic [1:0]  rd_ch,
    input  logic [10:0] rd_bin,
    output logic        rd_valid,
    output logic [31:0] rd_count,

    output logic        busy,

    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic        bist_wdata_even,
    input  logic        bist_wdata_odd,
    input  logic        bist_check,
    input  logic        bist_expect_even,
    input  logic        bist_expect_odd,
    input  logic        bist_clear,
    output logic [7:0]  bist_fail
);

    // ------------------------------------------------------------------------
    // Dispatcher
    // ------------------------------------------------------------------------

    // Requests leave only in an issue slot, every second cycle, so that every
    // tile reads in one parity of cycles and writes in the other. The ring
    // reader pauses for a few cycles at event boundaries. To keep a pause from
    // costing a slot, a hit that finds nothing waiting in a slot cycle is
    // issued at once, and a second entry fills between slots.
    logic        slot;
    logic        head_valid;
    logic        head_lookup;
    logic [1:0]  head_ch;
    logic [10:0] head_bin;
    logic        tail_valid;
    logic [1:0]  tail_ch;
    logic [10:0] tail_bin;
    logic        take_hit;
    logic        head_leaves;
    logic        hit_to_head;
    logic        hit_to_tail;
    logic        issue;
    logic        issue_lookup;
    logic [1:0]  issue_ch;
    logic [10:0] issue_bin;

    assign hit_ready = (!tail_valid || slot) && !clear_busy;
    assign take_hit  = hit_valid && hit_ready;

    // Entry moves
    assign head_leaves = slot && head_valid;
    assign hit_to_head = take_hit && (head_valid ? head_leaves && !tail_valid : !slot);
    assign hit_to_tail = take_hit && head_valid && !hit_to_head;

    // Request to the tiles
    assign issue        = slot && (head_valid || take_hit);
    assign issue_lookup = head_valid && head_lookup;
    assign issue_ch     = head_valid ? head_ch : hit_ch;
    assign issue_bin    = head_valid ? head_bin : hit_bin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot        <= 1'b0;
            head_valid  <= 1'b0;
            head_lookup <= 1'b0;
            head_ch     <= 2'd0;
            tail_valid  <= 1'b0;
            tail_ch     <= 2'd0;
        end else begin
            slot <= ~slot;
            assert (!rd_req || !(busy || hit_valid || clear_busy));
            assert (!clear_start || !busy);
            assert (!tail_valid || head_valid);
            if (rd_req) begin
                head_valid  <= 1'b1;
                head_lookup <= 1'b1;
                head_ch     <= rd_ch;
            end else begin
                head_valid <= (head_valid && !head_leaves) || tail_valid || hit_to_head;
                tail_valid <= (tail_valid && !head_leaves) || hit_to_tail;
                if (head_leaves && tail_valid) begin
                    head_lookup <= 1'b0;
                    head_ch     <= tail_ch;
                end else if (hit_to_head) begin
                    head_lookup <= 1'b0;
                    head_ch     <= hit_ch;
                end
                if (hit_to_tail) begin
                    tail_ch <= hit_ch;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rd_req) begin
            head_bin <= rd_bin;
        end else if (head_leaves && tail_valid) begin
            head_bin <= tail_bin;
        end else if (hit_to_head) begin
            head_bin <= hit_bin;
        end
        if (hit_to_tail) begin
            tail_bin <= hit_bin;
        end
    end

    // ------------------------------------------------------------------------
    // Clear sequencer
    // ------------------------------------------------------------------------

    // clear_busy covers the 512 address cycles, the tile register stage and
    // the cycle in which the write of address 511 is at the macro pins.
    logic       clear_write;
    logic [8:0] clear_addr;
    logic       clear_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_busy  <= 1'b0;
            clear_write <= 1'b0;
            clear_addr  <= 9'd0;
            clear_last  <= 1'b0;
        end else begin
            clear_last <= clear_write && clear_addr == 9'd511;
            if (clear_start && !clear_busy) begin
                clear_busy  <= 1'b1;
                clear_write <= 1'b1;
                clear_addr  <= 9'd0;
            end else begin
                if (clear_write) begin
                    clear_addr <= clear_addr + 9'd1;
                end
                if (clear_write && clear_addr == 9'd511) begin
                    clear_write <= 1'b0;
                end
                if (clear_last) begin
                    clear_busy <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tiles
    // ------------------------------------------------------------------------

    logic [3:0][31:0] tile_count;
    logic [3:0]       tile_lookup_done;
    logic [3:0]       tile_hit_written;
    logic [3:0]       tile_busy;

    for (genvar tile = 0; tile < 4; tile++) begin : g_tile
        hist_tile #(
            .TILE (tile)
        ) u_tile (
            .clk              (clk),
            .rst_n            (rst_n),
            .test_mode        (test_mode),
            .scan_shift       (scan_shift),
            .issue_hit        (issue && !issue_lookup && issue_ch == 2'(tile)),
            .issue_lookup     (issue && issue_lookup && issue_ch == 2'(tile)),
            .issue_bin        (issue_bin),
            .clear_write      (clear_write),
            .clear_addr       (clear_addr),
            .count            (tile_count[tile]),
            .lookup_done      (tile_lookup_done[tile]),
            .hit_written      (tile_hit_written[tile]),
            .busy             (tile_busy[tile]),
            .bist_en          (bist_en),
            .bist_men         (bist_men),
            .bist_wen         (bist_wen),
            .bist_ren         (bist_ren),
            .bist_addr        (bist_addr),
            .bist_wdata_even  (bist_wdata_even),
            .bist_wdata_odd   (bist_wdata_odd),
            .bist_check       (bist_check),
            .bist_expect_even (bist_expect_even),
            .bist_expect_odd  (bist_expect_odd),
            .bist_clear       (bist_clear),
            .bist_fail        (bist_fail[2 * tile +: 2])
        );
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    logic [31:0] lookup_count;

    always_comb begin
        lookup_count = 32'd0;
        for (int tile = 0; tile < 4; tile++) begin
            lookup_count = lookup_count | (tile_count[tile] & {32{tile_lookup_done[tile]}});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid   <= 1'b0;
            rd_count   <= 32'd0;
            hit_binned <= 1'b0;
        end else begin
            rd_valid   <= |tile_lookup_done;
            hit_binned <= |tile_hit_written;
            if (|tile_lookup_done) begin
                rd_count <= lookup_count;
            end
        end
    end

    assign busy = head_valid || |tile_busy || hit_binned;

endmodule
