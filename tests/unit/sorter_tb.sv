// ============================================================================
// sorter_tb.sv
// Merge sorter order, completeness and throughput test
// ============================================================================

module sorter_tb;

    localparam int DEPTH = 8;
    localparam logic [43:0] SAMPLE_STEP = 44'd213;
    localparam logic [43:0] START_WM = 44'hFFF_FFFF_FF00;

    logic             clk;
    logic             rst_n;
    logic             run_start;
    logic [3:0]       in_valid;
    logic [3:0][43:0] in_ts;
    logic [3:0][43:0] in_wm;
    logic [3:0]       in_eor;
    logic [3:0]       in_lost;
    logic             out_valid;
    logic [1:0]       out_ch;
    logic [43:0]      out_ts;
    logic             out_ready;
    logic [43:0]      out_wm;
    logic             out_eor;

    merge_sorter #(.SORT_FIFO_DEPTH(DEPTH)) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .run_start (run_start),
        .in_valid  (in_valid),
        .in_ts     (in_ts),
        .in_wm     (in_wm),
        .in_eor    (in_eor),
        .in_lost   (in_lost),
        .out_valid (out_valid),
        .out_ch    (out_ch),
        .out_ts    (out_ts),
        .out_ready (out_ready),
        .out_wm    (out_wm),
        .out_eor   (out_eor)
    );

    always #4.1665 clk = ~clk;

    function automatic logic earlier(input logic [43:0] first, input logic [43:0] second);
        return 1'((first - second) >> 43);
    endfunction

    // -----------------------------------------------------------------------
    // Stimulus settings
    // ------------------------------------------------------------------------

    int unsigned rate [4];
    logic [43:0] lag [4];
    bit          finish [4];
    bit          whole_samples;
    bit          hand_driven;
    int unsigned ready_percent;
    logic [43:0] time_base;
    logic [43:0] last_ts [4];
    bit          last_valid [4];

    // -----------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    logic [43:0] expected [4][$];
    bit          offered_valid [4][2];
    logic [43:0] offered_ts [4][2];
    int          offered;
    int          lost;
    int          received;
    int          errors;
    bit          previous_valid;
    logic [43:0] previous_ts;
    logic [1:0]  previous_ch;
    logic [43:0] promised_wm;
    bit          counting;
    int          window_hits;
    int          window_cycles;

    initial begin
        clk = 1'b0;
        rst_n = 1'b0;
        run_start = 1'b0;
        in_valid = '0;
        in_ts = '0;
        in_wm = '0;
        in_eor = '0;
        out_ready = 1'b0;
        errors = 0;
        for (int channel = 0; channel < 4; channel++) begin
            rate[channel] = 0;
            lag[channel] = '0;
            finish[channel] = 1'b0;
            last_valid[channel] = 1'b0;
            last_ts[channel] = '0;
        end
        whole_samples = 1'b0;
        hand_driven = 1'b0;
        ready_percent = 100;
        time_base = '0;
        counting = 1'b0;
    end

    // -----------------------------------------------------------------------
    // Per-cycle check and drive
    // ------------------------------------------------------------------------

    // Outputs are checked on the rising edge and inputs change on the
    // falling edge, so neither side races the other.
    task automatic check_outputs();
        if (rst_n && !run_start) begin
            // output stream
            if (out_valid && earlier(out_ts, out_wm)) begin
                $error("output hit %0h earlier than its own watermark %0h", out_ts, out_wm);
                errors++;
            end
            if (out_valid && out_eor) begin
                $error("eor beside a hit");
                errors++;
            end
            if (out_valid && out_ready) begin
                received++;
                if (counting) begin
                    window_hits++;
                end
                if (expected[out_ch].size() == 0) begin
                    $error("channel %0d hit %0h not expected", out_ch, out_ts);
                    errors++;
                end else begin
                    if (expected[out_ch][0] != out_ts) begin
                        $error("channel %0d gave %0h, expected %0h", out_ch, out_ts, expected[out_ch][0]);
                        errors++;
                    end
                    void'(expected[out_ch].pop_front());
                end
                if (earlier(out_ts, promised_wm)) begin
                    $error("hit %0h earlier than the watermark %0h given before it", out_ts, promised_wm);
                    errors++;
                end
                if (previous_valid) begin
                    if (earlier(out_ts, previous_ts) || (out_ts == previous_ts && out_ch <= previous_ch)) begin
                        $error("order: %0h ch %0d after %0h ch %0d", out_ts, out_ch, previous_ts, previous_ch);
                        errors++;
                    end
                end
                previous_valid = 1'b1;
                previous_ts = out_ts;
                previous_ch = out_ch;
            end
            // the latest watermark given so far binds every later hit
            if (earlier(promised_wm, out_wm)) begin
                promised_wm = out_wm;
            end
            if (counting) begin
                window_cycles++;
            end

            // drops are reported one cycle after the sorter took the hit
            for (int channel = 0; channel < 4; channel++) begin
                if (offered_valid[channel][1]) begin
                    if (in_lost[channel]) begin
                        lost++;
                    end else begin
                        expected[channel].push_back(offered_ts[channel][1]);
                    end
                end else if (in_lost[channel]) begin
                    $error("channel %0d lost pulse with no hit", channel);
                    errors++;
                end
                offered_valid[channel][1] = offered_valid[channel][0];
                offered_ts[channel][1] = offered_ts[channel][0];
            end
        end
    endtask

    task automatic drive_inputs();
        time_base = time_base + SAMPLE_STEP;
        for (int channel = 0; channel < 4 && !hand_driven; channel++) begin
            logic [43:0] wm;
            logic [43:0] ts;
            wm = time_base - lag[channel];
            offered_valid[channel][0] = 1'b0;
            if (finish[channel]) begin
                in_valid[channel] = 1'b0;
                in_eor[channel] = 1'b1;
            end else begin
                in_eor[channel] = 1'b0;
                in_wm[channel] = wm;
                if (($urandom % 100) < rate[channel]) begin
                    ts = whole_samples ? wm : wm + 44'($urandom % 256);
                    if (last_valid[channel] && !earlier(last_ts[channel], ts)) begin
                        ts = last_ts[channel] + 44'd1;
                    end
                    last_ts[channel] = ts;
                    last_valid[channel] = 1'b1;
                    in_valid[channel] = 1'b1;
                    in_ts[channel] = ts;
                    offered_valid[channel][0] = 1'b1;
                    offered_ts[channel][0] = ts;
                    offered++;
                end else begin
                    in_valid[channel] = 1'b0;
                end
            end
        end
        out_ready = ($urandom % 100) < ready_percent;
    endtask

    initial begin
        forever begin
            @(posedge clk);
            check_outputs();
            @(negedge clk);
            drive_inputs();
        end
    end

    // -----------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------

    task automatic quiet();
        for (int channel = 0; channel < 4; channel++) begin
            rate[channel] = 0;
        end
    endtask

    task automatic start_run(input logic [43:0] base);
        quiet();
        repeat (4) @(posedge clk);
        time_base = base;
        for (int channel = 0; channel < 4; channel++) begin
            finish[channel] = 1'b0;
            last_valid[channel] = 1'b0;
            offered_valid[channel][0] = 1'b0;
            offered_valid[channel][1] = 1'b0;
            expected[channel].delete();
        end
        offered = 0;
        lost = 0;
        received = 0;
        previous_valid = 1'b0;
        @(negedge clk);
        run_start = 1'b1;
        @(negedge clk);
        run_start = 1'b0;
        // The bases of these runs are not where a sample index restarts, so
        // the first watermarks of the run are not held against its hits.
        repeat (12) @(posedge clk);
        promised_wm = base - 44'd100000;
    endtask

    task automatic end_run(input string name);
        int waited;
        quiet();
        repeat (3) @(posedge clk);
        for (int channel = 0; channel < 4; channel++) begin
            finish[channel] = 1'b1;
        end
        ready_percent = 100;
        waited = 0;
        while (!out_eor && waited < 2000) begin
            @(posedge clk);
            waited++;
        end
        repeat (2) @(posedge clk);
        if (!out_eor) begin
            $error("%s: no eor at the output", name);
            errors++;
        end
        for (int channel = 0; channel < 4; channel++) begin
            if (expected[channel].size() != 0) begin
                $error("%s: %0d hits of channel %0d never left", name, expected[channel].size(), channel);
                errors++;
            end
        end
        if (received + lost != offered) begin
            $error("%s: %0d offered, %0d received, %0d lost", name, offered, received, lost);
            errors++;
        end
        $display("%s: offered %0d, received %0d, lost %0d", name, offered, received, lost);
    endtask

    // Every channel still shows the old run's final watermark and eor in the
    // cycle of run_start and publishes (0 - 1) << 8 from the next cycle, as a
    // CFD channel does. Hits come one to four cycles after run_start.
    task automatic early_hits_run(input string name);
        int order [4];

        quiet();
        repeat (4) @(posedge clk);
        for (int channel = 0; channel < 4; channel++) begin
            last_valid[channel] = 1'b0;
            offered_valid[channel][0] = 1'b0;
            offered_valid[channel][1] = 1'b0;
            expected[channel].delete();
        end
        offered = 0;
        lost = 0;
        received = 0;
        previous_valid = 1'b0;
        order = '{2, 0, 3, 1};

        @(negedge clk);
        hand_driven = 1'b1;
        run_start = 1'b1;
        promised_wm = START_WM;

        // one hit a cycle, each earlier than the one before
        for (int index = 0; index < 4; index++) begin
            int channel;
            logic [43:0] ts;
            @(negedge clk);
            if (index == 0) begin
                run_start = 1'b0;
                in_eor = '0;
                for (int other = 0; other < 4; other++) begin
                    in_wm[other] = START_WM;
                end
            end
            in_valid = '0;
            for (int other = 0; other < 4; other++) begin
                offered_valid[other][0] = 1'b0;
            end
            channel = order[index];
            ts = 44'h400 - 44'(index) * 44'h100;
            in_valid[channel] = 1'b1;
            in_ts[channel] = ts;
            in_wm[channel] = ts;
            offered_valid[channel][0] = 1'b1;
            offered_ts[channel][0] = ts;
            offered++;
        end
        @(negedge clk);
        in_valid = '0;
        for (int channel = 0; channel < 4; channel++) begin
            offered_valid[channel][0] = 1'b0;
            in_wm[channel] = 44'h800;
        end
        repeat (20) @(negedge clk);
        time_base = 44'h800;
        for (int channel = 0; channel < 4; channel++) begin
            lag[channel] = '0;
        end
        hand_driven = 1'b0;
        end_run(name);
    endtask

    task automatic measure(input string name, input int cycles, output real per_cycle);
        window_hits = 0;
        window_cycles = 0;
        counting = 1'b1;
        repeat (cycles) @(posedge clk);
        counting = 1'b0;
        per_cycle = real'(window_hits) / real'(window_cycles);
        $display("%s: %0d hits in %0d cycles, %0.3f hits per cycle", name, window_hits, window_cycles, per_cycle);
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        real per_cycle;

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);

        // four channels saturated after a stall
        for (int channel = 0; channel < 4; channel++) begin
            lag[channel] = 44'(channel * 97);
        end
        start_run(44'd0);
        for (int channel = 0; channel < 4; channel++) begin
            rate[channel] = 100;
        end
        ready_percent = 0;
        repeat (30) @(posedge clk);
        ready_percent = 100;
        repeat (10) @(posedge clk);
        measure("saturated, four channels", 400, per_cycle);
        if (per_cycle < 0.999) begin
            $error("four-channel saturation below one hit per cycle");
            errors++;
        end
        end_run("saturation run");

        // one channel saturated, the others idle
        start_run(44'd5000000);
        rate[2] = 100;
        ready_percent = 0;
        repeat (20) @(posedge clk);
        ready_percent = 100;
        repeat (10) @(posedge clk);
        measure("saturated, channel 2 alone", 300, per_cycle);
        if (per_cycle < 0.999) begin
            $error("single-channel saturation below one hit per cycle");
            errors++;
        end
        end_run("single-channel run");

        // equal timestamps on all channels, across the 44-bit wrap
        for (int channel = 0; channel < 4; channel++) begin
            lag[channel] = '0;
        end
        start_run(44'hFFF_FFFF_F000);
        whole_samples = 1'b1;
        for (int channel = 0; channel < 4; channel++) begin
            rate[channel] = 30;
        end
        ready_percent = 60;
        repeat (800) @(posedge clk);
        whole_samples = 1'b0;
        end_run("equal keys across the wrap");

        // random rates, idle channels and early eor
        for (int round = 0; round < 4; round++) begin
            // a channel's lag is fixed for the run, or its watermark would fall
            for (int channel = 0; channel < 4; channel++) begin
                lag[channel] = 44'($urandom % 20000);
            end
            start_run(44'($urandom) << 8);
            for (int channel = 0; channel < 4; channel++) begin
                rate[channel] = ($urandom % 3 == 0) ? 0 : $urandom % 60;
            end
            ready_percent = 40 + $urandom % 61;
            repeat (1000) @(posedge clk);
            finish[$urandom % 4] = 1'b1;
            repeat (1000) @(posedge clk);
            end_run($sformatf("random round %0d", round));
        end

        // a run start after a run whose last watermark was 2^42
        for (int channel = 0; channel < 4; channel++) begin
            lag[channel] = '0;
        end
        start_run(44'h400_0000_0000);
        for (int channel = 0; channel < 4; channel++) begin
            rate[channel] = 20;
        end
        repeat (200) @(posedge clk);
        end_run("run ending at 2^42");
        early_hits_run("hits just after run_start");

        if (errors == 0) begin
            $display("SORTER PASS");
        end else begin
            $display("SORTER FAIL: %0d errors", errors);
            $error("sorter test failed");
        end
        $finish;
    end

    initial begin
        #2ms;
        $error("watchdog expired");
        $finish;
    end

endmodule
