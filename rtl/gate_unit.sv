// ============================================================================
// gate_unit.sv
// Muon gates, pile-up veto and pending-hit ring
// ============================================================================

module gate_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_shift,
    input  logic        run_start,

    input  logic [31:0] gate_start,
    input  logic [31:0] gate_end,
    input  logic [4:0]  bin_shift,

    input  logic        muon_valid,
    input  logic [43:0] muon_ts,
    input  logic [43:0] muon_wm,
    input  logic        muon_eor,
    output logic        muon_lost,

    input  logic        pos_valid,
    input  logic [1:0]  pos_ch,
    input  logic [43:0] pos_ts,
    output logic        pos_ready,
    input  logic [43:0] pos_wm,
    input  logic        pos_eor,

    output logic        hist_valid,
    output logic [1:0]  hist_ch,
    output logic [10:0] hist_bin,
    input  logic        hist_ready,

    output logic        ev_accepted,
    output logic        ev_pileup,
    output logic        ev_eor,
    output logic        ev_overflow,
    output logic        bin_overflow,
    output logic        drained,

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

    // A channel restarts its watermark at (0 - 1) << 8. Muon keys may lie up
    // to 2^31 units before their muon, so the key streams restart 2^31 lower.
    localparam logic [43:0] START_WM = 44'hFFF_FFFF_FF00;
    localparam logic [43:0] KEY_START_WM = START_WM - 44'h0_8000_0000;

    // -----------------------------------------------------------------------
    // Gate length
    // ------------------------------------------------------------------------

    // Configuration only changes between runs, so the gate length is
    // registered to keep its adder out of the event pipeline.
    logic [32:0] gate_length;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_length <= '0;
        end else begin
            gate_length <= {gate_end[31], gate_end} - {gate_start[31], gate_start};
        end
    end

    // -----------------------------------------------------------------------
    // Muon input register and key
    // ------------------------------------------------------------------------

    logic        muon_in_valid;
    logic [43:0] muon_in_ts;
    logic [43:0] muon_in_wm;
    logic        muon_in_eor;
    logic [43:0] start_extended;
    logic [43:0] muon_key;
    logic [43:0] muon_key_wm;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            muon_in_valid <= 1'b0;
            muon_in_eor <= 1'b0;
            muon_in_wm <= '0;
        end else if (run_start) begin
            muon_in_valid <= 1'b0;
            muon_in_eor <= 1'b0;
            muon_in_wm <= START_WM;
        end else begin
            muon_in_valid <= muon_valid;
            muon_in_eor <= muon_eor;
            muon_in_wm <= muon_wm;
        end
    end

    always_ff @(posedge clk) begin
        muon_in_ts <= muon_ts;
    end

    // Muons are keyed at the gate start, tm + gate_start
    assign start_extended = {{12{gate_start[31]}}, gate_start};
    assign muon_key = muon_in_ts + start_extended;
    assign muon_key_wm = muon_in_wm + start_extended;

    logic        key_valid;
    logic [43:0] key_ts;
    logic [43:0] key_wm;
    logic        key_eor;
    logic        key_ready;
    logic        muon_drop;

    sort_fifo #(.DEPTH(5), .START_WM(KEY_START_WM)) u_muon_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_shift),
        .run_start (run_start),
        .in_valid  (muon_in_valid),
        .in_ts     (muon_key),
        .in_wm     (muon_key_wm),
        .in_eor    (muon_in_eor),
        .in_lost   (muon_lost),
        .in_drop   (muon_drop),
        .out_valid (key_valid),
        .out_ts    (key_ts),
        .out_wm    (key_wm),
        .out_eor   (key_eor),
        .out_ready (key_ready)
    );

    // -----------------------------------------------------------------------
    // Merge of muon keys with positrons
    // ------------------------------------------------------------------------

    logic        merge_valid;
    logic        merge_side;
    logic [45:0] merge_data;
    logic [43:0] merge_wm;
    logic        merge_eor;
    logic        merge_ready;
    logic        muon_held;

    sort_node #(.WIDTH0(44), .WIDTH1(46), .START_WM(KEY_START_WM)) u_merge (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_shift),
        .run_start (run_start),
        .in0_valid (key_valid),
        .in0_data  (key_ts),
        .in0_wm    (key_wm),
        .in0_eor   (key_eor),
        .in0_ready (key_ready),
        .in0_held  (muon_held),
        .in1_valid (pos_valid),
        .in1_data  ({pos_ch, pos_ts}),
        .in1_wm    (pos_wm),
        .in1_eor   (pos_eor),
        .in1_ready (pos_ready),
        .out_valid (merge_valid),
        .out_side  (merge_side),
        .out_data  (merge_data),
        .out_wm    (merge_wm),
        .out_eor   (merge_eor),
        .out_ready (merge_ready)
    );

    // -----------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    logic        write_valid;
    logic [12:0] write_entry;
    logic [12:0] write_pointer;
    logic        ring_full;
    logic        rewind_valid;
    logic [12:0] rewind_pointer;
    logic        release_valid;
    logic        release_accept;
    logic [12:0] release_end;
    logic        reader_idle;
    logic        ring_empty;
    logic        events_idle;

    gate_events #(.START_WM(KEY_START_WM)) u_events (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_shift),
        .test_mode      (test_mode),
        .run_start      (run_start),
        .gate_start     (gate_start),
        .gate_end       (gate_end),
        .gate_length    (gate_length),
        .bin_shift      (bin_shift),
        .muon_wm        (muon_in_wm),
        .muon_eor       (muon_in_eor),
        .muon_offered   (muon_in_valid),
        .muon_dropped   (muon_drop),
        .muon_waiting   (key_valid | muon_held),
        .merge_valid    (merge_valid),
        .merge_side     (merge_side),
        .merge_data     (merge_data),
        .merge_wm       (merge_wm),
        .merge_eor      (merge_eor),
        .merge_ready    (merge_ready),
        .write_valid    (write_valid),
        .write_entry    (write_entry),
        .write_pointer  (write_pointer),
        .ring_full      (ring_full),
        .rewind_valid   (rewind_valid),
        .rewind_pointer (rewind_pointer),
        .release_valid  (release_valid),
        .release_accept (release_accept),
        .release_end    (release_end),
        .reader_idle    (reader_idle),
        .ev_accepted    (ev_accepted),
        .ev_pileup      (ev_pileup),
        .ev_eor         (ev_eor),
        .ev_overflow    (ev_overflow),
        .bin_overflow   (bin_overflow),
        .idle           (events_idle)
    );

    // -----------------------------------------------------------------------
    // Ring
    // ------------------------------------------------------------------------

    gate_ring u_ring (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .scan_shift       (scan_shift),
        .run_start        (run_start),
        .write_valid      (write_valid),
        .write_entry      (write_entry),
        .write_pointer    (write_pointer),
        .ring_full        (ring_full),
        .rewind_valid     (rewind_valid),
        .rewind_pointer   (rewind_pointer),
        .release_valid    (release_valid),
        .release_accept   (release_accept),
        .release_end      (release_end),
        .reader_idle      (reader_idle),
        .ring_empty       (ring_empty),
        .hist_valid       (hist_valid),
        .hist_ch          (hist_ch),
        .hist_bin         (hist_bin),
        .hist_ready       (hist_ready),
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
        .bist_fail        (bist_fail)
    );

    // -----------------------------------------------------------------------
    // Drain status
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drained <= 1'b0;
        end else if (run_start) begin
            drained <= 1'b0;
        end else begin
            drained <= events_idle & ring_empty;
        end
    end

endmodule
