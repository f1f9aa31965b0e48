// ============================================================================
// hist_tile.sv
// Histogram channel tile: two banks and update pipeline
// ============================================================================

module hist_tile #(
    parameter int TILE = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_shift,

    input  logic        issue_hit,
    input  logic        issue_lookup,
    input  logic [10:0] issue_bin,
    input  logic        clear_write,
    input  logic [8:0]  clear_addr,

    output logic [31:0] count,
    output logic        lookup_done,
    output logic        hit_written,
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
    output logic [1:0]  bist_fail
);

    // ------------------------------------------------------------------------
    // Pipeline tags
    // ------------------------------------------------------------------------

    // access: read at the macro pins (cycle k)
    // load:   word arrives in the output register (k+1)
    // update: select and increment (k+2)
    // write:  write at the macro pins (k+3)
    logic       access_hit;
    logic       access_lookup;
    logic       access_bank;
    logic       access_half;
    logic [8:0] access_word;

    logic       load_hit;
    logic       load_lookup;
    logic       load_bank;
    logic       load_half;
    logic [8:0] load_word;
    logic       load_forward;

    logic       update_hit;
    logic       update_lookup;
    logic       update_bank;
    logic       update_half;
    logic [8:0] update_word;
    logic       update_forward;

    logic       write_hit;
    logic       write_lookup;

    logic       same_count;

    // The next hit on this tile reads its word one cycle before the previous
    // increment is written, so a hit on the same count takes the value still
    // held in the write data register. A hit on the other half of the word
    // needs no forwarding, because the bit mask leaves that half untouched.
    assign same_count = access_hit
                     && update_hit
                     && access_bank == update_bank
                     && access_half == update_half
                     && access_word == update_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_hit     <= 1'b0;
            access_lookup  <= 1'b0;
            load_hit       <= 1'b0;
            load_lookup    <= 1'b0;
            load_forward   <= 1'b0;
            update_hit     <= 1'b0;
            update_lookup  <= 1'b0;
            update_forward <= 1'b0;
            write_hit      <= 1'b0;
            write_lookup   <= 1'b0;
        end else begin
            access_hit     <= issue_hit;
            access_lookup  <= issue_lookup;
            load_hit       <= access_hit;
            load_lookup    <= access_lookup;
            load_forward   <= same_count;
            update_hit     <= load_hit;
            update_lookup  <= load_lookup;
            update_forward <= load_forward;
            write_hit      <= update_hit;
            write_lookup   <= update_lookup;
        end
    end

    // Address clock
    // The address tags and both bank addresses load only while a request or
    // a clear is in the pipeline
    logic address_clk;

    clock_gate u_address_gate (
        .clk       (clk),
        .enable    (issue_hit || issue_lookup || access_hit || access_lookup
                    || load_hit || load_lookup || update_hit || clear_write),
        .scan_en   (scan_shift),
        .gclk      (address_clk)
    );

    // Tags move only with a request, so each tile keeps its own copy
    always_ff @(posedge address_clk) begin
        if (issue_hit || issue_lookup) begin
            access_bank <= issue_bin[0];
            access_half <= issue_bin[1];
            access_word <= issue_bin[10:2];
        end
        if (access_hit || access_lookup) begin
            load_bank <= access_bank;
            load_half <= access_half;
            load_word <= access_word;
        end
        if (load_hit || load_lookup) begin
            update_bank <= load_bank;
            update_half <= load_half;
            update_word <= load_word;
        end
    end

    assign hit_written = write_hit;
    assign lookup_done = write_lookup;
    assign busy        = access_hit
                      || access_lookup
                      || load_hit
                      || load_lookup
                      || update_hit
                      || update_lookup
                      || write_hit
                      || write_lookup;

    // ------------------------------------------------------------------------
    // Increment
    // ------------------------------------------------------------------------

    logic [1:0][63:0] bank_dout;
    logic [63:0]      update_data;
    logic [31:0]      update_stored;
    logic [31:0]      update_base;
    logic [32:0]      update_sum;
    logic [31:0]      update_count;

    assign update_data   = update_bank ? bank_dout[1] : bank_dout[0];
    assign update_stored = update_half ? update_data[63:32] : update_data[31:0];
    assign update_base   = update_forward ? count : update_stored;
    assign update_sum    = {1'b0, update_base} + 33'd1;
    assign update_count  = update_sum[32] ? update_base : update_sum[31:0];

    // ------------------------------------------------------------------------
    // Macro input registers
    // ------------------------------------------------------------------------

    // Issue slots alternate, so a bank never has to take a read and a write
    // in the same cycle. Clear and lookup happen only while no hit is in
    // flight, which the assertions below hold to.
    logic [1:0]      bank_access;
    logic [1:0]      bank_write;
    logic [1:0]      bank_men;
    logic [1:0]      bank_wen;
    logic [1:0]      bank_ren;
    logic [1:0][8:0] bank_addr;
    logic            mask_low;
    logic            mask_high;

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            bank_access[bank] = (issue_hit || issue_lookup) && issue_bin[0] == bank[0];
            bank_write[bank]  = update_hit && update_bank == bank[0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_men <= 2'b00;
            bank_wen <= 2'b00;
            bank_ren <= 2'b00;
        end else begin
            bank_men <= bank_access | bank_write | {2{clear_write}};
            bank_wen <= bank_write | {2{clear_write}};
            bank_ren <= bank_access;
            assert ((bank_access & bank_write) == 2'b00);
            assert (!(clear_write && (issue_hit || issue_lookup || update_hit)));
            assert (!(issue_hit && issue_lookup));
        end
    end

    always_ff @(posedge address_clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            if (clear_write) begin
                bank_addr[bank] <= clear_addr;
            end else if (bank_write[bank]) begin
                bank_addr[bank] <= update_word;
            end else if (bank_access[bank]) begin
                bank_addr[bank] <= issue_bin[10:2];
            end
        end
    end

    // Write data and mask are shared by both banks. The count register also
    // returns a lookup and is the forwarding source.
    logic count_clk;

    clock_gate u_count_gate (
        .clk       (clk),
        .enable    (clear_write || update_hit || update_lookup),
        .scan_en   (scan_shift),
        .gclk      (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (clear_write) begin
            count     <= 32'd0;
            mask_low  <= 1'b1;
            mask_high <= 1'b1;
        end else if (update_hit) begin
            count     <= update_count;
            mask_low  <= ~update_half;
            mask_high <= update_half;
        end else if (update_lookup) begin
            count     <= update_stored;
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    // Every wrapper is named u_mem followed by its macro index, which the BIST
    // status and the testbench use, so the instance name is chosen per index.
    logic [63:0] bank_din;
    logic [63:0] bank_bm;

    assign bank_din = {count, count};
    assign bank_bm  = {{32{mask_high}}, {32{mask_low}}};

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        localparam int INDEX = 2 * TILE + bank;

        case (INDEX)
            0: begin : g_mem
                sram_512x64 u_mem0 (
                    .*,
                    .men       (bank_men[bank]),
                    .wen       (bank_wen[bank]),
                    .ren       (bank_ren[bank]),
                    .addr      (bank_addr[bank]),
                    .din       (bank_din),
                    .bm        (bank_bm),
                    .dout      (bank_dout[bank]),
                    .bist_fail (bist_fail[bank])
                );
            end
            1: begin : g_mem
                sram_512x64 u_mem1 (
                    .*,
                    .men       (bank_men[bank]),
                    .wen       (bank_wen[bank]),
                    .ren       (bank_ren[bank]),
                    .addr      (bank_addr[bank]),
                    .din       (bank_din),
                    .bm        (bank_bm),
                    .dout      (bank_dout[bank]),
                    .bist_fail (bist_fail[bank])
                );
            end
            2: begin : g_mem
                sram_512x64 u_mem2 (
                    .*,
                    .men       (bank_men[bank]),
                    .wen       (bank_wen[bank]),
                    .ren       (bank_ren[bank]),
                    .addr      (bank_addr[bank]),
                    .din       (bank_din),
                    .bm        (bank_bm),
                    .dout      (bank_dout[bank]),
                    .bist_fail (bist_fail[bank])
                );
            end
            3: begin : g_mem
                sram_512x64 u_mem3 (
                    .*,
                    .men       (bank_men[bank]),
                    .wen       (bank_wen[bank]),
                    .ren       (bank_ren[bank]),
                    .addr      (bank_addr[bank]),
                    .din       (bank_din),
                    .bm        (bank_bm),
                    .dout      (bank_dout[bank]),
                    .bist_fail (bist_fail[bank])
                );
            end
            4: begin : g_mem
                sram_512x64 u_mem4 (
                    .*,
                    .men       (bank_men[bank]),
                    .wen       (bank_wen[bank]),
                    .ren       (bank_ren[bank]),
                    .addr      (bank_addr[bank]),
                    .din       (bank_din),
                    .bm        (bank_bm),
                    .dout      (bank_dout[bank]),
                    .bist_fail (bist_fail[bank])
                );
            end
            5: begin : g_mem
                sram_512x64 u_mem5 (
                    .*,
                    .men       (bank_men[bank]),
                    .wen       (bank_wen[bank]),
                    .ren       (bank_ren[bank]),
                    .addr      (bank_addr[bank]),
                    .din       (bank_din),
                    .bm        (bank_bm),
                    .dout      (bank_dout[bank]),
                    .bist_fail (bist_fail[bank])
                );
            end
            6: begin : g_mem
                sram_512x64 u_mem6 (
                    .*,
                    .men       (bank_men[bank]),
                    .wen       (bank_wen[bank]),
                    .ren       (bank_ren[bank]),
                    .addr      (bank_addr[bank]),
                    .din       (bank_din),
                    .bm        (bank_bm),
                    .dout      (bank_dout[bank]),
                    .bist_fail (bist_fail[bank])
                );
            end
            7: begin : g_mem
                sram_512x64 u_mem7 (
                    .*,
                    .men       (bank_men[bank]),
                    .wen       (bank_wen[bank]),
                    .ren       (bank_ren[bank]),
                    .addr      (bank_addr[bank]),
                    .din       (bank_din),
                    .bm        (bank_bm),
                    .dout      (bank_dout[bank]),
                    .bist_fail (bist_fail[bank])
                );
            end
        endcase
    end

endmodule
