// ============================================================================
// sort_fifo.sv
// Hit FIFO with registered output stream
// ============================================================================

module sort_fifo #(
    parameter int          DEPTH = 8,
    parameter logic [43:0] START_WM = 44'hFFF_FFFF_FF00
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        run_start,

    input  logic        in_valid,
    input  logic [43:0] in_ts,
    input  logic [43:0] in_wm,
    input  logic        in_eor,
    output logic        in_lost,
    output logic        in_drop,

    output logic        out_valid,
    output logic [43:0] out_ts,
    output logic [43:0] out_wm,
    output logic        out_eor,
    input  logic        out_ready
);

    // The output register holds the oldest hit, so the array keeps DEPTH - 1
    localparam int STORE = DEPTH - 1;
    localparam int POINTER_WIDTH = (STORE > 1) ? $clog2(STORE) : 1;
    localparam int COUNT_WIDTH = $clog2(STORE + 1);

    logic [STORE-1:0][43:0]   store_ts;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [COUNT_WIDTH-1:0]   store_count;

    logic        transfer;
    logic        store_empty;
    logic        store_full;
    logic        load_output;
    logic        load_from_store;
    logic        bypass;
    logic        store_write;
    logic        valid_next;
    logic [43:0] stored_head;
    logic [43:0] ts_next;

    function automatic logic earlier(input logic [43:0] first, input logic [43:0] second);
        return 1'((first - second) >> 43);
    endfunction

    // -----------------------------------------------------------------------
    // Output register and array control
    // ------------------------------------------------------------------------

    assign transfer = out_valid & out_ready;
    assign store_empty = (store_count == '0);
    assign store_full = (store_count == COUNT_WIDTH'(STORE));

    assign load_output = !out_valid | transfer;
    assign load_from_store = load_output & !store_empty;
    assign bypass = load_output & store_empty & in_valid;
    assign store_write = in_valid & !bypass & (!store_full | load_from_store);

    assign valid_next = load_output ? (!store_empty | in_valid) : 1'b1;

    // A hit offered to a full FIFO is dropped in this cycle
    assign in_drop = in_valid & !bypass & !store_write;

    // Read by comparison so that no index can pass the end of the array
    always_comb begin
        stored_head = '0;
        for (int entry = 0; entry < STORE; entry++) begin
            if (read_pointer == POINTER_WIDTH'(entry)) begin
                stored_head = store_ts[entry];
            end
        end
    end

    always_comb begin
        ts_next = out_ts;
        if (load_from_store) begin
            ts_next = stored_head;
        end else if (bypass) begin
            ts_next = in_ts;
        end
    end

    // -----------------------------------------------------------------------
    // Storage array
    // ------------------------------------------------------------------------

    // The array and the output timestamp change only with a write or a
    // load of the output register
    logic data_clk;

    clock_gate u_data_gate (
        .clk       (clk),
        .enable    (store_write | load_from_store | bypass),
        .scan_en   (scan_en),
        .gclk      (data_clk)
    );

    always_ff @(posedge data_clk) begin
        if (store_write) begin
            store_ts[write_pointer] <= in_ts;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            store_count <= '0;
        end else if (run_start) begin
            write_pointer <= '0;
            read_pointer <= '0;
            store_count <= '0;
        end else begin
            if (store_write) begin
                write_pointer <= (write_pointer == POINTER_WIDTH'(STORE - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (load_from_store) begin
                read_pointer <= (read_pointer == POINTER_WIDTH'(STORE - 1)) ? '0 : read_pointer + 1'b1;
            end
            if (store_write & !load_from_store) begin
                store_count <= store_count + 1'b1;
            end else if (!store_write & load_from_store) begin
                store_count <= store_count - 1'b1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Output stream
    // ------------------------------------------------------------------------

    // While a hit is held its timestamp is the watermark, because hits of
    // one channel arrive in time order. In the run_start cycle the input
    // still shows the previous run's watermark, so the restart value of a
    // channel is loaded instead.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_wm <= '0;
            out_eor <= 1'b0;
            in_lost <= 1'b0;
        end else if (run_start) begin
            out_valid <= 1'b0;
            out_wm <= START_WM;
            out_eor <= 1'b0;
            in_lost <= 1'b0;
        end else begin
            out_valid <= valid_next;
            out_wm <= valid_next ? ts_next : in_wm;
            out_eor <= in_eor & !valid_next;
            in_lost <= in_drop;
        end
    end

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_ts <= '0;
        end else if (!run_start) begin
            out_ts <= ts_next;
        end
    end

    // -----------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            assert (!in_valid || (!earlier(in_ts, in_wm) && !in_eor))
                else $error("sort_fifo: input hit earlier than its watermark or beside eor");
            assert (!(store_write && store_full && !load_from_store))
                else $error("sort_fifo: write into a full array");
        end
    end

endmodule
