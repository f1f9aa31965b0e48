// ============================================================================
// gate_events.sv
// Hit classification, pending events and decisions
// ============================================================================

module gate_events #(
    parameter logic [43:0] START_WM = 44'hFFF_FFFF_FF00
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        run_start,

    input  logic [31:0] gate_start,
    input  logic [31:0] gate_end,
    input  logic [32:0] gate_length,
    input  logic [4:0]  bin_shift,
    input  logic [43:0] muon_wm,
    input  logic        muon_eor,
    input  logic        muon_offered,
    input  logic        muon_dropped,
    input  logic        muon_waiting,

    input  logic        merge_valid,
    input  logic        merge_side,
    input  logic [45:0] merge_data,
    input  logic [43:0] merge_wm,
    input  logic        merge_eor,
    output logic        merge_ready,

    output logic        write_valid,
    output logic [12:0] write_entry,
    input  logic [12:0] write_pointer,
    input  logic        ring_full,
    output logic        rewind_valid,
    output logic [12:0] rewind_pointer,

    output logic        release_valid,
    output logic        release_accept,
    output logic [12:0] release_end,
    input  logic        reader_idle,

    output logic        ev_accepted,
    output logic        ev_pileup,
    output logic        ev_eor,
    output logic        ev_overflow,
    output logic        bin_overflow,
    output logic        idle
);

    localparam int EVENTS = 8;

    function automatic logic earlier(input logic [43:0] first, input logic [43:0] second);
        return 1'((first - second) >> 43);
    endfunction

    // -----------------------------------------------------------------------
    // Gate geometry
    // ------------------------------------------------------------------------

    // window is the pile-up window W and also the decision distance from the
    // muon key, start_offset is W - gate_length.
    logic [43:0] length;
    logic [43:0] window;
    logic [43:0] start_offset;

    assign length = {{11{gate_length[32]}}, gate_length};
    assign window = gate_start[31] ? length : {{12{gate_end[31]}}, gate_end};
    assign start_offset = gate_start[31] ? 44'd0 : {12'd0, gate_start};

    // -----------------------------------------------------------------------
    // Stage 1: merge output
    // ------------------------------------------------------------------------

    logic        transfer;
    logic        is_muon;
    logic [43:0] key;
    logic [43:0] latest_key;
    logic [43:0] latest_end;
    logic [43:0] latest_decide;
    logic        latest_valid;
    logic [43:0] operand_low;
    logic [43:0] operand_high;
    logic [43:0] sum_low;
    logic [43:0] sum_high;
    logic        in_gate;
    logic        pile;
    logic        latest_passed;

    assign transfer = merge_valid & merge_ready;
    assign is_muon = !merge_side;
    assign key = merge_data[43:0];

    // One pair of adders serves both kinds of item. A muon forms its
    // decision time and gate end, a positron its offset from the latest
    // muon's gate start and from that gate's end.
    assign operand_low = is_muon ? window : ~latest_key;
    assign operand_high = is_muon ? length : ~latest_end;
    assign sum_low = key + operand_low + {43'd0, merge_side};
    assign sum_high = key + operand_high + {43'd0, merge_side};

    assign in_gate = latest_valid & !sum_low[43] & sum_high[43];
    assign pile = latest_valid & earlier(key, latest_decide);

    // The latest muon is dropped once the watermark passes its decision
    // time, when no later item can meet it. Kept longer, its modular
    // compares would turn over after 2^43 units (343 s).
    assign latest_passed = !earlier(merge_wm, latest_decide);

    always_ff @(posedge clk) begin
        if (transfer & is_muon) begin
            latest_key <= key;
            latest_end <= sum_high;
            latest_decide <= sum_low;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latest_valid <= 1'b0;
        end else if (run_start) begin
            latest_valid <= 1'b0;
        end else if (transfer & is_muon) begin
            latest_valid <= 1'b1;
        end else if (latest_passed) begin
            latest_valid <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Stage 2: classified item
    // ------------------------------------------------------------------------

    logic        stage2_valid;
    logic        stage2_muon;
    logic [43:0] stage2_value;
    logic        stage2_flag;
    logic [1:0]  stage2_channel;
    logic [43:0] stage2_wm;
    logic        stage2_eor;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_eor <= 1'b0;
            stage2_wm <= '0;
        end else if (run_start) begin
            stage2_valid <= 1'b0;
            stage2_eor <= 1'b0;
            stage2_wm <= START_WM;
        end else begin
            stage2_valid <= transfer;
            stage2_eor <= merge_eor;
            stage2_wm <= merge_wm;
        end
    end

    always_ff @(posedge clk) begin
        stage2_muon <= is_muon;
        stage2_value <= sum_low;
        stage2_flag <= is_muon ? pile : in_gate;
        stage2_channel <= merge_data[45:44];
    end

    // -----------------------------------------------------------------------
    // Stage 3: bin
    // ------------------------------------------------------------------------

    logic [31:0] shifted;
    logic        bin_high;
    logic        stage3_valid;
    logic        stage3_muon;
    logic [43:0] stage3_value;
    logic        stage3_flag;
    logic [43:0] stage3_wm;
    logic        stage3_eor;

    // An offset inside the gate is below gate_length, which fits 32 bits
    assign shifted = stage2_value[31:0] >> bin_shift;
    assign bin_high = |shifted[31:11];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
            stage3_eor <= 1'b0;
            stage3_wm <= '0;
            bin_overflow <= 1'b0;
        end else if (run_start) begin
            stage3_valid <= 1'b0;
            stage3_eor <= 1'b0;
            stage3_wm <= START_WM;
            bin_overflow <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
            stage3_eor <= stage2_eor;
            stage3_wm <= stage2_wm;
            bin_overflow <= stage2_valid & !stage2_muon & stage2_flag & bin_high;
        end
    end

    always_ff @(posedge clk) begin
        stage3_muon <= stage2_muon;
        stage3_flag <= stage2_muon ? stage2_flag : (stage2_flag & !bin_high);
        stage3_value <= stage2_muon ? stage2_value : {31'd0, stage2_channel, shifted[10:0]};
    end

    // -----------------------------------------------------------------------
    // Dropped muons
    // ------------------------------------------------------------------------

    // A muon dropped at the full muon FIFO sets drop_flag and drop_armed.
    // drop_armed falls when the next muon is taken into the FIFO, and
    // drop_flag once that muon has left the merge and the first
    // classification stage, that is when no muon waits in the FIFO, in the
    // merge's head buffer or output register, or in stage 2. Every muon
    // pushed while drop_flag is set is marked for pile-up, which vetoes its
    // own event and the pending event before it, so the events on both
    // sides of a dropped muon are vetoed. The mark is held off in the test
    // modes.
    logic drop_armed;
    logic drop_flag;
    logic drop_clear;
    logic drop_mark;

    assign drop_clear = !drop_armed & !muon_waiting & !(merge_valid & !merge_side)
                      & !(stage2_valid & stage2_muon);
    assign drop_mark = drop_flag & !test_mode;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_armed <= 1'b0;
            drop_flag <= 1'b0;
        end else if (run_start) begin
            drop_armed <= 1'b0;
            drop_flag <= 1'b0;
        end else begin
            drop_armed <= muon_dropped | (drop_armed & !muon_offered);
            drop_flag <= muon_dropped | (drop_flag & !drop_clear);
        end
    end

    // -----------------------------------------------------------------------
    // Ring write and event push
    // ------------------------------------------------------------------------

    logic        push;
    logic        want_write;
    logic        mark_overflow;
    logic        latest_vetoed;
    logic [12:0] latest_start;
    logic [12:0] push_start;
    logic        push_pile;

    // A marked event writes no entries and piles up the event before it, but
    // keeps the entries before its own start, since that event may already
    // be decided
    assign push_pile = stage3_flag | drop_mark;

    // Entries of an event that is already vetoed are not written
    assign push = stage3_valid & stage3_muon;
    assign want_write = stage3_valid & !stage3_muon & stage3_flag & !latest_vetoed;
    assign write_valid = want_write & !ring_full;
    assign mark_overflow = want_write & ring_full;
    assign write_entry = stage3_value[12:0];

    // When the latest event is vetoed, for overflow or by a muon that piles
    // it up, the write pointer goes back to its first entry. Its entries
    // would otherwise hold the ring until its release, which waits for the
    // decision step and an idle reader, and could veto the next event too.
    assign push_start = stage3_flag ? latest_start : write_pointer;
    assign rewind_valid = mark_overflow | (push & stage3_flag);
    assign rewind_pointer = latest_start;

    always_ff @(posedge clk) begin
        if (push) begin
            latest_start <= push_start;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latest_vetoed <= 1'b0;
        end else if (run_start) begin
            latest_vetoed <= 1'b0;
        end else if (push) begin
            latest_vetoed <= push_pile;
        end else if (mark_overflow) begin
            latest_vetoed <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Pending-event queue
    // ------------------------------------------------------------------------

    // Entry 0 is the oldest event. A pile-up flag marks a muon closer than W
    // to the one before it, so an event is piled up when its own flag or the
    // flag of the next entry is set.
    logic [EVENTS-1:0][43:0] event_decide;
    logic [EVENTS-1:0][12:0] event_start;
    logic [EVENTS-1:0]       event_pile;
    logic [EVENTS-1:0]       event_overflow;
    logic [3:0]              event_count;
    logic [3:0]              reserved;
    logic [3:0]              reserved_next;
    logic                    pop;
    logic [3:0]              push_slot;
    logic [3:0]              tail_slot;

    logic [EVENTS-1:0][43:0] next_decide;
    logic [EVENTS-1:0][12:0] next_start;
    logic [EVENTS-1:0]       next_pile;
    logic [EVENTS-1:0]       next_overflow;

    assign push_slot = event_count - {3'd0, pop};
    assign tail_slot = push_slot - 4'd1;

    always_comb begin
        next_decide = event_decide;
        next_start = event_start;
        next_pile = event_pile;
        next_overflow = event_overflow;
        if (pop) begin
            for (int slot = 0; slot < EVENTS - 1; slot++) begin
                next_decide[slot] = event_decide[slot + 1];
                next_start[slot] = event_start[slot + 1];
                next_pile[slot] = event_pile[slot + 1];
                next_overflow[slot] = event_overflow[slot + 1];
            end
        end
        for (int slot = 0; slot < EVENTS; slot++) begin
            if (mark_overflow && tail_slot == 4'(slot)) begin
                next_overflow[slot] = 1'b1;
            end
            if (push && push_slot == 4'(slot)) begin
                next_decide[slot] = stage3_value;
                next_start[slot] = push_start;
                next_pile[slot] = push_pile;
                next_overflow[slot] = 1'b0;
            end
        end
    end

    // Decision and start times move only with a push or a pop
    logic queue_clk;

    clock_gate u_queue_gate (
        .clk       (clk),
        .enable    (push | pop),
        .scan_en   (scan_en),
        .gclk      (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        event_decide <= next_decide;
        event_start <= next_start;
    end

    // A muon reserves its slot when it leaves the merge, so the merge is
    // held while the queue and the muons in flight fill all eight.
    assign reserved_next = reserved + {3'd0, transfer & is_muon} - {3'd0, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_pile <= '0;
            event_overflow <= '0;
            event_count <= '0;
            reserved <= '0;
            merge_ready <= 1'b0;
        end else if (run_start) begin
            event_pile <= '0;
            event_overflow <= '0;
            event_count <= '0;
            reserved <= '0;
            merge_ready <= 1'b1;
        end else begin
            event_pile <= next_pile;
            event_overflow <= next_overflow;
            event_count <= event_count + {3'd0, push} - {3'd0, pop};
            reserved <= reserved_next;
            merge_ready <= reserved_next < 4'(EVENTS);
        end
    end

    // -----------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    // The readiness of the oldest event is registered, so it is judged one
    // cycle later and never in the cycle after a pop, when entry 0 changes.
    logic        pile_now;
    logic        window_passed;
    logic        candidate;
    logic        decide_ready;
    logic        decide_pile;
    logic        decide_late;
    logic [43:0] tail_limit;
    logic        final_seen;

    assign pile_now = event_pile[0] | ((event_count > 4'd1) & event_pile[1]);
    assign window_passed = stage3_eor | !earlier(stage3_wm, event_decide[0]);
    assign candidate = (event_count != 4'd0) & !pop & (pile_now | window_passed);

    // tail_limit is T_last + W - gate_length, so an event whose gate end is
    // later than T_last has its decision time later than tail_limit.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_limit <= '0;
            final_seen <= 1'b0;
        end else if (run_start) begin
            tail_limit <= '0;
            final_seen <= 1'b0;
        end else begin
            tail_limit <= muon_wm + start_offset;
            final_seen <= muon_eor;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decide_ready <= 1'b0;
            decide_pile <= 1'b0;
            decide_late <= 1'b0;
        end else if (run_start) begin
            decide_ready <= 1'b0;
            decide_pile <= 1'b0;
            decide_late <= 1'b0;
        end else begin
            decide_ready <= candidate;
            decide_pile <= pile_now;
            decide_late <= final_seen & earlier(tail_limit, event_decide[0]);
        end
    end

    assign pop = decide_ready & reader_idle;
    assign release_valid = pop;
    assign release_accept = !(decide_pile | decide_late | event_overflow[0]);
    assign release_end = (event_count > 4'd1) ? event_start[1] : write_pointer;

    // -----------------------------------------------------------------------
    // Event counts and status
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_accepted <= 1'b0;
            ev_pileup <= 1'b0;
            ev_eor <= 1'b0;
            ev_overflow <= 1'b0;
            idle <= 1'b0;
        end else if (run_start) begin
            ev_accepted <= 1'b0;
            ev_pileup <= 1'b0;
            ev_eor <= 1'b0;
            ev_overflow <= 1'b0;
            idle <= 1'b0;
        end else begin
            ev_accepted <= pop & release_accept;
            ev_pileup <= pop & decide_pile;
            ev_eor <= pop & !decide_pile & decide_late;
            ev_overflow <= pop & !decide_pile & !decide_late & event_overflow[0];
            idle <= stage3_eor & (event_count == 4'd0) & (reserved == 4'd0);
        end
    end

    // -----------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    logic [2:0]  last_slot;
    logic [43:0] last_decide;
    assign last_slot = 3'(event_count - 4'd1);
    assign last_decide = event_decide[last_slot];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            assert (!push || event_count == 4'd0 || !earlier(stage3_value, last_decide))
                else $error("gate_events: events would be decided out of order");
            assert (!(push && !pop && event_count == 4'(EVENTS)))
                else $error("gate_events: push into a full queue");
            assert (event_count <= reserved && reserved <= 4'(EVENTS))
                else $error("gate_events: reservation count broken");
            assert (!want_write || event_count != 4'd0)
                else $error("gate_events: write with no pending event");
            assert (!transfer || is_muon || !latest_valid || !earlier(key, latest_key))
                else $error("gate_events: positron merged before its muon");
        end
    end

endmodule
