// ============================================================================
// sram_macro_model.sv
// Behavioral model of the 512 x 64 single-port SRAM
// ============================================================================

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    // ------------------------------------------------------------------------
    // Options
    // ------------------------------------------------------------------------

    // +fault_mem=N       the instance whose path holds u_mem<N> gets a cell
    //                    stuck at 1 (+fault_word, +fault_bit, default 300, 17)
    // +fault_mems=LIST   the same cell, in the macro named by digit k of LIST
    //                    during the k-th BIST, counted by rises of A_BIST_EN
    // +sram_init_x       start with unknown content instead of random words
    // +sram_fill=HEX     start with every word set to HEX
    logic [63:0] memory [0:511];
    logic        fault_active;
    string       fault_order;
    int          bist_count;
    int          fault_word;
    int          fault_bit;

    function automatic bit path_names_macro(string path, int index);
        string key;
        int    last;
        byte   next;
        key = $sformatf("u_mem%0d", index);
        for (int start = 0; start + key.len() <= path.len(); start++) begin
            last = start + key.len() - 1;
            if (path.substr(start, last) == key) begin
                if (last + 1 == path.len()) begin
                    return 1'b1;
                end
                next = path.getc(last + 1);
                if (next < "0" || next > "9") begin
                    return 1'b1;
                end
            end
        end
        return 1'b0;
    endfunction

    task automatic apply_fault();
        if (fault_active) begin
            memory[fault_word][fault_bit] = 1'b1;
        end
    endtask

    initial begin
        int          fault_index;
        logic [63:0] fill;

        fault_active = 1'b0;
        fault_order  = "";
        bist_count   = 0;
        fault_word   = 300;
        fault_bit    = 17;
        if ($value$plusargs("fault_mem=%d", fault_index)) begin
            fault_active = path_names_macro($sformatf("%m"), fault_index);
        end
        void'($value$plusargs("fault_mems=%s", fault_order));
        void'($value$plusargs("fault_word=%d", fault_word));
        void'($value$plusargs("fault_bit=%d", fault_bit));
        if (fault_active) begin
            $display("%m: cell %0d of word %0d stuck at 1", fault_bit, fault_word);
        end

        for (int word = 0; word < 512; word++) begin
            if ($test$plusargs("sram_init_x")) begin
                memory[word] = 'x;
            end else if ($value$plusargs("sram_fill=%h", fill)) begin
                memory[word] = fill;
            end else begin
                memory[word] = {$urandom, $urandom};
            end
        end
        apply_fault();
        A_DOUT = 'x;
    end

    // ------------------------------------------------------------------------
    // Access
    // ------------------------------------------------------------------------

    // One access at the rising edge of the selected port's clock. A_DOUT is
    // updated after the edge, so a register on the same clock still takes the
    // previous word. A plain write leaves A_DOUT as it was. A write-through drives the written bits
    // and leaves the masked ones unknown, which the datasheet does not give.
    task automatic access(input logic        port_men,
                          input logic        port_wen,
                          input logic        port_ren,
                          input logic [8:0]  port_addr,
                          input logic [63:0] port_din,
                          input logic [63:0] port_bm);
        logic [63:0] through;
        if (port_men === 1'b0) begin
            return;
        end
        if ($isunknown({port_men, port_wen, port_ren}) || $isunknown(port_addr)) begin
            $warning("%m: unknown control or address on an enabled port");
            A_DOUT <= 'x;
            if (port_wen !== 1'b0) begin
                if ($isunknown(port_addr)) begin
                    for (int word = 0; word < 512; word++) begin
                        memory[word] = 'x;
                    end
                end else begin
                    memory[port_addr] = 'x;
                end
            end
            return;
        end
        if (port_wen) begin
            for (int position = 0; position < 64; position++) begin
                if (port_bm[position] === 1'b1) begin
                    memory[port_addr][position] = port_din[position];
                end else if (port_bm[position] !== 1'b0) begin
                    memory[port_addr][position] = 1'bx;
                end
            end
            apply_fault();
        end
        if (port_ren && port_wen) begin
            for (int position = 0; position < 64; position++) begin
                through[position] = (port_bm[position] === 1'b1) ? memory[port_addr][position] : 1'bx;
            end
            A_DOUT <= through;
        end else if (port_ren) begin
            A_DOUT <= memory[port_addr];
        end
    endtask

    // Fault of each BIST in a +fault_mems list. A BIST is counted where
    // A_BIST_EN rises from a level known to be low, so that its level at
    // power-up, which the first clk edge of the reset clears, is not taken
    // for one.
    bit bist_enable_low = 1'b0;

    always @(posedge A_CLK) begin
        if (A_BIST_EN === 1'b1 && bist_enable_low && fault_order.len() > 0) begin
            fault_active = bist_count < fault_order.len()
                        && path_names_macro($sformatf("%m"), fault_order.getc(bist_count) - "0");
            if (fault_active) begin
                $display("%m: cell %0d of word %0d stuck at 1 in BIST %0d", fault_bit, fault_word,
                         bist_count);
            end
            apply_fault();
            bist_count++;
        end
        bist_enable_low <= A_BIST_EN === 1'b0;
    end

    // Both clock pins are taken as one clock, so the port is chosen by the
    // A_BIST_EN level at the edge of A_CLK.
    always @(posedge A_CLK) begin
        if (A_BIST_EN === 1'b1) begin
            access(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
        end else if (A_BIST_EN === 1'b0) begin
            access(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
        end else if (A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0) begin
            access(1'bx, 1'bx, 1'bx, 'x, 'x, 'x);
        end
    end

    // ------------------------------------------------------------------------
    // Rules
    // ------------------------------------------------------------------------

    // No operation is allowed in the cycle before and the cycle after a
    // change of A_BIST_EN. The rule is checked one edge late, over the edges
    // on either side of the change and the one after. It is judged from the
    // first edge with a known select and both enables low, once reset has
    // acted, so that a random start state of two-state simulation, which the
    // reset clears only at the first edge, is not taken for an access.
    logic [1:0] select_history;
    logic [1:0] enable_history;
    logic       enable_now;
    bit         first_seen;
    int         idle_edges;
    bit         delay_warned;

    initial begin
        select_history = 2'bxx;
        enable_history = 2'b00;
        first_seen     = 1'b0;
        idle_edges     = 0;
        delay_warned   = 1'b0;
    end

    assign enable_now = A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0;

    always @(posedge A_CLK) begin
        if (!first_seen && A_BIST_EN !== 1'b0) begin
            $display("%m: A_BIST_EN is %b at the first clock edge", A_BIST_EN);
        end
        first_seen <= 1'b1;
        select_history <= {select_history[0], A_BIST_EN};
        enable_history <= {enable_history[0], enable_now};
        if (idle_edges > 0 || (!$isunknown(A_BIST_EN) && !enable_now)) begin
            if (idle_edges < 2) begin
                idle_edges <= idle_edges + 1;
            end
        end
        if (idle_edges == 2 && !$isunknown(select_history) && select_history[1] != select_history[0]
                && {enable_history, enable_now} != 3'b000) begin
            $error("%m: memory enabled next to a change of A_BIST_EN");
        end
        if (A_BIST_CLK !== A_CLK) begin
            $warning("%m: A_BIST_CLK differs from A_CLK, which this model does not support");
        end
        if (A_DLY !== 1'b1 && !delay_warned) begin
            $warning("%m: A_DLY is not tied to 1");
            delay_warned <= 1'b1;
        end
    end

endmodule
