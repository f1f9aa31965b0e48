// =============================================================================
// drop_tb.sv
// Muons dropped at the full muon FIFO and pile-up
// =============================================================================

module drop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tdc_model_pkg::*;

  `include "tests/rate/rate_bench.svh"

  localparam longint SAMPLE    = 256;
  localparam int     HEIGHT    = 400;

  // The muon FIFO holds five muons with its output register and the merge's
  // head buffer two more, so an eighth muon that finds seven waiting for
  // their keys is dropped.
  localparam int     MUON_PATH = 7;

  // Latencies that the specification leaves open (how long a muon stays after
  // the positron watermark passes its key, how far a decision trails its
  // watermark, how soon the end of run reaches the merge) are taken to lie
  // within this slack. An event that the slack leaves undecided may be
  // vetoed or not, and every other case keeps its muons clear of it.
  localparam longint SLACK     = 24 * SAMPLE;

  // A hit leaves its CFD channel 15 clk after its sample is read, which is
  // at least this many samples at either core period.
  localparam longint CFD_LAG   = 10;

  localparam int     NO        = 0;
  localparam int     MAYBE     = 1;
  localparam int     CERTAIN   = 2;

  typedef enum int {
    MUST_ACCEPT,
    MUST_EOR,
    MUST_VETO,
    MAY_VETO
  } fate_e;

  localparam int     SEEN_NONE     = -1;
  localparam int     SEEN_VETOED   = 0;
  localparam int     SEEN_ACCEPTED = 1;

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  string  planned_name [$];
  longint planned_at [$];
  bit     planned_drop [$];
  int     signatures = 0;
  int     bursts     = 0;

  function automatic longint gate_offset();
    return longint'(gate_start) / SAMPLE;
  endfunction

  // Muons are planned in time order
  function automatic void muon(input string name, input longint at, input bit drop = 1'b0);
    pulse(0, at, HEIGHT);
    planned_name.push_back(name);
    planned_at.push_back(at);
    planned_drop.push_back(drop);
  endfunction

  // Every pulse has the same shape, so a positron placed o samples after a
  // muon's gate start lands exactly o samples into that gate. Each isolated
  // muon gets two hits at offsets that no other event uses on their channels.
  function automatic void single(input string name, input longint at);
    muon(name, at);
    pulse(1 + signatures % 4, at + gate_offset() + 6 + 3 * signatures, HEIGHT);
    pulse(1 + (signatures + 1) % 4, at + gate_offset() + 370 + signatures, HEIGHT);
    signatures++;
  endfunction

  // Muons six samples apart, each with one hit before the next muon's key,
  // on a channel and offset of its own within the run. An offset of 0 puts
  // the hit exactly at the muon's key. Muons from kept on are planned to be
  // dropped.
  function automatic void burst(input string name, input longint at, input int count,
                                input int kept);
    for (int index = 0; index < count; index++) begin
      longint start;

      start = at + 6 * index;
      muon($sformatf("%s%0d", name, index + 1), start, index >= kept);
      pulse(1 + index % 4, start + gate_offset() + (2 * bursts + index / 4) % 6, HEIGHT);
    end
    bursts++;
  endfunction

  // An isolated muon with 80 hits, which are still in the ring when the
  // muons after it enter the pending-event queue
  function automatic void loaded(input string name, input longint at);
    muon(name, at);
    for (int index = 0; index < 20; index++)
      for (int channel = 1; channel <= 4; channel++)
        pulse(channel, at + gate_offset() + 40 + 16 * index + 4 * (channel - 1), HEIGHT);
  endfunction

  // As stop_run_at, but the model only takes the samples here. Its events
  // are decided once the bench knows which muons the chip dropped.
  task automatic stop_at(input longint at);
    int falls;
    int sample [5];

    check(adc.index <= run_first + at - write_lead_samples(),
          $sformatf("stop at run sample %0d sent late", at));
    wait_sample(at - write_lead_samples());
    falls = active_falls;
    reg_write(REG_CONTROL, RUN_STOP);
    for (int cycle = 0; cycle < 100 && active_falls == falls; cycle++)
      @(posedge adc_clk);
    #1.0;
    check(active_falls != falls, "run stop accepted");
    run_last = active_fall_index - 1;
    note($sformatf("stop at run sample %0d, last sample %0d", at, run_last - run_first));
    for (longint index = run_first; index <= run_last; index++) begin
      adc.sample_at(index, sample);
      model.push_samples(sample);
    end
  endtask

  // ===========================================================================
  // Expected outcome of each muon
  // ===========================================================================

  longint muon_time [$];
  bit     muon_dropped [$];
  longint leave_early [$];
  longint leave_late [$];
  int     drop_mark [$];
  bit     time_pileup [$];
  bit     open_at_stop [$];
  fate_e  fate [$];
  int     seen [$];
  string  muon_name [$];

  longint window;
  longint last_ts;

  function automatic string at_text(input longint moment);
    return $sformatf("%0.2f", real'(moment) / real'(SAMPLE));
  endfunction

  function automatic string pad(input string text, input int width);
    string padded;

    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic string fate_text(input fate_e value);
    case (value)
      MUST_ACCEPT: return "must be accepted";
      MUST_EOR:    return "must be vetoed at the end of run";
      MUST_VETO:   return "must be vetoed for pile-up";
      default:     return "may be vetoed";
    endcase
  endfunction

  function automatic string seen_text(input int value);
    if (value == SEEN_ACCEPTED)
      return "accepted";
    if (value == SEEN_VETOED)
      return "vetoed";
    return "no hit to show";
  endfunction

  function automatic void raise_mark(input int index, input int level);
    if (drop_mark[index] < level)
      drop_mark[index] = level;
  endfunction

  function automatic int next_kept(input int index);
    for (int later = index + 1; later < muon_time.size(); later++)
      if (!muon_dropped[later])
        return later;
    return -1;
  endfunction

  function automatic int previous_kept(input int index);
    for (int earlier = index - 1; earlier >= 0; earlier--)
      if (!muon_dropped[earlier])
        return earlier;
    return -1;
  endfunction

  function automatic void predict(input string where);
    longint gs;
    longint ge;
    longint wait_for;
    int     count;

    gs       = longint'(gate_start);
    ge       = longint'(gate_end);
    window   = (ge > ge - gs) ? ge : ge - gs;
    wait_for = (gs > 0) ? gs : 0;
    last_ts  = (run_last - run_first) * SAMPLE;
    count    = model.muon_ts.size();

    muon_time.delete();
    muon_dropped.delete();
    leave_early.delete();
    leave_late.delete();
    drop_mark.delete();
    time_pileup.delete();
    open_at_stop.delete();
    fate.delete();
    seen.delete();
    muon_name.delete();

    // muons against the plan
    check_value({where, ": muons found"}, count, planned_at.size());
    for (int index = 0; index < count; index++) begin
      longint moment;

      moment = model.muon_ts[index];
      muon_time.push_back(moment);
      if (index < planned_at.size()) begin
        muon_name.push_back(planned_name[index]);
        check(moment >= (planned_at[index] + 1) * SAMPLE && moment < (planned_at[index] + 3) * SAMPLE,
              $sformatf("%s: muon %s found at sample %s", where, planned_name[index], at_text(moment)));
      end else begin
        muon_name.push_back($sformatf("unplanned%0d", index));
      end
    end

    // A muon waits in the path until the positron watermark passes its key,
    // or the end of run, and leaves in FIFO order. One that arrives while
    // seven wait is dropped.
    for (int index = 0; index < count; index++) begin
      int     surely;
      int     possibly;
      int     previous;
      bit     dropped;
      longint early;
      longint late;

      surely   = 0;
      possibly = 0;
      for (int earlier = 0; earlier < index; earlier++) begin
        if (muon_dropped[earlier])
          continue;
        if (leave_early[earlier] > muon_time[index])
          surely++;
        if (leave_late[earlier] >= muon_time[index])
          possibly++;
      end
      dropped = (surely >= MUON_PATH);
      check(dropped || possibly < MUON_PATH,
            $sformatf("%s: muon %s arrives as the muon path frees, so its drop is not decided",
                      where, muon_name[index]));

      early = muon_time[index] + wait_for;
      late  = early + SLACK;
      if (early > last_ts)
        early = last_ts;
      if (late > last_ts + SLACK)
        late = last_ts + SLACK;
      previous = previous_kept(index);
      if (previous >= 0) begin
        if (early < leave_early[previous])
          early = leave_early[previous];
        if (late < leave_late[previous])
          late = leave_late[previous];
      end

      muon_dropped.push_back(dropped);
      leave_early.push_back(early);
      leave_late.push_back(late);
      drop_mark.push_back(NO);
      time_pileup.push_back(1'b0);
      open_at_stop.push_back(muon_time[index] + ge > last_ts);
      seen.push_back(SEEN_NONE);
      if (index < planned_drop.size())
        check(dropped == planned_drop[index],
              $sformatf("%s: muon %s planned %s but predicted %s", where, muon_name[index],
                        planned_drop[index] ? "dropped" : "kept", dropped ? "dropped" : "kept"));
    end

    // Drop marks: muons in the path at a drop, the first muon taken after it
    // and those taken behind that one before the path empties
    for (int drop = 0; drop < count; drop++) begin
      int     first;
      longint early_end;
      longint late_end;

      if (!muon_dropped[drop])
        continue;
      for (int earlier = 0; earlier < drop; earlier++) begin
        if (muon_dropped[earlier])
          continue;
        if (leave_early[earlier] > muon_time[drop])
          raise_mark(earlier, CERTAIN);
        else if (leave_late[earlier] >= muon_time[drop])
          raise_mark(earlier, MAYBE);
      end

      first = next_kept(drop);
      if (first < 0)
        continue;
      raise_mark(first, CERTAIN);
      early_end = leave_early[first];
      late_end  = leave_late[first];
      for (int later = next_kept(first); later >= 0; later = next_kept(later)) begin
        if (muon_time[later] < early_end) begin
          raise_mark(later, CERTAIN);
          if (early_end < leave_early[later])
            early_end = leave_early[later];
        end else if (muon_time[later] <= late_end) begin
          raise_mark(later, MAYBE);
        end else begin
          break;
        end
        if (late_end < leave_late[later])
          late_end = leave_late[later];
      end
    end

    // time compare between neighbours that were kept
    for (int index = 0; index < count; index++) begin
      int after;

      if (muon_dropped[index])
        continue;
      after = next_kept(index);
      if (after >= 0 && muon_time[after] - muon_time[index] < window) begin
        time_pileup[index] = 1'b1;
        time_pileup[after] = 1'b1;
      end
    end

    // A marked event also vetoes the event before it while that one is
    // pending, that is until the watermark passes tm + gs + W or the end of
    // run reaches the gate unit.
    for (int index = 0; index < count; index++) begin
      int     after;
      longint decision;
      bit     pending_surely;
      bit     pending_possibly;
      bit     required;
      bit     possible;

      if (muon_dropped[index]) begin
        fate.push_back(MUST_VETO);
        continue;
      end

      after            = next_kept(index);
      decision         = muon_time[index] + gs + window;
      if (decision > last_ts)
        decision = last_ts;
      pending_surely   = 1'b0;
      pending_possibly = 1'b0;
      if (after >= 0 && drop_mark[after] != NO) begin
        pending_surely   = leave_late[after] < decision;
        pending_possibly = leave_early[after] < decision + SLACK;
      end

      required = time_pileup[index] || drop_mark[index] == CERTAIN
                 || (after >= 0 && drop_mark[after] == CERTAIN && pending_surely);
      possible = required || drop_mark[index] == MAYBE || pending_possibly;
      if (required)
        fate.push_back(MUST_VETO);
      else if (possible)
        fate.push_back(MAY_VETO);
      else if (open_at_stop[index])
        fate.push_back(MUST_EOR);
      else
        fate.push_back(MUST_ACCEPT);
      check(!(possible && !required && open_at_stop[index]),
            $sformatf("%s: muon %s may be vetoed but is open at the stop, so its count is not decided",
                      where, muon_name[index]));
    end
  endfunction

  function automatic longint nearest_drop(input int index);
    longint nearest;

    nearest = -1;
    foreach (muon_time[other]) begin
      longint distance;

      if (!muon_dropped[other])
        continue;
      distance = muon_time[index] - muon_time[other];
      if (distance < 0)
        distance = -distance;
      if (nearest < 0 || distance < nearest)
        nearest = distance;
    end
    return nearest;
  endfunction

  // ===========================================================================
  // One run against its stimulus
  // ===========================================================================

  longint total_drops      = 0;
  longint vetoed_by_drops  = 0;
  longint kept_by_exact    = 0;
  longint optional_events  = 0;
  longint optional_vetoed  = 0;
  longint eor_to_pileup    = 0;
  longint eor_counted      = 0;

  task automatic check_run(input string where);
    int        hit_event [$];
    int        hit_key [$];
    int        key_hits [int];
    int        key_owner [int];
    longint    key_prior [int];
    bit [31:0] key_value [int];
    int        drops;
    int        eor_release30;
    bit [31:0] value;
    bit [31:0] hits [5];
    bit [31:0] lost [5];
    bit [31:0] events [4];

    predict(where);
    eor_release30 = 0;

    // Dropped muons open no gate, so hits are classified past them
    drops = 0;
    foreach (muon_dropped[index])
      if (muon_dropped[index]) begin
        model.lose_muon(index);
        drops++;
      end
    total_drops += drops;

    for (int channel = 0; channel < 4; channel++)
      for (int hit = 0; hit < model.positron_ts[channel].size(); hit++) begin
        longint bin;
        int     owner;
        int     key;

        owner = model.gate_of_hit(model.positron_ts[channel][hit], bin);
        if (owner < 0 || bin >= BINS)
          continue;
        key = channel * BINS + int'(bin);
        hit_event.push_back(owner);
        hit_key.push_back(key);
        if (!key_hits.exists(key)) begin
          key_hits[key]  = 0;
          key_owner[key] = owner;
          key_prior[key] = longint'(model.hist[channel][bin]);
        end
        key_hits[key]++;
        if (key_owner[key] != owner)
          key_owner[key] = -1;
      end

    foreach (key_owner[key])
      if (key_owner[key] < 0)
        foreach (hit_key[hit])
          if (hit_key[hit] == key)
            check(fate[hit_event[hit]] == MUST_VETO,
                  $sformatf("%s: muon %s shares bin %0d of channel %0d", where,
                            muon_name[hit_event[hit]], key % BINS, key / BINS + 1));

    wait_drain(40000);

    // Bins of this run's hits, less what earlier runs left in them
    foreach (key_hits[key]) begin
      read_bin(key / BINS, key % BINS, value);
      key_value[key] = value;
      if (key_owner[key] < 0)
        check_value($sformatf("%s: shared bin %0d of channel %0d", where, key % BINS, key / BINS + 1),
                    value, key_prior[key]);
    end

    foreach (muon_time[index]) begin
      int shown;
      int hidden;
      int odd;

      if (muon_dropped[index])
        continue;
      shown  = 0;
      hidden = 0;
      odd    = 0;
      foreach (key_owner[key]) begin
        longint added;

        if (key_owner[key] != index)
          continue;
        added = longint'(key_value[key]) - key_prior[key];
        if (added == longint'(key_hits[key]))
          shown++;
        else if (added == 0)
          hidden++;
        else
          odd++;
      end
      if (shown + hidden + odd == 0)
        seen[index] = SEEN_NONE;
      else if (hidden == 0 && odd == 0)
        seen[index] = SEEN_ACCEPTED;
      else if (shown == 0 && odd == 0)
        seen[index] = SEEN_VETOED;
      else
        check(1'b0, $sformatf("%s: event of muon %s binned in part (%0d of %0d bins, %0d odd)", where,
                              muon_name[index], shown, shown + hidden + odd, odd));
    end

    // Accepted events against the dropped muons
    foreach (muon_time[index]) begin
      if (muon_dropped[index] || seen[index] != SEEN_ACCEPTED)
        continue;
      foreach (muon_time[other]) begin
        longint distance;

        if (!muon_dropped[other])
          continue;
        distance = muon_time[index] - muon_time[other];
        if (distance < 0)
          distance = -distance;
        check(distance >= window,
              $sformatf("%s: accepted event of muon %s at sample %s has dropped muon %s at sample %s within W (%s < %s samples)",
                        where, muon_name[index], at_text(muon_time[index]), muon_name[other],
                        at_text(muon_time[other]), at_text(distance), at_text(window)));
      end
    end

    // Each event against what the specification allows
    foreach (muon_time[index]) begin
      longint nearest;
      bit     release30;

      nearest = nearest_drop(index);
      if (muon_dropped[index]) begin
        note($sformatf("%s: muon %s at %s dropped", where, pad(muon_name[index], 4),
                       pad(at_text(muon_time[index]), 8)));
        continue;
      end
      note($sformatf("%s: muon %s at %s %s nearest drop %s %s %s", where, pad(muon_name[index], 4),
                     pad(at_text(muon_time[index]), 8),
                     pad(drop_mark[index] == CERTAIN ? "marked" : drop_mark[index] == MAYBE ? "maybe" : "-", 6),
                     pad(nearest < 0 ? "none" : at_text(nearest), 8), pad(fate_text(fate[index]), 32),
                     seen_text(seen[index])));

      case (fate[index])
        MUST_ACCEPT: check(seen[index] == SEEN_ACCEPTED,
                           $sformatf("%s: event of muon %s %s but is %s", where, muon_name[index],
                                     fate_text(fate[index]), seen_text(seen[index])));
        MAY_VETO: begin
          check(seen[index] != SEEN_NONE,
                $sformatf("%s: event of muon %s may be vetoed but has no hit to show it", where,
                          muon_name[index]));
          optional_events++;
          if (seen[index] == SEEN_VETOED)
            optional_vetoed++;
        end
        default: check(seen[index] != SEEN_ACCEPTED,
                       $sformatf("%s: event of muon %s %s but is accepted", where, muon_name[index],
                                 fate_text(fate[index])));
      endcase
      check(fate[index] != MUST_ACCEPT || nearest < 0 || nearest >= window,
            $sformatf("%s: the rule keeps the event of muon %s although a drop lies within W", where,
                      muon_name[index]));

      if (!time_pileup[index] && open_at_stop[index])
        eor_release30++;
      release30 = !time_pileup[index] && !open_at_stop[index];
      if (release30 && seen[index] == SEEN_VETOED) begin
        vetoed_by_drops++;
        if (nearest < 0 || nearest >= window)
          kept_by_exact++;
      end

      // the model takes the drop marks and the optional vetoes as seen
      if (!time_pileup[index]
          && (fate[index] == MUST_VETO || (fate[index] == MAY_VETO && seen[index] == SEEN_VETOED)))
        model.mark_muon(index);
    end
    model.stop_run();

    // Bins and counters against the model
    foreach (key_value[key])
      check_value($sformatf("%s: hist[%0d][%0d]", where, key / BINS, key % BINS), key_value[key],
                  model.hist[key / BINS][key % BINS]);

    for (int channel = 0; channel < 5; channel++) begin
      reg_read(REG_HITS + 16'(channel), hits[channel]);
      reg_read(REG_LOST + 16'(channel), lost[channel]);
      check_value($sformatf("%s: HITS[%0d]", where, channel), hits[channel], model.hits[channel]);
    end
    check_value({where, ": LOST[0] against the drops of the stimulus"}, lost[0], total_drops);
    for (int channel = 1; channel < 5; channel++)
      check_value($sformatf("%s: LOST[%0d]", where, channel), lost[channel], 0);

    reg_read(REG_EVENTS_ACCEPTED, events[0]);
    reg_read(REG_EVENTS_PILEUP, events[1]);
    reg_read(REG_EVENTS_EOR, events[2]);
    reg_read(REG_EVENTS_OVERFLOW, events[3]);
    check_value({where, ": EVENTS_ACCEPTED"}, events[0], model.events_accepted);
    check_value({where, ": EVENTS_PILEUP"}, events[1], model.events_pileup);
    check_value({where, ": EVENTS_EOR"}, events[2], model.events_eor);
    check_value({where, ": EVENTS_OVERFLOW"}, events[3], 0);
    eor_to_pileup += eor_release30 - (longint'(events[2]) - eor_counted);
    eor_counted = events[2];
    check_value({where, ": events decided against muons taken"},
                longint'(events[0]) + events[1] + events[2] + events[3],
                longint'(hits[0]) - lost[0]);
    reg_read(REG_BIN_OVERFLOW, value);
    check_value({where, ": BIN_OVERFLOW"}, value, model.bin_overflow);
    reg_read(REG_HITS_BINNED, value);
    check_value({where, ": HITS_BINNED"}, value, model.hits_binned);
    check(status[PIN_LOST] === (total_drops != 0), {where, ": lost pin follows LOST"});

    note($sformatf("%s: %0d muons, %0d dropped, %0d bins read", where, muon_time.size(), drops,
                   key_value.num()));
    planned_name.delete();
    planned_at.delete();
    planned_drop.delete();
    bursts = 0;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // gs = 6 us and ge = 10 us, so W = 10 us and a muon waits 6 us in the path
  task automatic first_run();
    set_channels(100, 70, 0);
    gate_start = 600 * 256;
    gate_end   = 1000 * 256;
    bin_shift  = 6;
    configure();
    clear_histogram();
    start_run();

    // An accepted event whose hits are still being binned when the marked
    // muons of the first burst enter the queue behind it
    loaded("E0", 200);

    // Two drops in a row behind seven muons. M1 is the first muon taken after
    // them, more than W after K7 but within W of D2, and N1 is more than W
    // after M1 and not marked.
    burst("K", 1240, 7, 7);
    muon("D1", 1540, 1'b1);
    muon("D2", 1546, 1'b1);
    single("M1", 2390);
    single("N1", 3510);

    // E2 lies one sample more than W before the marked L1, so it may still be
    // pending when L1 enters the queue. M2 is more than W from every other
    // muon and dropped muon, and is vetoed as the first muon after a drop.
    single("E2", 4610);
    burst("L", 5611, 7, 7);
    muon("D3", 5911, 1'b1);
    single("M2", 7111);
    single("N2", 8211);

    // The last drop comes from the run's last samples, so it meets the muon
    // FIFO in the drain, and no muon is taken after it in this run. E3's
    // gate closes before the stop, but its event is decided by the end of
    // run together with the marked muons of the last burst, so it may be
    // vetoed although every muon lies more than W from it.
    single("E3", 9300);
    burst("P", 10310, 7, 7);
    muon("D4", 10352, 1'b1);
    stop_at(10354);
    check(10352 + 2 + CFD_LAG > run_last - run_first,
          $sformatf("D4 leaves its CFD channel after the last sample %0d", run_last - run_first));

    check_run("first run");
  endtask

  // Same gates straight after the first run, without a clear. F1 would be
  // marked if the run start left D4's flags set, and Q fills the muon path
  // to exactly seven without a drop.
  task automatic second_run();
    start_run();
    single("F1", 150);
    burst("Q", 1250, 7, 7);
    single("F2", 2380);
    single("F3", 3480);
    stop_at(4180);
    check_run("second run");
  endtask

  // gs = -300 ns and ge = 3.7 us, so W = 4 us. Muons leave the path at once,
  // and a burst of twelve at the full pulse rate loses none.
  task automatic third_run();
    gate_start = -30 * 256;
    gate_end   = 370 * 256;
    configure();
    start_run();
    single("G1", 150);
    burst("R", 650, 12, 12);
    single("G2", 1216);
    single("G3", 1716);
    single("G4", 2216);
    stop_at(2416);
    check_run("third run");
  endtask

  // The first muon after a drop is marked however late it comes. M4 is
  // more than W from every other muon and still open at the stop, and its
  // event counts in EVENTS_PILEUP, not EVENTS_EOR.
  task automatic fourth_run();
    gate_start = 600 * 256;
    gate_end   = 1000 * 256;
    configure();
    start_run();
    burst("S", 200, 7, 7);
    muon("D5", 300, 1'b1);
    single("M4", 1400);
    stop_at(2100);
    check_run("fourth run");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  task automatic end_bench();
    $display("FIGURE drop_muons_dropped %0d", total_drops);
    $display("FIGURE drop_events_vetoed %0d", vetoed_by_drops);
    $display("FIGURE drop_events_kept_by_exact_rule %0d", kept_by_exact);
    $display("FIGURE drop_events_optional %0d", optional_events);
    $display("FIGURE drop_events_optional_vetoed %0d", optional_vetoed);
    $display("FIGURE drop_events_eor_to_pileup %0d", eor_to_pileup);
    check(spi.miso_errors == 0, $sformatf("spi_miso high outside read data %0d times", spi.miso_errors));
    check(spi.overlaps == 0, "overlapping SPI frames");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("drop bench: %0d checks failed", errors);
    end
    $finish;
  endtask

  initial begin
    #20ms;
    check(1'b0, "watchdog");
    end_bench();
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);
    power_up();
    first_run();
    second_run();
    third_run();
    fourth_run();
    end_bench();
  end

endmodule
