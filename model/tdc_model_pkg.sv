// =============================================================================
// tdc_model_pkg.sv
// Reference model of the Aberdovey-TDC event chain
// =============================================================================

package tdc_model_pkg;

  localparam int              CHANNELS          = 5;
  localparam int              POSITRON_CHANNELS = 4;
  localparam int              BINS              = 2048;
  localparam int              DELAY_DEPTH       = 16;
  localparam longint unsigned COUNT_MAX         = 64'h0000_0000_FFFF_FFFF;

  // REFUSED register bits
  localparam int REFUSED_CONFIG    = 0;
  localparam int REFUSED_RUN_START = 1;
  localparam int REFUSED_CLEAR     = 2;
  localparam int REFUSED_READOUT   = 3;

  typedef enum int {
    EVENT_ACCEPTED,
    EVENT_PILEUP,
    EVENT_EOR
  } event_outcome_e;

  typedef struct {
    longint         muon_ts;
    event_outcome_e outcome;
    int             hits_binned;
    int             hits_over_range;
  } event_record_t;

  function automatic longint unsigned add_saturated(longint unsigned count, longint unsigned amount);
    if (count + amount > COUNT_MAX)
      return COUNT_MAX;
    return count + amount;
  endfunction

  // The model keeps times as 64-bit sample-based timestamps without the 44-bit
  // wrap, and it loses no hit at a full FIFO and no event at a full ring. A test
  // that expects exact counts must keep its rates and run lengths inside those
  // limits, because the chip counts LOST and EVENTS_OVERFLOW where this model
  // counts nothing.
  class tdc_model;

    // ---------------------------------------------------------------------------
    // Register values
    // ---------------------------------------------------------------------------

    int gate_start;
    int gate_end;
    int bin_shift;
    int cfd_delay;
    int cfd_atten;
    int baseline[CHANNELS];
    int threshold[CHANNELS];

    // ---------------------------------------------------------------------------
    // Results
    // ---------------------------------------------------------------------------

    longint unsigned hist[POSITRON_CHANNELS][BINS];
    longint unsigned hits[CHANNELS];
    longint unsigned events_accepted;
    longint unsigned events_pileup;
    longint unsigned events_eor;
    longint unsigned events_overflow;
    longint unsigned bin_overflow;
    longint unsigned hits_binned;

    bit              hist_dirty;
    bit              run_active;
    int unsigned     refused;

    // ---------------------------------------------------------------------------
    // Run state
    // ---------------------------------------------------------------------------

    longint          sample_count;
    longint          last_sample_ts;
    longint          muon_ts[$];
    longint          positron_ts[POSITRON_CHANNELS][$];
    event_record_t   events[$];

    // Muons that the chip dropped at its full muon FIFO, and muons whose events
    // a drop mark vetoes, by index into muon_ts. A test sets them between the
    // last push_samples and stop_run.
    bit              muon_lost[int];
    bit              muon_marked[int];

    longint          cfd_history[CHANNELS][DELAY_DEPTH];
    longint          cfd_x[CHANNELS];
    longint          cfd_y[CHANNELS];
    bit              cfd_armed[CHANNELS];
    bit              cfd_holdoff[CHANNELS];

    function new();
      gate_start = 0;
      gate_end   = 32'h0004_0000;
      bin_shift  = 8;
      cfd_delay  = 2;
      cfd_atten  = 8;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        baseline[channel]  = 0;
        threshold[channel] = 'h3FF;
      end

      zero_results();
      hist_dirty     = 1;
      run_active     = 0;
      refused        = 0;
      sample_count   = 0;
      last_sample_ts = -256;
      reset_cfd();
    endfunction

    // ---------------------------------------------------------------------------
    // Control
    // ---------------------------------------------------------------------------

    // The arguments keep the register names, so they hide the members.
    /* verilator lint_off VARHIDDEN */
    function void configure(int gate_start, int gate_end, int bin_shift,
                            int cfd_delay, int cfd_atten,
                            int baseline[5], int threshold[5]);
      if (run_active) begin
        refused[REFUSED_CONFIG] = 1'b1;
        return;
      end

      this.gate_start = gate_start;
      this.gate_end   = gate_end;
      this.bin_shift  = bin_shift & 'h1F;
      this.cfd_delay  = cfd_delay & 'hF;
      this.cfd_atten  = cfd_atten & 'hF;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        this.baseline[channel]  = baseline[channel] & 'h3FF;
        this.threshold[channel] = threshold[channel] & 'h3FF;
      end
    endfunction
    /* verilator lint_on VARHIDDEN */

    function void clear();
      if (run_active) begin
        refused[REFUSED_CLEAR] = 1'b1;
        return;
      end

      zero_results();
      hist_dirty = 0;
    endfunction

    // A start is refused while a run is active or the histogram is dirty, as in
    // the chip, so a clear must follow new() before the first run.
    function void start_run();
      if (run_active || hist_dirty) begin
        refused[REFUSED_RUN_START] = 1'b1;
        return;
      end

      run_active   = 1;
      sample_count = 0;
      muon_ts.delete();
      for (int channel = 0; channel < POSITRON_CHANNELS; channel++)
        positron_ts[channel].delete();
      events.delete();
      muon_lost.delete();
      muon_marked.delete();
      reset_cfd();
    endfunction

    function void push_samples(int sample[5]);
      longint timestamp;

      if (!run_active)
        return;

      for (int channel = 0; channel < CHANNELS; channel++) begin
        int level;

        level = sample[channel] & 'h3FF;
        if (cfd_step(channel, longint'(level), timestamp)) begin
          hits[channel] = add_saturated(hits[channel], 1);
          if (channel == 0)
            muon_ts.push_back(timestamp);
          else
            positron_ts[channel - 1].push_back(timestamp);
        end
      end
      sample_count++;
    endfunction

    // Events are decided only here, so event counters and histograms read
    // during a run lag the chip's and agree once its drain has ended.
    function void stop_run();
      if (!run_active)
        return;

      run_active     = 0;
      last_sample_ts = (sample_count - 1) << 8;
      decide_events();
    endfunction

    // ---------------------------------------------------------------------------
    // Dropped muons
    // ---------------------------------------------------------------------------

    function void lose_muon(int index);
      muon_lost[index] = 1;
    endfunction

    function void mark_muon(int index);
      muon_marked[index] = 1;
    endfunction

    // Index into muon_ts of the muon whose gate holds the positron hit t, or -1.
    // The hit belongs to the latest muon not lost whose key tm + gs is not later
    // than t, as in decide_events, and bin is returned even at 2,048 or more.
    function int gate_of_hit(longint t, output longint bin);
      int latest;

      latest = -1;
      bin    = 0;
      foreach (muon_ts[index]) begin
        if (muon_lost.exists(index))
          continue;
        if (muon_ts[index] + longint'(gate_start) > t)
          break;
        latest = index;
      end
      if (latest < 0 || t >= muon_ts[latest] + longint'(gate_end))
        return -1;
      bin = (t - muon_ts[latest] - longint'(gate_start)) >> bin_shift;
      return latest;
    endfunction

    // ---------------------------------------------------------------------------
    // Register readout
    // ---------------------------------------------------------------------------

    // LOST reads 0 because the model loses no hit. STATUS is not modeled and
    // reads 0 as well.
    function int unsigned read_register(int address);
      int unsigned value;

      value = 0;
      if (address[15:13] == 3'b100) begin
        if (run_active) begin
          refused[REFUSED_READOUT] = 1'b1;
          return 0;
        end
        return hist[address[12:11]][address[10:0]][31:0];
      end

      case (address)
        'h0000:  value = 32'hAB0D_0001;
        'h0003:  value = refused;
        'h0004:  value = gate_start;
        'h0005:  value = gate_end;
        'h0006:  value = bin_shift;
        'h0007:  value = (cfd_atten << 4) | cfd_delay;
        'h0030:  value = events_accepted[31:0];
        'h0031:  value = events_pileup[31:0];
        'h0032:  value = events_eor[31:0];
        'h0033:  value = events_overflow[31:0];
        'h0034:  value = bin_overflow[31:0];
        'h0035:  value = hits_binned[31:0];
        default: begin
          if (address >= 'h0008 && address < 'h0008 + CHANNELS)
            value = threshold[address - 'h0008];
          else if (address >= 'h0010 && address < 'h0010 + CHANNELS)
            value = baseline[address - 'h0010];
          else if (address >= 'h0020 && address < 'h0020 + CHANNELS)
            value = hits[address - 'h0020][31:0];
        end
      endcase
      return value;
    endfunction

    // ---------------------------------------------------------------------------
    // CFD
    // ---------------------------------------------------------------------------

    protected function void reset_cfd();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int tap = 0; tap < DELAY_DEPTH; tap++)
          cfd_history[channel][tap] = 0;
        cfd_x[channel]       = 0;
        cfd_y[channel]       = 0;
        cfd_armed[channel]   = 0;
        cfd_holdoff[channel] = 0;
      end
    endfunction

    // Processes sample n = sample_count of one channel and returns 1 with the
    // timestamp when the channel crosses zero.
    protected function bit cfd_step(int channel, longint sample, output longint timestamp);
      longint n;
      longint x;
      longint delayed;
      longint y;
      longint y_previous;
      longint quotient;
      int     tap;
      bit     found;

      n         = sample_count;
      found     = 0;
      timestamp = 0;

      // Mask the taps as integers. A 4-bit size cast keeps the sign, so taps
      // 8 to 15 would index out of range.
      x = sample - longint'(baseline[channel]);
      tap = int'(n & 'hF);
      cfd_history[channel][tap] = x;
      if (n >= longint'(cfd_delay)) begin
        tap     = int'((n - longint'(cfd_delay)) & 'hF);
        delayed = cfd_history[channel][tap];
      end
      else begin
        delayed = 0;
      end
      y = 16 * delayed - longint'(cfd_atten) * x;

      y_previous = cfd_y[channel];
      if (cfd_armed[channel] && y_previous < 0 && y >= 0) begin
        quotient = (256 * -y_previous) / (y - y_previous);
        if (quotient > 255)
          quotient = 255;
        timestamp            = ((n - 1) << 8) + quotient;
        found                = 1;
        cfd_armed[channel]   = 0;
        cfd_holdoff[channel] = 1;
      end
      else if (!cfd_armed[channel] && !cfd_holdoff[channel] && x >= longint'(threshold[channel])) begin
        cfd_armed[channel] = 1;
      end
      else if (cfd_holdoff[channel] && x < longint'(threshold[channel])) begin
        cfd_holdoff[channel] = 0;
      end

      cfd_x[channel] = x;
      cfd_y[channel] = y;
      return found;
    endfunction

    // ---------------------------------------------------------------------------
    // Events and histogram
    // ---------------------------------------------------------------------------

    protected function void decide_events();
      longint gs;
      longint ge;
      longint window;
      int     muon_count;
      longint kept[$];
      bit     marked[$];

      // muons lost at the full muon FIFO open no event
      foreach (muon_ts[index])
        if (!muon_lost.exists(index)) begin
          kept.push_back(muon_ts[index]);
          marked.push_back(muon_marked.exists(index));
        end

      gs         = longint'(gate_start);
      ge         = longint'(gate_end);
      window     = (ge > ge - gs) ? ge : ge - gs;
      muon_count = kept.size();

      // pile-up, then end of run
      for (int index = 0; index < muon_count; index++) begin
        event_record_t record;
        bit            pileup;

        pileup = marked[index];
        if (index > 0 && kept[index] - kept[index - 1] < window)
          pileup = 1;
        if (index + 1 < muon_count && kept[index + 1] - kept[index] < window)
          pileup = 1;

        record.muon_ts         = kept[index];
        record.hits_binned     = 0;
        record.hits_over_range = 0;
        if (pileup)
          record.outcome = EVENT_PILEUP;
        else if (kept[index] + ge > last_sample_ts)
          record.outcome = EVENT_EOR;
        else
          record.outcome = EVENT_ACCEPTED;
        events.push_back(record);
      end

      // Each hit is classified against the latest muon whose gate has opened
      // (key tm + gs not later than the hit), as the gate unit merges them, and
      // a bin overflow is counted there whatever the event's outcome.
      for (int channel = 0; channel < POSITRON_CHANNELS; channel++) begin
        int latest;

        latest = -1;
        for (int hit = 0; hit < positron_ts[channel].size(); hit++) begin
          longint t;
          longint bin;

          t = positron_ts[channel][hit];
          while (latest + 1 < muon_count && kept[latest + 1] + gs <= t)
            latest++;
          if (latest < 0)
            continue;
          if (t >= kept[latest] + ge)
            continue;

          bin = (t - kept[latest] - gs) >> bin_shift;
          if (bin >= longint'(BINS)) begin
            bin_overflow = add_saturated(bin_overflow, 1);
            events[latest].hits_over_range++;
          end
          else if (events[latest].outcome == EVENT_ACCEPTED) begin
            hist[channel][bin[10:0]] = add_saturated(hist[channel][bin[10:0]], 1);
            hits_binned              = add_saturated(hits_binned, 1);
            events[latest].hits_binned++;
          end
        end
      end

      // event counters
      foreach (events[index]) begin
        case (events[index].outcome)
          EVENT_ACCEPTED: events_accepted = add_saturated(events_accepted, 1);
          EVENT_PILEUP:   events_pileup   = add_saturated(events_pileup, 1);
          EVENT_EOR:      events_eor      = add_saturated(events_eor, 1);
        endcase
      end
    endfunction

    protected function void zero_results();
      for (int channel = 0; channel < POSITRON_CHANNELS; channel++)
        for (int bin = 0; bin < BINS; bin++)
          hist[channel][bin] = 0;
      for (int channel = 0; channel < CHANNELS; channel++)
        hits[channel] = 0;
      events_accepted = 0;
      events_pileup   = 0;
      events_eor      = 0;
      events_overflow = 0;
      bin_overflow    = 0;
      hits_binned     = 0;
    endfunction

  endclass

endpackage
