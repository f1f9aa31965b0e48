// ============================================================================
// hist_tb.sv
// Histogram unit testbench against a reference count array
// ============================================================================

module hist_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // +hits=N          random hits in the main run (default 20000)
    // +saturate        start from every count at 2^32 - 2 and skip the clear;
    //                  needs +sram_fill=fffffffefffffffe for the macro model

    localparam real         PERIOD    = 8.333;
    localparam logic [31:0] COUNT_MAX = 32'hFFFF_FFFF;

    logic        clk;
    logic        rst_n;
    logic        hit_valid;
    logic [1:0]  hit_ch;
    logic [10:0] hit_bin;
    logic        hit_ready;
    logic        hit_binned;
    logic        clear_start;
    logic        clear_busy;
    logic        rd_req;
    logic [1:0]  rd_ch;
    logic [10:0] rd_bin;
    logic        rd_valid;
    logic [31:0] rd_count;
    logic        busy;
    logic [7:0]  bist_fail;

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2.0) clk = ~clk;
    end

    histogram u_dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (1'b0),
        .scan_shift       (1'b0),
        .hit_valid        (hit_valid),
        .hit_ch           (hit_ch),
        .hit_bin          (hit_bin),
        .hit_ready        (hit_ready),
        .hit_binned       (hit_binned),
        .clear_start      (clear_start),
        .clear_busy       (clear_busy),
        .rd_req           (rd_req),
        .rd_ch            (rd_ch),
        .rd_bin           (rd_bin),
        .rd_valid         (rd_valid),
        .rd_count         (rd_count),
        .busy             (busy),
        .bist_en          (1'b0),
        .bist_men         (1'b0),
        .bist_wen         (1'b0),
        .bist_ren         (1'b0),
        .bist_addr        (9'd0),
        .bist_wdata_even  (1'b0),
        .bist_wdata_odd   (1'b0),
        .bist_check       (1'b0),
        .bist_expect_even (1'b0),
        .bist_expect_odd  (1'b0),
        .bist_clear       (1'b0),
        .bist_fail        (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Reference and monitors
    // ------------------------------------------------------------------------

    // The testbench drives and samples at the falling edge, so every input
    // is stable around the rising edge at which the unit takes it.
    logic [31:0] expected [4][2048];
    int          errors;
    int          monitor_errors;
    int          accepted;
    int          binned;
    int          slowest_read;
    longint      cycle;

    // An issue is internal, so it is seen as hit_binned five cycles later,
    // after the access, load, update and write stages and the pulse register.
    localparam int ISSUE_TO_BINNED = 5;

    bit          trace_on;
    bit          trace_slot     [$];
    bit          trace_offered  [$];
    bit          trace_accepted [$];
    bit          trace_binned   [$];

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (trace_on) begin
            trace_slot.push_back(u_dut.slot);
            trace_offered.push_back(hit_valid);
            trace_accepted.push_back(hit_valid && hit_ready);
            trace_binned.push_back(hit_binned);
        end
        if (hit_binned) begin
            binned <= binned + 1;
        end
        if (hit_valid && hit_ready) begin
            accepted <= accepted + 1;
            if (expected[hit_ch][hit_bin] != COUNT_MAX) begin
                expected[hit_ch][hit_bin] <= expected[hit_ch][hit_bin] + 32'd1;
            end
        end
        if (clear_busy && hit_ready) begin
            $error("hit_ready high during a clear");
            monitor_errors <= monitor_errors + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Tasks
    // ------------------------------------------------------------------------

    task automatic send_hit(input logic [1:0] channel, input logic [10:0] bin);
        hit_valid = 1'b1;
        hit_ch    = channel;
        hit_bin   = bin;
        while (!hit_ready) begin
            @(negedge clk);
        end
        @(negedge clk);
        hit_valid = 1'b0;
    endtask

    task automatic wait_idle();
        int timeout;
        timeout = 0;
        @(negedge clk);
        while (busy && timeout < 100) begin
            @(negedge clk);
            timeout++;
        end
        if (busy) begin
            $error("busy did not fall");
            errors++;
        end
    endtask

    task automatic read_bin(input logic [1:0] channel, input logic [10:0] bin,
                            output logic [31:0] value);
        int latency;
        rd_req = 1'b1;
        rd_ch  = channel;
        rd_bin = bin;
        @(negedge clk);
        rd_req  = 1'b0;
        latency = 1;
        while (!rd_valid && latency < 8) begin
            @(negedge clk);
            latency++;
        end
        if (!rd_valid) begin
            $error("no rd_valid within 8 cycles for channel %0d bin %0d", channel, bin);
            errors++;
        end
        value = rd_count;
        if (latency > slowest_read) begin
            slowest_read = latency;
        end
        @(negedge clk);
        if (rd_valid) begin
            $error("rd_valid longer than one cycle");
            errors++;
        end
    endtask

    task automatic check_bin(input logic [1:0] channel, input logic [10:0] bin);
        logic [31:0] value;
        read_bin(channel, bin, value);
        if (value !== expected[channel][bin]) begin
            $error("channel %0d bin %0d: read %h, expected %h",
                   channel, bin, value, expected[channel][bin]);
            errors++;
        end
    endtask

    task automatic check_all();
        for (int channel = 0; channel < 4; channel++) begin
            for (int bin = 0; bin < 2048; bin++) begin
                check_bin(channel[1:0], bin[10:0]);
            end
        end
    endtask

    task automatic clear();
        longint started;
        longint length;
        clear_start = 1'b1;
        started     = cycle;
        @(negedge clk);
        clear_start = 1'b0;
        if (!clear_busy) begin
            $error("clear_busy did not rise after clear_start");
            errors++;
        end
        while (clear_busy) begin
            @(negedge clk);
        end
        length = cycle - started - 1;
        $display("clear_busy held for %0d cycles", length);
        if (length < 512 || length > 520) begin
            $error("clear_busy length %0d outside 512 to 520 cycles", length);
            errors++;
        end
        for (int channel = 0; channel < 4; channel++) begin
            for (int bin = 0; bin < 2048; bin++) begin
                expected[channel][bin] = 32'd0;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // Hits cluster on a few words so that back-to-back hits on one count, on
    // the other half of a word and on the other bank all occur often.
    task automatic random_hits(input int count);
        logic [1:0]  channel;
        logic [10:0] bin;
        logic [10:0] hot;
        int          kind;
        int          gap;
        hot = 11'($urandom);
        for (int index = 0; index < count; index++) begin
            kind = $urandom_range(0, 9);
            channel = 2'($urandom);
            case (kind)
                0, 1:    bin = hot;
                2:       bin = hot ^ 11'd2;
                3:       bin = hot ^ 11'd1;
                4:       bin = hot ^ 11'd4;
                default: bin = 11'($urandom);
            endcase
            if (kind <= 4) begin
                channel = 2'(hot[1:0]);
            end
            if ($urandom_range(0, 99) == 0) begin
                hot = 11'($urandom);
            end
            send_hit(channel, bin);
            gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 4) : 0;
            repeat (gap) @(negedge clk);
        end
    endtask

    // Pauses of one to four cycles follow half of the hits, and half of the
    // pauses are stretched so that the next hit is offered in an issue slot,
    // as the ring reader does at an event boundary.
    task automatic paced_hits(input int count);
        logic [1:0]  channel;
        logic [10:0] bin;
        int          gap;
        channel = 2'd0;
        bin     = 11'd0;
        for (int index = 0; index < count; index++) begin
            if ($urandom_range(0, 3) != 0) begin
                channel = 2'($urandom);
                bin     = 11'($urandom);
            end
            send_hit(channel, bin);
            if ($urandom_range(0, 1) == 0) begin
                gap = $urandom_range(1, 4);
                repeat (gap) @(negedge clk);
                if ($urandom_range(0, 1) == 0 && !u_dut.slot) begin
                    @(negedge clk);
                end
            end
        end
    endtask

    // Every slot in which a hit is offered or already accepted must issue one
    task automatic check_slots(input int count);
        int pending;
        int waiting;
        int issued;
        int lost;
        int direct;
        bit issued_now;
        pending = 0;
        waiting = 0;
        issued  = 0;
        lost    = 0;
        direct  = 0;
        for (int index = 0; index < trace_slot.size(); index++) begin
            issued_now = index + ISSUE_TO_BINNED < trace_binned.size()
                      && trace_binned[index + ISSUE_TO_BINNED];
            if (issued_now && !trace_slot[index]) begin
                $error("paced cycle %0d: hit issued outside a slot", index);
                errors++;
            end
            if (trace_slot[index] && (pending > 0 || trace_offered[index])) begin
                waiting++;
                if (pending == 0) begin
                    direct++;
                end
                if (!issued_now) begin
                    lost++;
                    if (lost <= 5) begin
                        $error("paced cycle %0d: slot lost with %0d hits waiting", index,
                               pending + int'(trace_offered[index]));
                    end
                end
            end
            if (issued_now) begin
                issued++;
            end
            pending = pending + int'(trace_accepted[index]) - int'(issued_now);
            if (pending < 0) begin
                $error("paced cycle %0d: more hits issued than accepted", index);
                errors++;
                pending = 0;
            end
        end
        $display("paced: %0d hits, %0d slots with a hit waiting, %0d issued, %0d lost, %0d offered to an empty dispatcher",
                 count, waiting, issued, lost, direct);
        if (lost != 0 || issued != waiting) begin
            $error("paced: %0d of %0d slots with a hit waiting were lost", lost, waiting);
            errors++;
        end
        if (issued != count) begin
            $error("paced: %0d hits sent, %0d issued", count, issued);
            errors++;
        end
        if (direct == 0) begin
            $error("paced: no hit was offered to an empty dispatcher in a slot");
            errors++;
        end
    endtask

    task automatic paced_run(input int count);
        wait_idle();
        trace_slot.delete();
        trace_offered.delete();
        trace_accepted.delete();
        trace_binned.delete();
        trace_on = 1'b1;
        paced_hits(count);
        wait_idle();
        trace_on = 1'b0;
        check_slots(count);
    endtask

    task automatic throughput();
        longint started;
        longint length;
        started = cycle;
        for (int index = 0; index < 1000; index++) begin
            send_hit(2'(index), 11'(index * 7));
        end
        length = cycle - started;
        $display("1000 hits accepted in %0d cycles", length);
        if (length > 2001) begin
            $error("1000 hits took %0d cycles, more than two a hit", length);
            errors++;
        end
    endtask

    task automatic saturation();
        for (int channel = 0; channel < 4; channel++) begin
            for (int bin = 0; bin < 2048; bin++) begin
                expected[channel][bin] = COUNT_MAX - 32'd1;
            end
        end
        send_hit(2'd0, 11'd5);
        send_hit(2'd1, 11'd100);
        send_hit(2'd1, 11'd100);
        send_hit(2'd1, 11'd100);
        send_hit(2'd2, 11'd2047);
        repeat (3) @(negedge clk);
        send_hit(2'd2, 11'd2047);
        send_hit(2'd3, 11'd0);
        send_hit(2'd3, 11'd2);
        send_hit(2'd3, 11'd0);
        wait_idle();
        check_bin(2'd0, 11'd5);
        check_bin(2'd0, 11'd4);
        check_bin(2'd1, 11'd100);
        check_bin(2'd2, 11'd2047);
        check_bin(2'd3, 11'd0);
        check_bin(2'd3, 11'd2);
        check_bin(2'd3, 11'd1);
    endtask

    initial begin
        int hits;

        errors         = 0;
        monitor_errors = 0;
        accepted       = 0;
        binned         = 0;
        slowest_read   = 0;
        cycle          = 0;
        trace_on       = 1'b0;
        rst_n          = 1'b0;
        hit_valid      = 1'b0;
        hit_ch         = 2'd0;
        hit_bin        = 11'd0;
        clear_start    = 1'b0;
        rd_req         = 1'b0;
        rd_ch          = 2'd0;
        rd_bin         = 11'd0;
        hits           = 20000;
        void'($value$plusargs("hits=%d", hits));

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        if ($test$plusargs("saturate")) begin
            saturation();
        end else begin
            clear();
            check_bin(2'd0, 11'd0);
            check_bin(2'd3, 11'd2047);
            throughput();
            paced_run(4000);
            random_hits(hits);
            wait_idle();
            check_all();
            if (binned != accepted) begin
                $error("%0d hits accepted, %0d hit_binned pulses", accepted, binned);
                errors++;
            end
            clear();
            for (int index = 0; index < 64; index++) begin
                check_bin(2'($urandom), 11'($urandom));
            end
        end

        if (bist_fail !== 8'd0) begin
            $error("bist_fail %b outside BIST", bist_fail);
            errors++;
        end
        errors = errors + monitor_errors;
        $display("slowest readout took %0d cycles", slowest_read);
        $display("hist_tb: %0d hits accepted, %0d binned, %0d errors", accepted, binned, errors);
        if (errors == 0) begin
            $display("hist_tb PASS");
        end else begin
            $error("hist_tb FAIL");
        end
        $finish;
    end

    initial begin
        #(PERIOD * 2_000_000);
        $error("hist_tb time-out");
        $finish;
    end

endmodule
