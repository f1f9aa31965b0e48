// ============================================================================
// gate_tb.sv
// Gate unit events, bins and counters against a reference
// ============================================================================

module gate_tb;

    localparam longint STEP = 213;
    localparam longint SKIP_STEP = longint'(1) << 38;
    localparam longint LEAD_IN = 6000;
    localparam int ACCEPTED = 0;
    localparam int PILEUP = 1;
    localparam int LATE = 2;
    localparam int OVERFLOW = 3;

    logic        clk;
    logic        rst_n;
    logic        run_start;
    logic [31:0] gate_start;
    logic [31:0] gate_end;
    logic [4:0]  bin_shift;
    logic        muon_valid;
    logic [43:0] muon_ts;
    logic [43:0] muon_wm;
    logic        muon_eor;
    logic        muon_lost;
    logic        pos_valid;
    logic [1:0]  pos_ch;
    logic [43:0] pos_ts;
    logic        pos_ready;
    logic [43:0] pos_wm;
    logic        pos_eor;
    logic        hist_valid;
    logic [1:0]  hist_ch;
    logic [10:0] hist_bin;
    logic        hist_ready;
    logic        ev_accepted;
    logic        ev_pileup;
    logic        ev_eor;
    logic        ev_overflow;
    logic        bin_overflow;
    logic        drained;
    logic [1:0]  bist_fail;

    gate_unit dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (1'b0),
        .scan_shift       (1'b0),
        .run_start        (run_start),
        .gate_start       (gate_start),
        .gate_end         (gate_end),
        .bin_shift        (bin_shift),
        .muon_valid       (muon_valid),
        .muon_ts          (muon_ts),
        .muon_wm          (muon_wm),
        .muon_eor         (muon_eor),
        .muon_lost        (muon_lost),
        .pos_valid        (pos_valid),
        .pos_ch           (pos_ch),
        .pos_ts           (pos_ts),
        .pos_ready        (pos_ready),
        .pos_wm           (pos_wm),
        .pos_eor          (pos_eor),
        .hist_valid       (hist_valid),
        .hist_ch          (hist_ch),
        .hist_bin         (hist_bin),
        .hist_ready       (hist_ready),
        .ev_accepted      (ev_accepted),
        .ev_pileup        (ev_pileup),
        .ev_eor           (ev_eor),
        .ev_overflow      (ev_overflow),
        .bin_overflow     (bin_overflow),
        .drained          (drained),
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

    always #4.1665 clk = ~clk;

    // -----------------------------------------------------------------------
    // Run description, as offsets from the run's base time
    // ------------------------------------------------------------------------

    logic [43:0] base;
    longint      muon_time [$];
    longint      positron_time [$];
    int          positron_channel [$];
    longint      last_time;
    longint      skip_from;
    longint      skip_to;
    longint      muon_lag;
    longint      positron_lag;
    int          hist_percent;
    longint      start_value;
    longint      end_value;
    int          shift_value;

    function automatic longint random_below(input int unsigned limit);
        int unsigned value;
        value = $urandom % limit;
        return longint'(value);
    endfunction

    task automatic add_muon(input longint offset);
        int index;
        index = muon_time.size();
        while (index > 0 && muon_time[index - 1] > offset) begin
            index--;
        end
        muon_time.insert(index, offset);
    endtask

    // Positrons are kept in stream order, equal times by channel
    task automatic add_positron(input longint offset, input int channel);
        int index;
        index = positron_time.size();
        while (index > 0 && (positron_time[index - 1] > offset
                             || (positron_time[index - 1] == offset && positron_channel[index - 1] >= channel))) begin
            index--;
        end
        if (index > 0 && positron_time[index - 1] == offset && positron_channel[index - 1] == channel) begin
            return;
        end
        if (index < positron_time.size() && positron_time[index] == offset && positron_channel[index] == channel) begin
            return;
        end
        positron_time.insert(index, offset);
        positron_channel.insert(index, channel);
    endtask

    task automatic random_positrons(input longint from, input longint stop, input longint mean_gap);
        longint offset;
        offset = from;
        while (1) begin
            offset = offset + longint'($urandom) % (2 * mean_gap);
            if (offset >= stop) begin
                break;
            end
            add_positron(offset, $urandom % 4);
        end
    endtask

    // Hits on the edges of a muon's gate
    task automatic gate_edges(input longint muon);
        add_positron(muon + start_value, 0);
        add_positron(muon + start_value - 1, 1);
        add_positron(muon + end_value - 1, 2);
        add_positron(muon + end_value, 3);
    endtask

    function automatic void clear_run();
        muon_time.delete();
        positron_time.delete();
        positron_channel.delete();
        muon_lag = 0;
        positron_lag = 0;
        hist_percent = 50;
        skip_from = 0;
        skip_to = 0;
    endfunction

    // -----------------------------------------------------------------------
    // Reference from the gate and event rules
    // ------------------------------------------------------------------------

    int expected_outcome [$];
    int expected_channel [$];
    int expected_bin [$];
    int expected_bin_overflow;
    int errors;

    function automatic void build_reference(input string name, input bit lost [$]);
        longint kept [$];
        int     position [$];
        bit     marked [$];
        bit     open [$];
        int     entries [$];
        int     entry_channel [$][$];
        int     entry_bin [$][$];
        longint window;
        int     latest;
        int     count;

        expected_outcome.delete();
        expected_channel.delete();
        expected_bin.delete();
        expected_bin_overflow = 0;

        foreach (muon_time[index]) begin
            position.push_back(lost[index] ? -1 : kept.size());
            if (!lost[index]) begin
                kept.push_back(muon_time[index]);
                marked.push_back(1'b0);
                open.push_back(1'b0);
            end
        end
        count = kept.size();

        // Drop marks of the functional specification, section 7.5. The five
        // muons in the full FIFO and the first muon taken after a drop are
        // marked. Whether the four before them in the merge and the
        // classification stage are marked, the pending event before those is
        // vetoed, or a muon taken behind the first one is marked depends on
        // timing, so each of these must be a pile-up by time.
        foreach (lost[index]) begin
            if (lost[index]) begin
                int earlier;
                int later;
                earlier = 0;
                for (int other = index - 1; other >= 0 && earlier < 10; other--) begin
                    if (!lost[other]) begin
                        if (earlier < 5) begin
                            marked[position[other]] = 1'b1;
                        end else begin
                            open[position[other]] = 1'b1;
                        end
                        earlier++;
                    end
                end
                later = 0;
                for (int other = index + 1; other < lost.size(); other++) begin
                    if (!lost[other]) begin
                        if (later == 0) begin
                            marked[position[other]] = 1'b1;
                        end else begin
                            open[position[other]] = 1'b1;
                        end
                        later++;
                    end
                end
            end
        end

        window = (end_value > end_value - start_value) ? end_value : end_value - start_value;

        for (int index = 0; index < count; index++) begin
            int empty [$];
            entry_channel.push_back(empty);
            entry_bin.push_back(empty);
        end

        // each positron against the latest muon by key, a muon first on a tie
        latest = -1;
        foreach (positron_time[index]) begin
            longint time_value;
            time_value = positron_time[index];
            while (latest + 1 < count && kept[latest + 1] + start_value <= time_value) begin
                latest++;
            end
            if (latest >= 0 && time_value < kept[latest] + end_value) begin
                longint bin;
                bin = (time_value - kept[latest] - start_value) >>> shift_value;
                if (bin >= 2048) begin
                    expected_bin_overflow++;
                end else begin
                    entry_channel[latest].push_back(positron_channel[index]);
                    entry_bin[latest].push_back(int'(bin));
                end
            end
        end

        for (int index = 0; index < count; index++) begin
            bit pile;
            pile = (index > 0 && kept[index] - kept[index - 1] < window)
                || (index + 1 < count && kept[index + 1] - kept[index] < window);
            if (open[index] && !pile && !marked[index]) begin
                $error("%s: event %0d is left open by the dropped-muon rule", name, index);
                errors++;
            end
            pile = pile || marked[index];
            if (pile) begin
                expected_outcome.push_back(PILEUP);
            end else if (kept[index] + end_value > last_time) begin
                expected_outcome.push_back(LATE);
            end else if (entry_bin[index].size() > 4096) begin
                expected_outcome.push_back(OVERFLOW);
            end else begin
                expected_outcome.push_back(ACCEPTED);
                for (int entry = 0; entry < entry_bin[index].size(); entry++) begin
                    expected_channel.push_back(entry_channel[index][entry]);
                    expected_bin.push_back(entry_bin[index][entry]);
                end
            end
        end
    endfunction

    // -----------------------------------------------------------------------
    // Stream drive and output record
    // ------------------------------------------------------------------------

    bit     running;
    longint now;
    int     muon_index;
    int     positron_index;
    int     lost_delay [3];
    bit     muon_lost_mark [$];
    int     seen_outcome [$];
    int     seen_channel [$];
    int     seen_bin [$];
    int     seen_bin_overflow;

    initial begin
        clk = 1'b0;
        rst_n = 1'b0;
        run_start = 1'b0;
        gate_start = '0;
        gate_end = '0;
        bin_shift = '0;
        muon_valid = 1'b0;
        muon_ts = '0;
        muon_wm = '0;
        muon_eor = 1'b0;
        pos_valid = 1'b0;
        pos_ch = '0;
        pos_ts = '0;
        pos_wm = '0;
        pos_eor = 1'b0;
        hist_ready = 1'b0;
        running = 1'b0;
        errors = 0;
    end

    // Outputs are recorded on the rising edge and inputs change on the
    // falling edge, so neither side races the other.
    task automatic record_outputs();
        if (running && !run_start) begin
            int pulses;

            // outputs
            if (hist_valid && hist_ready) begin
                seen_channel.push_back(int'(hist_ch));
                seen_bin.push_back(int'(hist_bin));
            end
            pulses = int'(ev_accepted) + int'(ev_pileup) + int'(ev_eor) + int'(ev_overflow);
            if (pulses > 1) begin
                $error("several event pulses in one cycle");
                errors++;
            end
            if (ev_accepted) begin
                seen_outcome.push_back(ACCEPTED);
            end
            if (ev_pileup) begin
                seen_outcome.push_back(PILEUP);
            end
            if (ev_eor) begin
                seen_outcome.push_back(LATE);
            end
            if (ev_overflow) begin
                seen_outcome.push_back(OVERFLOW);
            end
            if (bin_overflow) begin
                seen_bin_overflow++;
            end

            // a drop is reported two cycles after the muon was offered
            if (muon_lost) begin
                if (lost_delay[2] < 0) begin
                    $error("muon_lost with no muon offered");
                    errors++;
                end else begin
                    muon_lost_mark[lost_delay[2]] = 1'b1;
                end
            end
            lost_delay[2] = lost_delay[1];
            lost_delay[1] = lost_delay[0];
            lost_delay[0] = -1;

            if (pos_valid && pos_ready) begin
                positron_index++;
            end
        end
    endtask

    task automatic drive_streams();
        if (running) begin
            longint muon_now;
            longint positron_now;

            // Time between skip_from and skip_to passes 2^38 units a cycle,
            // so that a gap of 2^44 units takes 64 cycles.
            if (now >= skip_from && now < skip_to) begin
                now = (skip_to - now > SKIP_STEP) ? now + SKIP_STEP : skip_to;
            end else begin
                now = now + STEP;
            end
            muon_now = now - muon_lag;
            positron_now = now - positron_lag;

            // muon stream, no back-pressure
            if (muon_index < muon_time.size() && muon_time[muon_index] <= muon_now) begin
                muon_valid = 1'b1;
                muon_eor = 1'b0;
                muon_ts = base + 44'(muon_time[muon_index]);
                muon_wm = base + 44'(muon_time[muon_index]);
                lost_delay[0] = muon_index;
                muon_index++;
            end else begin
                longint limit;
                limit = (muon_index < muon_time.size()) ? muon_time[muon_index] : last_time;
                muon_valid = 1'b0;
                muon_wm = base + 44'((muon_now < limit) ? muon_now : limit);
                muon_eor = (muon_index == muon_time.size()) && (muon_now >= last_time);
            end

            // positron stream, held until taken
            if (positron_index < positron_time.size() && positron_time[positron_index] <= positron_now) begin
                pos_valid = 1'b1;
                pos_eor = 1'b0;
                pos_ts = base + 44'(positron_time[positron_index]);
                pos_ch = 2'(positron_channel[positron_index]);
                pos_wm = base + 44'(positron_time[positron_index]);
            end else begin
                longint limit;
                limit = (positron_index < positron_time.size()) ? positron_time[positron_index] : last_time;
                pos_valid = 1'b0;
                pos_wm = base + 44'((positron_now < limit) ? positron_now : limit);
                pos_eor = (positron_index == positron_time.size()) && (positron_now >= last_time);
            end

            // the histogram takes at most one entry every two cycles
            hist_ready = !(hist_valid && hist_ready) && (($urandom % 100) < hist_percent);
        end
    endtask

    initial begin
        forever begin
            @(posedge clk);
            record_outputs();
            @(negedge clk);
            drive_streams();
        end
    end

    // -----------------------------------------------------------------------
    // One run
    // ------------------------------------------------------------------------

    task automatic run_case(input string name, input logic [43:0] run_base, input bit lost_allowed);
        int waited;
        int counts [4];

        gate_start = 32'(start_value);
        gate_end = 32'(end_value);
        bin_shift = 5'(shift_value);
        base = run_base;
        muon_lost_mark.delete();
        foreach (muon_time[index]) begin
            muon_lost_mark.push_back(1'b0);
        end
        seen_outcome.delete();
        seen_channel.delete();
        seen_bin.delete();
        seen_bin_overflow = 0;
        lost_delay[0] = -1;
        lost_delay[1] = -1;
        lost_delay[2] = -1;
        muon_index = 0;
        positron_index = 0;
        now = -LEAD_IN;
        repeat (3) @(posedge clk);

        // The streams keep the last run's watermarks and eor through the
        // run_start cycle and restart in the next one, as the channels do.
        @(negedge clk);
        run_start = 1'b1;
        @(posedge clk);
        running = 1'b1;
        @(negedge clk);
        run_start = 1'b0;

        waited = 0;
        while (!(drained && muon_eor && pos_eor) && waited < 100000) begin
            @(posedge clk);
            waited++;
        end
        repeat (20) @(posedge clk);
        @(negedge clk);
        running = 1'b0;
        muon_valid = 1'b0;
        pos_valid = 1'b0;

        if (!drained) begin
            $error("%s: not drained after %0d cycles", name, waited);
            errors++;
        end
        if (bist_fail != 2'b00) begin
            $error("%s: BIST fail bit set outside a BIST", name);
            errors++;
        end

        build_reference(name, muon_lost_mark);

        foreach (muon_lost_mark[index]) begin
            if (muon_lost_mark[index] && !lost_allowed) begin
                $error("%s: muon %0d lost", name, index);
                errors++;
            end
        end
        if (seen_outcome.size() != expected_outcome.size()) begin
            $error("%s: %0d events decided, %0d expected", name, seen_outcome.size(), expected_outcome.size());
            errors++;
        end
        foreach (expected_outcome[index]) begin
            if (index < seen_outcome.size() && seen_outcome[index] != expected_outcome[index]) begin
                $error("%s: event %0d outcome %0d, expected %0d", name, index, seen_outcome[index], expected_outcome[index]);
                errors++;
            end
        end
        if (seen_bin.size() != expected_bin.size()) begin
            $error("%s: %0d entries released, %0d expected", name, seen_bin.size(), expected_bin.size());
            errors++;
        end
        foreach (expected_bin[index]) begin
            if (index < seen_bin.size()
                && (seen_bin[index] != expected_bin[index] || seen_channel[index] != expected_channel[index])) begin
                $error("%s: entry %0d is ch %0d bin %0d, expected ch %0d bin %0d", name, index,
                       seen_channel[index], seen_bin[index], expected_channel[index], expected_bin[index]);
                errors++;
                break;
            end
        end
        if (seen_bin_overflow != expected_bin_overflow) begin
            $error("%s: %0d bin overflows, %0d expected", name, seen_bin_overflow, expected_bin_overflow);
            errors++;
        end

        counts = '{0, 0, 0, 0};
        foreach (seen_outcome[index]) begin
            counts[seen_outcome[index]]++;
        end
        $display("%s: gs %0d ge %0d shift %0d, muons %0d, positrons %0d, accepted %0d, pile-up %0d, eor %0d, overflow %0d, entries %0d, bin overflow %0d, %0d cycles",
                 name, start_value, end_value, shift_value, muon_time.size(), positron_time.size(),
                 counts[ACCEPTED], counts[PILEUP], counts[LATE], counts[OVERFLOW], seen_bin.size(),
                 seen_bin_overflow, waited);
    endtask

    // -----------------------------------------------------------------------
    // Pile-up pairs just inside and just outside the window
    // ------------------------------------------------------------------------

    task automatic window_case(input string name, input longint gs, input longint ge, input int shift);
        longint window;
        longint muon;

        clear_run();
        start_value = gs;
        end_value = ge;
        shift_value = shift;
        window = (ge > ge - gs) ? ge : ge - gs;

        muon = 20000;
        add_muon(muon);
        muon = muon + 3 * window;
        add_muon(muon);
        muon = muon + window - 1;
        add_muon(muon);
        muon = muon + 3 * window;
        add_muon(muon);
        muon = muon + window;
        add_muon(muon);
        muon = muon + window;
        add_muon(muon);
        muon = muon + 3 * window;
        add_muon(muon);
        last_time = muon + 3 * window;

        foreach (muon_time[index]) begin
            gate_edges(muon_time[index]);
        end
        random_positrons(0, last_time, 700);
        muon_lag = 300;
        positron_lag = 1500;
        run_case(name, 44'd0, 1'b0);
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);

        // gate start zero, negative and positive
        window_case("gs zero", 0, 30000, 4);
        window_case("gs negative", -8000, 25000, 4);
        window_case("gs positive", 6000, 25000, 4);

        // a muon inside the gate, with gates that do not overlap
        clear_run();
        start_value = 6000;
        end_value = 25000;
        shift_value = 4;
        add_muon(10000);
        add_muon(30000);
        add_muon(200000);
        last_time = 300000;
        random_positrons(0, last_time, 500);
        run_case("muon inside gate", 44'd0, 1'b0);

        // bins 2047 and 2048, last gate closing on the last sample
        clear_run();
        start_value = -100;
        end_value = (2048 << 3) + 900;
        shift_value = 3;
        add_muon(10000);
        add_muon(100000);
        for (int index = 0; index < 2; index++) begin
            longint key;
            key = muon_time[index] + start_value;
            add_positron(key + (2047 << 3), 0);
            add_positron(key + (2047 << 3) + 7, 1);
            add_positron(key + (2048 << 3), 2);
            add_positron(key + (2048 << 3) + 300, 3);
        end
        last_time = 100000 + end_value;
        random_positrons(0, last_time, 900);
        run_case("bins 2047 and 2048", 44'd0, 1'b0);

        // run stop with an event open, across the 44-bit wrap
        clear_run();
        start_value = 0;
        end_value = 30000;
        shift_value = 5;
        add_muon(20000);
        add_muon(120000);
        add_muon(200000);
        last_time = 212000;
        random_positrons(0, last_time, 400);
        run_case("stop with event open", 44'hFFF_FFFF_0000, 1'b0);

        // negative gate start at the drain, pile-up ahead of eor
        clear_run();
        start_value = -8000;
        end_value = 25000;
        shift_value = 5;
        add_muon(20000);
        add_muon(150000);
        add_muon(186000);
        add_muon(189000);
        last_time = 190000;
        random_positrons(0, last_time, 300);
        positron_lag = 4000;
        run_case("negative gs at the drain", 44'd0, 1'b0);

        // a gate with more hits than the ring holds, one hit a cycle so that
        // the overflowing event is released long before the next muon
        clear_run();
        start_value = 0;
        end_value = 4200 * STEP;
        shift_value = 9;
        add_muon(10000);
        add_muon(10000 + end_value + 40000);
        for (int index = 0; index < 4200; index++) begin
            add_positron(10000 + STEP * longint'(index), index % 4);
        end
        random_positrons(10000 + end_value + 40000, 10000 + 2 * end_value + 40000, 600);
        last_time = 10000 + 3 * end_value;
        hist_percent = 100;
        run_case("ring overflow", 44'd0, 1'b0);

        // the event after an overflowed one, its muon exactly W later
        clear_run();
        start_value = 0;
        end_value = 4200 * STEP;
        shift_value = 9;
        add_muon(10000);
        add_muon(10000 + end_value);
        for (int index = 0; index < 4200; index++) begin
            add_positron(10000 + STEP * longint'(index), index % 4);
        end
        add_positron(10000 + end_value, 0);
        add_positron(10000 + end_value + 5000, 1);
        last_time = 10000 + 3 * end_value;
        hist_percent = 100;
        run_case("event after an overflow", 44'd0, 1'b0);

        // A piled-up event holds 1,500 entries while the reader is slow on
        // the 2,500 before it. The next event needs that room at once.
        clear_run();
        start_value = 0;
        end_value = 2600 * STEP;
        shift_value = 9;
        add_muon(10000);
        add_muon(10000 + end_value);
        add_muon(10000 + 2 * end_value - 1);
        add_muon(10000 + 3 * end_value - 1);
        for (int index = 0; index < 2500; index++) begin
            add_positron(10000 + STEP * longint'(index), index % 4);
        end
        for (int index = 0; index < 1500; index++) begin
            add_positron(10000 + end_value + STEP * longint'(index), index % 4);
            add_positron(10000 + 3 * end_value - 1 + STEP * longint'(index), (index + 1) % 4);
        end
        last_time = 10000 + 5 * end_value;
        hist_percent = 15;
        run_case("room of a piled-up event", 44'd0, 1'b0);

        // a burst of muons one a cycle, with no positrons, fills the event queue
        clear_run();
        start_value = -2000;
        end_value = 9000;
        shift_value = 3;
        for (int index = 0; index < 16; index++) begin
            add_muon(20000 + STEP * longint'(index));
        end
        add_muon(100000);
        add_muon(120000);
        random_positrons(0, 15000, 300);
        random_positrons(30000, 150000, 300);
        last_time = 150000;
        run_case("event queue full", 44'd0, 1'b1);

        // muon FIFO overflow while the positron stream lags
        clear_run();
        start_value = 0;
        end_value = 20000;
        shift_value = 4;
        for (int index = 0; index < 9; index++) begin
            add_muon(20000 + 400 * longint'(index));
        end
        add_muon(200000);
        random_positrons(0, 300000, 800);
        last_time = 300000;
        positron_lag = 150000;
        run_case("muon FIFO overflow", 44'd0, 1'b1);

        // Seven muons wait for the lagging positron watermark, five in the
        // muon FIFO and two in the merge's head buffer, so muons 7 and 8 are
        // dropped. The events of muons 0 to 6 pile up by time and are drop
        // marked as well. The muon at 200,000 is far outside W of every other
        // muon, but it is the first taken after the drop, so it is marked and
        // vetoed too. All eight decided events are pile-ups and the ring
        // releases nothing.
        begin
            int pileups;
            foreach (muon_lost_mark[index]) begin
                if (muon_lost_mark[index] != (index == 7 || index == 8)) begin
                    $error("muon FIFO overflow: muon %0d lost %0d, expected %0d", index,
                           muon_lost_mark[index], index == 7 || index == 8);
                    errors++;
                end
            end
            pileups = 0;
            foreach (seen_outcome[index]) begin
                pileups += int'(seen_outcome[index] == PILEUP);
            end
            if (seen_outcome.size() != 8 || pileups != 8 || seen_bin.size() != 0) begin
                $error("muon FIFO overflow: %0d events, %0d pile-ups, %0d entries released, expected 8, 8 and 0",
                       seen_outcome.size(), pileups, seen_bin.size());
                errors++;
            end
        end

        // a muon and hits in the first cycles of a run after one that
        // ended at 2^42
        clear_run();
        start_value = -3000;
        end_value = 20000;
        shift_value = 4;
        add_muon(20000);
        random_positrons(0, 60000, 500);
        last_time = 60000;
        run_case("run ending at 2^42", 44'h400_0000_0000, 1'b0);
        clear_run();
        start_value = 0;
        end_value = 20000;
        shift_value = 4;
        add_muon(STEP - LEAD_IN);
        add_positron(STEP - LEAD_IN, 1);
        add_positron(2 * STEP - LEAD_IN, 2);
        random_positrons(0, 60000, 500);
        last_time = 60000;
        run_case("hits from the cycle after run_start", 44'(LEAD_IN - STEP), 1'b0);

        // muons 2^43 + 100,000 units apart, one hit in each gate
        clear_run();
        start_value = 0;
        end_value = 30000;
        shift_value = 5;
        add_muon(20000);
        add_muon(20000 + (longint'(1) << 43) + 100000);
        add_positron(25000, 0);
        add_positron(20000 + (longint'(1) << 43) + 107000, 2);
        skip_from = 200000;
        skip_to = (longint'(1) << 43) - 200000;
        last_time = (longint'(1) << 43) + 400000;
        run_case("muons 2^43 apart", 44'd0, 1'b0);

        // a hit 2^44 + 5,000 units after the last muon, then a new muon
        clear_run();
        start_value = 0;
        end_value = 30000;
        shift_value = 5;
        add_muon(20000);
        add_positron(25000, 0);
        add_positron(20000 + (longint'(1) << 44) + 5000, 3);
        add_muon(20000 + (longint'(1) << 44) + 100000);
        add_positron(20000 + (longint'(1) << 44) + 107000, 2);
        skip_from = 200000;
        skip_to = (longint'(1) << 44) - 200000;
        last_time = (longint'(1) << 44) + 400000;
        run_case("hit 2^44 after a muon", 44'd0, 1'b0);

        // random configurations
        for (int round = 0; round < 4; round++) begin
            longint muon;
            clear_run();
            start_value = random_below(40000) - 20000;
            end_value = start_value + random_below(40000) + ((round == 3) ? -10000 : 1000);
            shift_value = 3 + $urandom % 4;
            muon = 5000;
            for (int index = 0; index < 24; index++) begin
                muon = muon + (($urandom % 4 == 0) ? random_below(30000) : random_below(150000));
                add_muon(muon);
            end
            last_time = muon + random_below(60000);
            random_positrons(0, last_time, 200 + random_below(1000));
            muon_lag = random_below(3000);
            positron_lag = random_below(6000);
            hist_percent = 20 + $urandom % 81;
            run_case($sformatf("random round %0d", round), (round == 1) ? 44'hFFF_FFF0_0000 : 44'($urandom) << 12, 1'b0);
        end

        if (errors == 0) begin
            $display("GATE PASS");
        end else begin
            $display("GATE FAIL: %0d errors", errors);
            $error("gate unit test failed");
        end
        $finish;
    end

    initial begin
        #20ms;
        $error("watchdog expired");
        $finish;
    end

endmodule
