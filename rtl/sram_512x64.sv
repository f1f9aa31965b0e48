// ============================================================================
// sram_512x64.sv
// SRAM macro wrapper with output register and BIST check
// ============================================================================

module sram_512x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_shift,

    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [8:0]  addr,
    input  logic [63:0] din,
    input  logic [63:0] bm,
    output logic [63:0] dout,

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
    output logic        bist_fail
);

    // ------------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------------

    // Both enables are held low in scan_shift so that shifting writes
    // nothing. The BIST port select is held at 0 in test_mode, where its
    // register would otherwise toggle with the scan data.
    logic        macro_men;
    logic        macro_bist_men;
    logic        macro_bist_en;
    logic [63:0] macro_dout;
    logic [63:0] bist_wdata;

    // Each hold is one kit gate, so that the scan enable tree reaches it
    // without an inverter that synthesis might share between the two
    sg13g2_nor2b_1 u_men_hold (
        .A   (scan_shift),
        .B_N (men),
        .Y   (macro_men)
    );

    sg13g2_nor2b_1 u_bist_men_hold (
        .A   (scan_shift),
        .B_N (bist_men),
        .Y   (macro_bist_men)
    );

    assign macro_bist_en  = bist_en & ~test_mode;
    assign bist_wdata     = {32{bist_wdata_odd, bist_wdata_even}};

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (macro_bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   ({64{1'b1}})
    );

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // The clock-to-output of the macro leaves about 1 ns of the period, so
    // A_DOUT goes straight into these flip-flops with no logic in between.
    // They carry no reset because nothing reads them before a read. A_DOUT
    // changes only after an access, so they take a clock edge only in the
    // cycle after one, on either port. The enables are taken ahead of the
    // scan shift hold, so that a capture edge loads the register only where
    // the loaded access_q is high.
    logic access_q;
    logic dout_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_q <= 1'b0;
        end else begin
            access_q <= men | bist_men;
        end
    end

    clock_gate u_dout_gate (
        .clk       (clk),
        .enable    (access_q),
        .scan_en   (scan_shift),
        .gclk      (dout_clk)
    );

    always_ff @(posedge dout_clk) begin
        dout <= macro_dout;
    end

    // ------------------------------------------------------------------------
    // BIST compare
    // ------------------------------------------------------------------------

    logic       check_read;
    logic       check_output;
    logic [1:0] expect_read;
    logic [1:0] expect_output;
    logic       mismatch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_read    <= 1'b0;
            check_output  <= 1'b0;
            expect_read   <= 2'b00;
            expect_output <= 2'b00;
        end else begin
            check_read    <= bist_check;
            check_output  <= check_read;
            expect_read   <= {bist_expect_odd, bist_expect_even};
            expect_output <= expect_read;
        end
    end

    assign mismatch = check_output && (dout != {32{expect_output}});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
