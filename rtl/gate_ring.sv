// ============================================================================
// gate_ring.sv
// Pending-hit ring and histogram reader
// ============================================================================

module gate_ring (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_shift,
    input  logic        run_start,

    input  logic        write_valid,
    input  logic [12:0] write_entry,
    output logic [12:0] write_pointer,
    output logic        ring_full,
    input  logic        rewind_valid,
    input  logic [12:0] rewind_pointer,

    input  logic        release_valid,
    input  logic        release_accept,
    input  logic [12:0] release_end,
    output logic        reader_idle,
    output logic        ring_empty,

    output logic        hist_valid,
    output logic [1:0]  hist_ch,
    output logic [10:0] hist_bin,
    input  logic        hist_ready,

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
    output logic [1:0]  bist_fail
);

    // Pointers count entries with one wrap bit. Entry p sits in ring word
    // p[11:2], lane p[1:0], and word w in macro 8 + w[0] at address w[9:1].
    logic [12:0] fetch_pointer;
    logic [12:0] fetch_end;

    assign ring_full = (write_pointer[12] != fetch_pointer[12]) & (write_pointer[11:0] == fetch_pointer[11:0]);
    assign reader_idle = (fetch_pointer == fetch_end);

    // -----------------------------------------------------------------------
    // Fetch of ring words
    // ------------------------------------------------------------------------

    logic [2:0] flight_valid;
    logic [2:0] flight_macro;
    logic [2:0][1:0] flight_first;
    logic [2:0][1:0] flight_last;
    logic [1:0] word_valid;
    logic [1:0] flight_count;
    logic [1:0] word_count;
    logic       fetch;
    logic [1:0] fetch_first;
    logic [12:0] fetch_remaining;
    logic       fetch_closes;
    logic [1:0] fetch_last;
    logic [12:0] fetch_pointer_next;

    assign flight_count = 2'(flight_valid[0]) + 2'(flight_valid[1]) + 2'(flight_valid[2]);
    assign word_count = 2'(word_valid[0]) + 2'(word_valid[1]);

    // Writes take the macro first, and a word is fetched only when the word
    // buffer is certain to have room for it on arrival.
    assign fetch = !reader_idle
                 & ((flight_count + word_count) < 2'd2)
                 & !(write_valid & (write_pointer[2] == fetch_pointer[2]));

    assign fetch_first = fetch_pointer[1:0];
    assign fetch_remaining = fetch_end - fetch_pointer;
    assign fetch_closes = (fetch_remaining + {11'd0, fetch_first}) <= 13'd4;
    assign fetch_last = fetch_closes ? (fetch_end[1:0] - 2'd1) : 2'd3;
    assign fetch_pointer_next = fetch_closes ? fetch_end : {fetch_pointer[12:2] + 11'd1, 2'b00};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            fetch_pointer <= '0;
            fetch_end <= '0;
        end else if (run_start) begin
            write_pointer <= '0;
            fetch_pointer <= '0;
            fetch_end <= '0;
        end else begin
            if (rewind_valid) begin
                write_pointer <= rewind_pointer;
            end else if (write_valid) begin
                write_pointer <= write_pointer + 13'd1;
            end
            if (release_valid) begin
                fetch_end <= release_end;
                if (!release_accept) begin
                    fetch_pointer <= release_end;
                end
            end else if (fetch) begin
                fetch_pointer <= fetch_pointer_next;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Memory control registers
    // ------------------------------------------------------------------------

    logic [1:0]      memory_enable;
    logic [1:0]      memory_write;
    logic [1:0]      memory_read;
    logic [1:0][8:0] memory_address;
    logic [12:0]     memory_entry;
    logic [3:0]      memory_lane;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= '0;
            memory_write <= '0;
            memory_read <= '0;
        end else if (run_start) begin
            memory_enable <= '0;
            memory_write <= '0;
            memory_read <= '0;
        end else begin
            for (int macro = 0; macro < 2; macro++) begin
                memory_enable[macro] <= (write_valid & (write_pointer[2] == 1'(macro)))
                                      | (fetch & (fetch_pointer[2] == 1'(macro)));
                memory_write[macro] <= write_valid & (write_pointer[2] == 1'(macro));
                memory_read[macro] <= fetch & (fetch_pointer[2] == 1'(macro));
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int macro = 0; macro < 2; macro++) begin
            memory_address[macro] <= (write_valid & (write_pointer[2] == 1'(macro)))
                                   ? write_pointer[11:3] : fetch_pointer[11:3];
        end
        if (write_valid) begin
            memory_entry <= write_entry;
            memory_lane <= 4'b0001 << write_pointer[1:0];
        end
    end

    // -----------------------------------------------------------------------
    // Ring macros
    // ------------------------------------------------------------------------

    logic [63:0] memory_data;
    logic [63:0] memory_mask;
    logic [63:0] dout_low;
    logic [63:0] dout_high;

    assign memory_data = {4{3'b000, memory_entry}};
    assign memory_mask = {{16{memory_lane[3]}}, {16{memory_lane[2]}}, {16{memory_lane[1]}}, {16{memory_lane[0]}}};

    sram_512x64 u_mem8 (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .scan_shift       (scan_shift),
        .men              (memory_enable[0]),
        .wen              (memory_write[0]),
        .ren              (memory_read[0]),
        .addr             (memory_address[0]),
        .din              (memory_data),
        .bm               (memory_mask),
        .dout             (dout_low),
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
        .bist_fail        (bist_fail[0])
    );

    sram_512x64 u_mem9 (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .scan_shift       (scan_shift),
        .men              (memory_enable[1]),
        .wen              (memory_write[1]),
        .ren              (memory_read[1]),
        .addr             (memory_address[1]),
        .din              (memory_data),
        .bm               (memory_mask),
        .dout             (dout_high),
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
        .bist_fail        (bist_fail[1])
    );

    // -----------------------------------------------------------------------
    // Reads in flight
    // ------------------------------------------------------------------------

    // A read registered here reaches the macro one cycle later and its word
    // is in dout two cycles after that, so three stages are tracked.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight_valid <= '0;
        end else if (run_start) begin
            flight_valid <= '0;
        end else begin
            flight_valid <= {flight_valid[1:0], fetch};
        end
    end

    always_ff @(posedge clk) begin
        flight_macro <= {flight_macro[1:0], fetch_pointer[2]};
        flight_first <= {flight_first[1:0], fetch_first};
        flight_last <= {flight_last[1:0], fetch_last};
    end

    // -----------------------------------------------------------------------
    // Word buffer and release to the histogram
    // ------------------------------------------------------------------------

    logic [63:0]      arrived_word;
    logic [51:0]      arrived_entries;
    logic             arrive;
    logic [1:0][51:0] word_entries;
    logic [1:0][1:0]  word_first;
    logic [1:0][1:0]  word_last;
    logic [12:0]      current_entry;
    logic             release_entry;
    logic             word_done;
    logic             keep_word;

    assign arrive = flight_valid[2];
    assign arrived_word = flight_macro[2] ? dout_high : dout_low;
    assign arrived_entries = {arrived_word[60:48], arrived_word[44:32], arrived_word[28:16], arrived_word[12:0]};

    always_comb begin
        current_entry = word_entries[0][12:0];
        for (int lane = 1; lane < 4; lane++) begin
            if (word_first[0] == 2'(lane)) begin
                current_entry = word_entries[0][13 * lane +: 13];
            end
        end
    end

    assign hist_valid = word_valid[0];
    assign hist_ch = current_entry[12:11];
    assign hist_bin = current_entry[10:0];

    assign release_entry = hist_valid & hist_ready;
    assign word_done = release_entry & (word_first[0] == word_last[0]);
    assign keep_word = word_valid[0] & !word_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= '0;
        end else if (run_start) begin
            word_valid <= '0;
        end else begin
            word_valid[0] <= keep_word | word_valid[1] | arrive;
            word_valid[1] <= keep_word ? (word_valid[1] | arrive) : (word_valid[1] & arrive);
        end
    end

    always_ff @(posedge clk) begin
        if (keep_word) begin
            if (release_entry) begin
                word_first[0] <= word_first[0] + 2'd1;
            end
            if (arrive & !word_valid[1]) begin
                word_entries[1] <= arrived_entries;
                word_first[1] <= flight_first[2];
                word_last[1] <= flight_last[2];
            end
        end else begin
            word_entries[0] <= word_valid[1] ? word_entries[1] : arrived_entries;
            word_first[0] <= word_valid[1] ? word_first[1] : flight_first[2];
            word_last[0] <= word_valid[1] ? word_last[1] : flight_last[2];
            if (word_valid[1] & arrive) begin
                word_entries[1] <= arrived_entries;
                word_first[1] <= flight_first[2];
                word_last[1] <= flight_last[2];
            end
        end
    end

    assign ring_empty = (write_pointer == fetch_pointer) & (flight_valid == 3'b000) & (word_valid == 2'b00);

    // -----------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    logic [12:0] ring_used;
    logic [12:0] fetch_span;
    assign ring_used = write_pointer - fetch_pointer;
    assign fetch_span = fetch_end - fetch_pointer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            assert (ring_used <= 13'd4096 && fetch_span <= ring_used)
                else $error("gate_ring: ring pointers crossed");
            assert (!(write_valid && ring_full))
                else $error("gate_ring: write into a full ring");
            assert (!(release_valid && !reader_idle))
                else $error("gate_ring: release while a fetch is open");
            assert (!rewind_valid || (write_pointer - rewind_pointer) <= (write_pointer - fetch_end))
                else $error("gate_ring: rewind into entries already released");
            assert (!(arrive && word_valid[1] && !word_done))
                else $error("gate_ring: word buffer overrun");
            for (int lane = 0; lane < 4; lane++) begin
                assert (!arrive || 2'(lane) < flight_first[2] || 2'(lane) > flight_last[2]
                        || arrived_word[16 * lane + 13 +: 3] == 3'd0)
                    else $error("gate_ring: ring entry with nonzero spare bits");
            end
        end
    end

endmodule
