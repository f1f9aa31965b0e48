// ============================================================================
// mbist_tb.sv
// March C- controller with ten SRAM wrappers
// ============================================================================

module mbist_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // +fault_mem=N     the macro model of u_memN holds a stuck cell, and the
    //                  BIST must report exactly that macro

    localparam real PERIOD     = 8.333;
    localparam int  OPERATIONS = 2 * 10 * 512;
    localparam int  SEQUENCING = 32;

    logic             clk;
    logic             rst_n;
    logic             test_mode;
    logic             scan_shift;
    logic             start;
    logic             active;
    logic             done;

    logic             men;
    logic             wen;
    logic             ren;
    logic [8:0]       addr;
    logic [63:0]      din;
    logic [63:0]      bm;
    logic [9:0][63:0] dout;
    logic [9:0]       fail;

    logic             bist_en;
    logic             bist_men;
    logic             bist_wen;
    logic             bist_ren;
    logic [8:0]       bist_addr;
    logic             bist_wdata_even;
    logic             bist_wdata_odd;
    logic             bist_check;
    logic             bist_expect_even;
    logic             bist_expect_odd;
    logic             bist_clear;

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2.0) clk = ~clk;
    end

    mbist_ctrl u_mbist (.*);

    // Wrappers are named by macro index, as the fault plusarg expects
    sram_512x64 u_mem0 (.*, .dout (dout[0]), .bist_fail (fail[0]));
    sram_512x64 u_mem1 (.*, .dout (dout[1]), .bist_fail (fail[1]));
    sram_512x64 u_mem2 (.*, .dout (dout[2]), .bist_fail (fail[2]));
    sram_512x64 u_mem3 (.*, .dout (dout[3]), .bist_fail (fail[3]));
    sram_512x64 u_mem4 (.*, .dout (dout[4]), .bist_fail (fail[4]));
    sram_512x64 u_mem5 (.*, .dout (dout[5]), .bist_fail (fail[5]));
    sram_512x64 u_mem6 (.*, .dout (dout[6]), .bist_fail (fail[6]));
    sram_512x64 u_mem7 (.*, .dout (dout[7]), .bist_fail (fail[7]));
    sram_512x64 u_mem8 (.*, .dout (dout[8]), .bist_fail (fail[8]));
    sram_512x64 u_mem9 (.*, .dout (dout[9]), .bist_fail (fail[9]));

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    // The testbench drives and samples at the falling edge
    int errors;
    int monitor_errors;
    int reads;
    int writes;
    int checks;
    int patterns [4];

    always @(posedge clk) begin
        if (bist_men && bist_ren) begin
            reads <= reads + 1;
        end
        if (bist_men && bist_wen) begin
            writes <= writes + 1;
            patterns[{bist_wdata_odd, bist_wdata_even}] <= patterns[{bist_wdata_odd, bist_wdata_even}] + 1;
        end
        if (bist_check) begin
            checks <= checks + 1;
        end
        if (bist_men && !bist_en) begin
            $error("BIST enable without A_BIST_EN");
            monitor_errors <= monitor_errors + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Tasks
    // ------------------------------------------------------------------------

    task automatic run_bist(output int length);
        start = 1'b1;
        @(negedge clk);
        start  = 1'b0;
        length = 0;
        do begin
            @(negedge clk);
            length++;
            if (!active && !done) begin
                $error("active low before done after %0d cycles", length);
                errors++;
            end
        end while (!done && length < 20000);
        if (!done) begin
            $error("BIST did not finish");
            errors++;
        end
        @(negedge clk);
        if (active) begin
            $error("active still high a cycle after done");
            errors++;
        end
    endtask

    initial begin
        int          length;
        int          fault_index;
        logic [9:0]  expected;

        errors         = 0;
        monitor_errors = 0;
        reads      = 0;
        writes     = 0;
        checks     = 0;
        patterns   = '{default: 0};
        rst_n      = 1'b0;
        test_mode  = 1'b0;
        scan_shift = 1'b0;
        start      = 1'b0;
        men        = 1'b0;
        wen        = 1'b0;
        ren        = 1'b0;
        addr       = 9'd0;
        din        = 64'd0;
        bm         = 64'd0;

        expected = 10'd0;
        if ($value$plusargs("fault_mem=%d", fault_index)) begin
            expected = 10'd1 << fault_index;
        end

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        if (active || done || fail !== 10'd0) begin
            $error("not idle after reset");
            errors++;
        end

        // First BIST
        run_bist(length);
        $display("BIST took %0d cycles: %0d reads, %0d writes, %0d checks, fail %b",
                 length, reads, writes, checks, fail);
        if (length > OPERATIONS + SEQUENCING) begin
            $error("BIST took %0d cycles, limit %0d", length, OPERATIONS + SEQUENCING);
            errors++;
        end
        if (reads != OPERATIONS / 2 || writes != OPERATIONS / 2 || checks != reads) begin
            $error("operation count wrong");
            errors++;
        end
        if (fail !== expected) begin
            $error("fail %b, expected %b", fail, expected);
            errors++;
        end

        // The last operation reads word 511 against checkerboard 0
        for (int index = 0; index < 10; index++) begin
            if (!expected[index] && dout[index] !== {32{2'b01}}) begin
                $error("u_mem%0d output %h after the BIST", index, dout[index]);
                errors++;
            end
        end

        // Writes by {odd, even} bit: solid 0, checkerboard 0 (0x5555...),
        // checkerboard 1 (0xAAAA...) and solid 1
        if (patterns[0] != 1536 || patterns[1] != 1536
                || patterns[2] != 1024 || patterns[3] != 1024) begin
            $error("write patterns %p, expected 1536, 1536, 1024, 1024", patterns);
            errors++;
        end

        // done stays until the next start, which clears it and the fail bits
        repeat (20) @(negedge clk);
        if (!done || fail !== expected) begin
            $error("done or fail not held");
            errors++;
        end
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (2) @(negedge clk);
        if (done || !active || fail !== 10'd0) begin
            $error("a new start did not clear done and fail");
            errors++;
        end
        while (!done) begin
            @(negedge clk);
        end
        if (fail !== expected) begin
            $error("second BIST: fail %b, expected %b", fail, expected);
            errors++;
        end

        // Port select and enables in test mode
        test_mode = 1'b1;
        scan_shift = 1'b1;
        men = 1'b1;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (8) @(negedge clk);
        if (u_mem3.u_macro.A_BIST_EN !== 1'b0 || u_mem3.u_macro.A_MEN !== 1'b0
                || u_mem3.u_macro.A_BIST_MEN !== 1'b0) begin
            $error("test_mode or scan_shift does not hold the macro pins low");
            errors++;
        end

        errors = errors + monitor_errors;
        $display("mbist_tb: %0d errors", errors);
        if (errors == 0) begin
            $display("mbist_tb PASS");
        end else begin
            $error("mbist_tb FAIL");
        end
        $finish;
    end

    initial begin
        #(PERIOD * 100_000);
        $error("mbist_tb time-out");
        $finish;
    end

endmodule
