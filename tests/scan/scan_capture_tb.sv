// =============================================================================
// scan_capture_tb.sv
// Scan capture through the clock gates of a netlist
// =============================================================================

`timescale 1ns / 1ps

module scan_capture_tb;

  // ===========================================================================
  // Timing
  // ===========================================================================

  localparam int  CHAINS     = 8;
  localparam real SCAN_HALF  = 20.0;
  localparam real TCK_HALF   = 50.0;
  localparam real POWER_UP   = 1.0;
  localparam real RST_LOW    = 20.0;
  localparam real TRST_LOW   = 100.0;
  localparam real SAMPLE     = 18.0;
  localparam real PULSE      = 1.0;
  localparam real TIME_LIMIT = 1_000_000.0;

  localparam logic [3:0] SCAN_MODE = 4'h2;

  // ===========================================================================
  // Pins
  // ===========================================================================

  logic       scan_clock  = 1'b0;
  logic       jtag_tck    = 1'b0;
  logic       rst_n;
  logic       jtag_trst_n;
  logic       jtag_tms    = 1'b1;
  logic       jtag_tdi    = 1'b0;
  logic       scan_enable = 1'b0;
  logic [7:0] scan_in     = '0;

  wire        spi_miso;
  wire        jtag_tdo;
  wire  [7:0] scan_out;

  always #(SCAN_HALF) scan_clock = ~scan_clock;
  always #(TCK_HALF) jtag_tck = ~jtag_tck;

  aberdovey dut (
    .adc0_data   ({scan_enable, 7'b0, scan_in[1:0]}),
    .adc1_data   ({7'b0, scan_in[4:2]}),
    .adc2_data   (10'b0),
    .adc3_data   ({7'b0, scan_in[7:5]}),
    .adc4_data   (10'b0),
    .adc_clk     (scan_clock),
    .clk         (scan_clock),
    .rst_n       (rst_n),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n),
    .status      (scan_out)
  );

  // ===========================================================================
  // Chain order
  // ===========================================================================

  `include "scan_order.svh"

  string flop_name  [FLOPS];
  int    flop_gate  [FLOPS];
  string gate_name  [GATES];
  int    flop_index [string];
  int    gate_index [string];
  int    shift_cycles;

  task automatic read_order();
    describe_flops(flop_name, flop_gate);
    describe_gates(gate_name);
    foreach (flop_name[index]) flop_index[flop_name[index]] = index;
    foreach (gate_name[index]) gate_index[gate_name[index]] = index;
    shift_cycles = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      shift_cycles = (CHAIN_LENGTH[chain] > shift_cycles) ? CHAIN_LENGTH[chain] : shift_cycles;
    end
  endtask

  function automatic int flop(string name);
    if (!flop_index.exists(name)) begin
      $display("CAPTURE FAIL: no scan flip-flop %s in the chain order", name);
      $fatal(1);
    end
    return flop_index[name];
  endfunction

  // ===========================================================================
  // Named groups
  // ===========================================================================

  // Each group is the flip-flops behind one gate. Its enable is computed
  // from the loaded registers as the RTL forms it, never from the gate pin.
  typedef enum int {
    COUNTER, SORTER, HISTOGRAM, SRAM, CHANNEL, STAGE0, STAGE3,
    OPERAND, CONFIG, SECOND, QUEUE, COUNT, SECOND0, ROOT_SECOND, GROUPS
  } group_t;

  localparam string CFD     = "g_cfd[1].u_cfd.";
  localparam string SHAPER  = "g_cfd[1].u_cfd.u_shaper.";
  localparam string DIVIDER = "g_cfd[1].u_cfd.u_divider.";
  localparam string FIFO    = "u_sorter.g_channel[0].u_fifo.";
  localparam string HEAD    = "u_sorter.u_node_low.u_head1.";
  localparam string HEAD0   = "u_sorter.u_node_low.u_head0.";
  localparam string ROOT0   = "u_sorter.u_node_root.u_head0.";
  localparam string EVENTS  = "u_gate.u_events.";
  localparam string RING    = "u_gate.u_ring.";
  localparam string TILE    = "u_hist.g_tile[0].u_tile.";
  localparam string TILE1   = "u_hist.g_tile[1].u_tile.";
  localparam string MEMORY  = "u_hist.g_tile[0].u_tile.g_bank[0].g_mem.u_mem0.";

  localparam string TILE_TAGS [5] = '{"access_hit", "access_lookup", "load_hit", "load_lookup", "update_hit"};

  string group_label [GROUPS] = '{
    "counter 3", "sorter fifo 0", "histogram address 0", "sram output 0",
    "cfd channel 1", "cfd divider 1 stage 0", "cfd divider 1 stage 3",
    "cfd operands 1", "configuration", "low node head 1 second", "event queue",
    "histogram count 1", "low node head 0 second", "root node head 0 second"
  };
  string group_gate [GROUPS] = '{
    "u_regs.g_counter[3].u_clock_gate.u_cell",
    {FIFO, "u_data_gate.u_cell"},
    {TILE, "u_address_gate.u_cell"},
    {MEMORY, "u_dout_gate.u_cell"},
    {CFD, "u_clock_gate.u_cell"},
    {DIVIDER, "g_stage[0].g_data_gate.u_clock_gate.u_cell"},
    {DIVIDER, "g_stage[3].g_data_gate.u_clock_gate.u_cell"},
    {CFD, "u_operand_gate.u_cell"},
    "u_regs.u_config_gate.u_cell",
    {HEAD, "u_second_gate.u_cell"},
    {EVENTS, "u_queue_gate.u_cell"},
    {TILE1, "u_count_gate.u_cell"},
    {HEAD0, "u_second_gate.u_cell"},
    {ROOT0, "u_second_gate.u_cell"}
  };
  int group_of_gate [GATES];

  // Patterns in which each group's enable is wanted high, pattern 0 on the
  // right. The CFD stages and operands follow the channel, and a
  // configuration write is refused while the run is busy, which also turns
  // the channel on. Both low node heads hold their node's output with the
  // root head 0 in_ready low, so that root head is wanted only where
  // neither of them is.
  localparam int PATTERNS = 16;
  localparam logic [PATTERNS-1:0] WANTED [GROUPS] = '{
    16'b1010_0101_1001_1010, // counter
    16'b1001_1001_0110_0110, // sorter
    16'b0110_1001_1010_1010, // histogram
    16'b0101_0110_0100_1110, // sram
    16'b1011_0110_1011_0110, // channel
    16'b0010_0100_1001_0010, // stage 0
    16'b1010_0010_1000_0110, // stage 3
    16'b1001_0100_1010_0010, // operands
    16'b0100_1001_0100_1000, // configuration
    16'b1010_1010_1011_0010, // second entry
    16'b0101_0011_0101_0110, // queue
    16'b1101_1010_0101_1010, // count
    16'b1001_0001_0010_1010, // low second entry 0
    16'b0100_0000_0100_0001  // root second entry 0
  };

  logic loaded [FLOPS];
  logic intended [FLOPS];

  function automatic logic state(string name);
    return loaded[flop(name)];
  endfunction

  function automatic logic [15:0] word(string name, int width);
    logic [15:0] value = '0;
    for (int index = 0; index < width; index++) value[index] = state($sformatf("%s[%0d]", name, index));
    return value;
  endfunction

  // The output ready of the FIFO is the head's registered in_ready. The
  // dispatcher's hit take is not a register, so it enters as unknown, and
  // the patterns hold slot at 0 to leave the histogram enable known.
  function automatic logic group_enable(group_t group);
    logic        channel_on;
    logic [1:0]  count;
    logic        out_valid, in_valid, out_ready;
    logic        load_output, load_from_store, bypass, store_write;
    logic        issue, issue_lookup, take_hit;
    logic [1:0]  issue_ch;
    logic [15:0] address;
    logic        address_threshold, address_baseline, address_config;
    logic        push, pop, reader_idle;

    channel_on = state("u_regs.run_busy") | state("u_regs.run_start");
    case (group)
      COUNTER: return state("u_regs.clear_start") | state("u_regs.count_pulse[3]");
      SORTER: begin
        out_valid       = state({FIFO, "out_valid"});
        count           = {state({FIFO, "store_count[1]"}), state({FIFO, "store_count[0]"})};
        in_valid        = state({CFD, "hit_valid_q"});
        out_ready       = state("u_sorter.u_node_low.u_head0.in_ready");
        load_output     = !out_valid | (out_valid & out_ready);
        load_from_store = load_output & (count != 2'd0);
        bypass          = load_output & (count == 2'd0) & in_valid;
        store_write     = in_valid & !bypass & ((count != 2'd3) | load_from_store);
        return store_write | load_from_store | bypass;
      end
      HISTOGRAM: begin
        take_hit     = 1'bx;
        issue        = state("u_hist.slot") & (state("u_hist.head_valid") | take_hit);
        issue_lookup = state("u_hist.head_valid") & state("u_hist.head_lookup");
        issue_ch     = state("u_hist.head_valid") ? {state("u_hist.head_ch[1]"), state("u_hist.head_ch[0]")}
                                                  : 2'bxx;
        return (issue & !issue_lookup & (issue_ch == 2'd0))
             | (issue & issue_lookup & (issue_ch == 2'd0))
             | state({TILE, "access_hit"}) | state({TILE, "access_lookup"})
             | state({TILE, "load_hit"}) | state({TILE, "load_lookup"})
             | state({TILE, "update_hit"}) | state("u_hist.clear_write");
      end
      SRAM:    return state({MEMORY, "access_q"});
      CHANNEL: return channel_on;
      STAGE0:  return channel_on & state({CFD, "detect_valid_q"}) & state({CFD, "detect_hit_q"});
      STAGE3:  return channel_on & state({DIVIDER, "g_stage[2].valid_q"})
                                 & state({DIVIDER, "g_stage[2].hit_q"});
      OPERAND: return channel_on & state({SHAPER, "valid_q[3]"}) & state({CFD, "armed_q"})
                                 & state({CFD, "previous_q[15]"}) & !state({SHAPER, "shaped_q[15]"});
      CONFIG: begin
        address           = word("u_spi.bus_addr", 16);
        address_threshold = (address[15:3] == 13'h0001) & (address[2:0] <= 3'd4);
        address_baseline  = (address[15:3] == 13'h0002) & (address[2:0] <= 3'd4);
        address_config    = (address[15:2] == 14'h0001) | address_threshold | address_baseline;
        return state("u_spi.bus_wr") & address_config & !state("u_regs.run_busy");
      end
      SECOND: return state({HEAD, "head_valid"}) & state({HEAD, "in_ready"})
                   & state("u_sorter.g_channel[1].u_fifo.out_valid");
      SECOND0: return state({HEAD0, "head_valid"}) & state({HEAD0, "in_ready"}) & state({FIFO, "out_valid"});
      ROOT_SECOND: return state({ROOT0, "head_valid"}) & state({ROOT0, "in_ready"})
                        & state("u_sorter.u_node_low.out_valid");
      QUEUE: begin
        push        = state({EVENTS, "stage3_valid"}) & state({EVENTS, "stage3_muon"});
        reader_idle = word({RING, "fetch_pointer"}, 13) == word({RING, "fetch_end"}, 13);
        pop         = state({EVENTS, "decide_ready"}) & reader_idle;
        return push | pop;
      end
      COUNT: return state("u_hist.clear_write") | state({TILE1, "update_hit"}) | state({TILE1, "update_lookup"});
      default: return 1'bx;
    endcase
  endfunction

  // ===========================================================================
  // Patterns
  // ===========================================================================

  function automatic void set(string name, logic value);
    intended[flop(name)] = value;
  endfunction

  function automatic logic sent(string name);
    return intended[flop(name)];
  endfunction

  function automatic void set_word(string name, int width, logic [15:0] value);
    for (int index = 0; index < width; index++) set($sformatf("%s[%0d]", name, index), value[index]);
  endfunction

  // Half the crossings and stage hits of every channel, so that the gates
  // outside the named groups see their enables both ways
  function automatic void bias_channels();
    string channel;

    for (int index = 0; index < 5; index++) begin
      channel = $sformatf("g_cfd[%0d].u_cfd.", index);
      if ($urandom_range(1)) begin
        set({channel, "u_shaper.valid_q[3]"}, 1'b1);
        set({channel, "armed_q"}, 1'b1);
        set({channel, "previous_q[15]"}, 1'b1);
        set({channel, "u_shaper.shaped_q[15]"}, 1'b0);
      end
      if ($urandom_range(1)) begin
        set({channel, "detect_valid_q"}, 1'b1);
        set({channel, "detect_hit_q"}, 1'b1);
      end
      for (int stage = 0; stage < 6; stage++) begin
        if ($urandom_range(1)) begin
          set($sformatf("%su_divider.g_stage[%0d].valid_q", channel, stage), 1'b1);
          set($sformatf("%su_divider.g_stage[%0d].hit_q", channel, stage), 1'b1);
        end
      end
    end
    for (int tile = 0; tile < 4; tile++) begin
      if ($urandom_range(1)) begin
        foreach (TILE_TAGS[tag]) set($sformatf("u_hist.g_tile[%0d].u_tile.%s", tile, TILE_TAGS[tag]), 1'b0);
      end
    end
  endfunction

  // Half the other sorter FIFOs emptied and half the other head buffers
  // offered a second entry. Each of these enables needs three registers at
  // once, which random bits alone set in too few patterns.
  localparam string OFFERED_HEAD [5] = '{
    "u_sorter.u_node_high.u_head0.", "u_sorter.u_node_high.u_head1.", "u_sorter.u_node_root.u_head1.",
    "u_gate.u_merge.u_head0.", "u_gate.u_merge.u_head1."
  };
  localparam string OFFERED_BY [5] = '{
    "u_sorter.g_channel[2].u_fifo.out_valid", "u_sorter.g_channel[3].u_fifo.out_valid",
    "u_sorter.u_node_high.out_valid", "u_gate.u_muon_fifo.out_valid", "u_sorter.u_node_root.out_valid"
  };

  function automatic void bias_sorter();
    string fifo;

    for (int channel = 1; channel < 4; channel++) begin
      if ($urandom_range(1)) begin
        fifo = $sformatf("u_sorter.g_channel[%0d].u_fifo.", channel);
        set({fifo, "store_count[0]"}, 1'b0);
        set({fifo, "store_count[1]"}, 1'b0);
        set($sformatf("g_cfd[%0d].u_cfd.hit_valid_q", channel + 1), 1'b0);
      end
    end
    foreach (OFFERED_HEAD[head]) begin
      if ($urandom_range(1)) begin
        set({OFFERED_HEAD[head], "head_valid"}, 1'b1);
        set({OFFERED_HEAD[head], "in_ready"}, 1'b1);
        set(OFFERED_BY[head], 1'b1);
      end
    end
  endfunction

  // Random bits everywhere, then the registers behind each wanted enable.
  // Where a group's enable is wanted low, one of its terms is chosen at
  // random to turn it off.
  task automatic make_pattern(int pattern);
    logic [GROUPS-1:0] wanted;
    int                term;

    foreach (wanted[group]) wanted[group] = WANTED[group][pattern];
    foreach (intended[index]) intended[index] = logic'($urandom_range(1));
    bias_channels();
    bias_sorter();

    set("u_regs.run_start", 1'b0);
    set("u_hist.slot", 1'b0);

    // A read of the bank at every capture makes the macro output known
    // from the second pattern on
    set({TILE, "bank_men[0]"}, 1'b1);
    set({TILE, "bank_ren[0]"}, 1'b1);
    set({TILE, "bank_wen[0]"}, 1'b0);

    // Counter, by the clear in the last pattern
    set("u_regs.clear_start", wanted[COUNTER] && pattern == PATTERNS - 1);
    set("u_regs.count_pulse[3]", wanted[COUNTER] && pattern != PATTERNS - 1);

    // Sorter FIFO, by an output load from the array
    if (wanted[SORTER]) begin
      set({FIFO, "store_count[0]"}, 1'b1);
      set("u_sorter.u_node_low.u_head0.in_ready", 1'b1);
    end else begin
      set({FIFO, "store_count[0]"}, 1'b0);
      set({FIFO, "store_count[1]"}, 1'b0);
      set({CFD, "hit_valid_q"}, 1'b0);
    end

    if (wanted[HISTOGRAM]) begin
      set({TILE, "access_hit"}, 1'b1);
    end else begin
      foreach (TILE_TAGS[tag]) set({TILE, TILE_TAGS[tag]}, 1'b0);
    end

    set({MEMORY, "access_q"}, wanted[SRAM]);
    set("u_regs.run_busy", wanted[CHANNEL]);

    // Divider stages, by the hit flag at stage 0 and the valid flag at stage 3
    set({CFD, "detect_hit_q"}, wanted[STAGE0]);
    if (wanted[STAGE0]) set({CFD, "detect_valid_q"}, 1'b1);
    set({DIVIDER, "g_stage[2].valid_q"}, wanted[STAGE3]);
    if (wanted[STAGE3]) set({DIVIDER, "g_stage[2].hit_q"}, 1'b1);

    // Operands, by a crossing with a valid shaper output
    term = $urandom_range(3);
    set({SHAPER, "valid_q[3]"}, wanted[OPERAND] || term != 0);
    set({CFD, "armed_q"}, wanted[OPERAND] || term != 1);
    set({CFD, "previous_q[15]"}, wanted[OPERAND] || term != 2);
    set({SHAPER, "shaped_q[15]"}, !wanted[OPERAND] && term == 3);

    // Configuration, by a write to one of its 14 addresses. Where the
    // channel is on, the write is refused.
    term = $urandom_range(13);
    set_word("u_spi.bus_addr", 16, 16'(term + ((term < 9) ? 4 : 7)));
    set("u_spi.bus_wr", wanted[CONFIG] || wanted[CHANNEL]);

    // Second entry, with the node's output held so that the head keeps its
    // entry and the second one loads
    term = $urandom_range(2);
    set({HEAD, "head_valid"}, wanted[SECOND] || term != 0);
    set({HEAD, "in_ready"}, wanted[SECOND] || term != 1);
    set("u_sorter.g_channel[1].u_fifo.out_valid", wanted[SECOND] || term != 2);
    if (wanted[SECOND]) begin
      set("u_sorter.u_node_low.out_valid", 1'b1);
      set("u_sorter.u_node_root.u_head0.in_ready", 1'b0);
    end

    // Second entry of the low node head 0, held the same way. Its in_ready
    // is the out_ready of the sorter FIFO, which that group may have raised.
    term = $urandom_range(wanted[SORTER] ? 1 : 2);
    set({HEAD0, "head_valid"}, wanted[SECOND0] || term != 0);
    set({FIFO, "out_valid"}, wanted[SECOND0] || term != 1);
    if (!wanted[SORTER]) set({HEAD0, "in_ready"}, wanted[SECOND0] || term != 2);
    if (wanted[SECOND0]) begin
      set("u_sorter.u_node_low.out_valid", 1'b1);
      set({ROOT0, "in_ready"}, 1'b0);
    end

    // Second entry of the root head 0, with the root's output held by the
    // gate unit's merge
    term = $urandom_range(2);
    if (!wanted[SECOND] && !wanted[SECOND0]) begin
      set({ROOT0, "head_valid"}, wanted[ROOT_SECOND] || term != 0);
      set("u_sorter.u_node_low.out_valid", wanted[ROOT_SECOND] || term != 1);
      set({ROOT0, "in_ready"}, wanted[ROOT_SECOND] || term != 2);
    end
    if (wanted[ROOT_SECOND]) begin
      set("u_sorter.u_node_root.out_valid", 1'b1);
      set("u_gate.u_merge.u_head1.in_ready", 1'b0);
    end

    // Event queue, by a push into one of its eight slots or by a pop with
    // the ring reader idle
    term = $urandom_range(3);
    if (wanted[QUEUE] && term[0]) begin
      set({EVENTS, "stage3_valid"}, 1'b1);
      set({EVENTS, "stage3_muon"}, 1'b1);
      set({EVENTS, "event_count[3]"}, 1'b0);
    end else if (wanted[QUEUE]) begin
      set({EVENTS, "decide_ready"}, 1'b1);
      for (int index = 0; index < 13; index++) begin
        set($sformatf("%sfetch_end[%0d]", RING, index), sent($sformatf("%sfetch_pointer[%0d]", RING, index)));
      end
    end else begin
      set({EVENTS, term[0] ? "stage3_valid" : "stage3_muon"}, 1'b0);
      if (term[1]) begin
        set({EVENTS, "decide_ready"}, 1'b0);
      end else begin
        set({RING, "fetch_end[0]"}, !sent({RING, "fetch_pointer[0]"}));
      end
    end

    // Histogram count of tile 1, by an update or a lookup, or by a clear
    // where the address of tile 0 may load too
    set({TILE1, "update_hit"}, 1'b0);
    set({TILE1, "update_lookup"}, 1'b0);
    set("u_hist.clear_write", 1'b0);
    if (wanted[COUNT]) begin
      term = $urandom_range(wanted[HISTOGRAM] ? 2 : 1);
      set((term == 0) ? {TILE1, "update_hit"} : (term == 1) ? {TILE1, "update_lookup"} : "u_hist.clear_write", 1'b1);
    end
  endtask

  // ===========================================================================
  // TAP
  // ===========================================================================

  task automatic tap_step(input logic tms, input logic tdi);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
  endtask

  task automatic load_instruction(input logic [3:0] instruction);
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, instruction[index]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // ===========================================================================
  // Results
  // ===========================================================================

  string reasons [$];
  int    failures;
  int    examples;

  int load_wrong, unload_wrong;
  int ungated_bits, ungated_wrong, ungated_unknown;
  int pulse_wrong;
  int gated_bits, gated_wrong, gated_unknown_enable;
  int test_high_capture, test_low_shift;
  int group_low [GROUPS];
  int group_high [GROUPS];
  int group_load_seen [GROUPS];
  int group_hold_seen [GROUPS];
  int group_wrong [GROUPS];
  int group_pulse_wrong [GROUPS];
  int gate_wrong [GATES];
  int gate_pulse_wrong [GATES];
  int gate_test_wrong [GATES];
  bit gate_seen_high [GATES];
  bit gate_seen_low [GATES];

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function automatic void note(string reason);
    failures++;
    if (reasons.size() < 12) begin
      reasons.push_back(reason);
    end
  endfunction

  function automatic void example(string text);
    if (examples < 20) begin
      $display("CAPTURE: %s", text);
    end
    examples++;
  endfunction

  // ===========================================================================
  // Shift and capture
  // ===========================================================================

  logic data        [FLOPS];
  logic captured    [FLOPS];
  logic unloaded    [FLOPS];
  logic scratch     [FLOPS];
  logic gate_enable [GATES];
  logic gate_test   [GATES];
  logic shift_enable [GATES];
  logic shift_test  [GATES];
  logic gate_clock  [GATES];

  // Inputs change and outputs are sampled on the falling edge. Position p
  // of a chain of length L takes the bit sent in cycle S - 1 - p of an
  // S-cycle load, and cycle k of the next load shows position L - 1 - k.
  task automatic shift(input bit load_next, input bit unload_previous);
    int position;

    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge scan_clock);
      if (cycle == 0) begin
        read_flops(scratch, captured);
        scan_enable = 1'b1;
      end
      if (cycle == shift_cycles / 2) begin
        read_gates(shift_enable, shift_test);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (unload_previous && cycle < CHAIN_LENGTH[chain]) begin
          unloaded[CHAIN_START[chain] + CHAIN_LENGTH[chain] - 1 - cycle] = scan_out[chain];
        end
        position       = shift_cycles - 1 - cycle;
        scan_in[chain] = (load_next && position < CHAIN_LENGTH[chain])
                       ? intended[CHAIN_START[chain] + position] : 1'b0;
      end
    end
  endtask

  // Scan enable falls half a period before the capture edge. Data inputs
  // and gate pins are read 2 ns before that edge, and the gated clocks
  // 1 ns after it, while clk is still high.
  task automatic capture(int pattern);
    @(negedge scan_clock);
    read_flops(scratch, loaded);
    foreach (loaded[index]) begin
      if (loaded[index] !== intended[index]) begin
        load_wrong++;
        example($sformatf("pattern %0d  %s loaded %b, %b was sent", pattern, flop_name[index],
                          loaded[index], intended[index]));
      end
    end
    scan_enable = 1'b0;
    #(SAMPLE);
    read_flops(data, scratch);
    read_gates(gate_enable, gate_test);
    @(posedge scan_clock);
    #(PULSE);
    read_clocks(gate_clock);
  endtask

  // ===========================================================================
  // Checks
  // ===========================================================================

  function automatic void judge(int pattern);
    logic  enable [GROUPS];
    logic  expected;
    logic  pulse;
    int    bits [GROUPS];
    int    differing [GROUPS];
    int    wrong [GROUPS];
    int    unknown [GROUPS];
    int    held [GROUPS];
    int    took [GROUPS];
    int    group;
    string seen;

    foreach (enable[index]) begin
      enable[index]    = group_enable(group_t'(index));
      bits[index]      = 0;
      differing[index] = 0;
      wrong[index]     = 0;
      unknown[index]   = 0;
      held[index]      = 0;
      took[index]      = 0;
    end

    // Test enables, capture pulses, and the enable pins for the summary
    foreach (gate_test[gate]) begin
      gate_seen_high[gate] |= (gate_enable[gate] === 1'b1);
      gate_seen_low[gate]  |= (gate_enable[gate] === 1'b0);
      if (gate_test[gate] !== 1'b0) begin
        test_high_capture++;
        gate_test_wrong[gate]++;
      end
      if (shift_test[gate] !== 1'b1) begin
        test_low_shift++;
        gate_test_wrong[gate]++;
      end
      if (gate_clock[gate] !== gate_enable[gate]) begin
        pulse_wrong++;
        gate_pulse_wrong[gate]++;
        example($sformatf("pattern %0d  %s %s the capture edge with enable pin %b", pattern, gate_name[gate],
                          (gate_clock[gate] === 1'b1) ? "passed" : "blocked", gate_enable[gate]));
      end
    end

    // Capture
    foreach (captured[index]) begin
      group = (flop_gate[index] >= 0) ? group_of_gate[flop_gate[index]] : -1;
      if (flop_gate[index] < 0) begin
        expected = data[index];
        ungated_bits++;
        ungated_unknown += $isunknown(data[index]);
        if (captured[index] !== expected) begin
          ungated_wrong++;
          example($sformatf("pattern %0d  ungated %s captured %b, data input %b", pattern,
                            flop_name[index], captured[index], data[index]));
        end
      end else if (group >= 0) begin
        expected = (enable[group] === 1'b1) ? data[index] : loaded[index];
        bits[group]++;
        differing[group] += (data[index] !== loaded[index]);
        unknown[group]   += $isunknown(data[index]);
        if (data[index] !== loaded[index]) begin
          held[group] += (captured[index] === loaded[index]);
          took[group] += (captured[index] === data[index]);
        end
        if (captured[index] !== expected) begin
          wrong[group]++;
        end
      end else begin
        gated_bits++;
        if ($isunknown(gate_enable[flop_gate[index]])) begin
          gated_unknown_enable++;
        end
        expected = gate_enable[flop_gate[index]] ? data[index] : loaded[index];
        if (captured[index] !== expected) begin
          gated_wrong++;
          gate_wrong[flop_gate[index]]++;
          example($sformatf("pattern %0d  %s behind %s (enable pin %b) captured %b, loaded %b, data %b",
                            pattern, flop_name[index], gate_name[flop_gate[index]],
                            gate_enable[flop_gate[index]], captured[index], loaded[index], data[index]));
        end
      end
    end

    // Unload through the scan-out pads
    foreach (unloaded[index]) begin
      if (unloaded[index] !== captured[index]) begin
        unload_wrong++;
        example($sformatf("pattern %0d  %s unloaded %b, captured %b", pattern, flop_name[index],
                          unloaded[index], captured[index]));
      end
    end

    // One line a group
    for (int index = 0; index < GROUPS; index++) begin
      if (differing[index] == 0) begin
        seen = "either";
      end else if (held[index] == differing[index]) begin
        seen = "hold";
      end else if (took[index] == differing[index]) begin
        seen = "load";
      end else begin
        seen = "mixed";
      end
      pulse = gate_clock[gate_index[group_gate[index]]];
      $display("CAPTURE: pattern %0d  %s enable %b  expected %s  seen %s bits %3d  differing %3d  unknown data %2d  wrong %3d  gate pin %b  pulse %b",
               pattern, pad(group_label[index], 23), enable[index], enable[index] ? "load" : "hold", pad(seen, 7),
               bits[index], differing[index], unknown[index], wrong[index],
               gate_enable[gate_index[group_gate[index]]], pulse);
      if ($isunknown(enable[index])) begin
        note($sformatf("%s has an unknown enable in pattern %0d", group_label[index], pattern));
        continue;
      end
      if (enable[index]) begin
        group_high[index]++;
        group_load_seen[index] += (differing[index] > 0 && wrong[index] == 0);
      end else begin
        group_low[index]++;
        group_hold_seen[index] += (differing[index] > 0 && wrong[index] == 0);
      end
      if (wrong[index] > 0) begin
        group_wrong[index]++;
        note($sformatf("%s %s with enable %b in pattern %0d (%0d of %0d bits wrong)",
                       group_label[index], (seen == "mixed") ? "partly loaded" : (enable[index] ? "held" : "loaded"),
                       enable[index], pattern, wrong[index], bits[index]));
      end
      if (pulse !== enable[index]) begin
        group_pulse_wrong[index]++;
        note($sformatf("%s gate %s the capture edge with enable %b in pattern %0d", group_label[index],
                       (pulse === 1'b1) ? "passed" : "blocked", enable[index], pattern));
      end
    end
  endfunction

  // Up to three gate names with a nonzero count
  function automatic string some_gates(int count [GATES], output int gates);
    string names = "";
    gates = 0;
    foreach (count[gate]) begin
      if (count[gate] > 0) begin
        if (gates < 3) names = {names, " ", gate_name[gate]};
        gates++;
      end
    end
    return names;
  endfunction

  function automatic void summarize();
    int    gates_wrong;
    int    gates_both;
    int    pulse_gates;
    int    test_gates;
    string names;
    string pulse_names;
    string test_names;

    $display("CAPTURE SUMMARY: load      %0d flip-flops x %0d patterns, %0d wrong", FLOPS, PATTERNS, load_wrong);
    $display("CAPTURE SUMMARY: unload    %0d flip-flops x %0d patterns, %0d wrong", FLOPS, PATTERNS, unload_wrong);
    $display("CAPTURE SUMMARY: ungated   %0d bits compared, %0d wrong, %0d with unknown data",
             ungated_bits, ungated_wrong, ungated_unknown);
    names       = some_gates(gate_wrong, gates_wrong);
    pulse_names = some_gates(gate_pulse_wrong, pulse_gates);
    test_names  = some_gates(gate_test_wrong, test_gates);
    $display("CAPTURE SUMMARY: other gated flip-flops  %0d bits compared against their gate pin, %0d wrong at %0d gates, %0d unknown enables",
             gated_bits, gated_wrong, gates_wrong, gated_unknown_enable);
    // Information only, since some enables come from logic that the
    // patterns do not reach
    gates_both = 0;
    foreach (gate_seen_high[gate]) gates_both += (gate_seen_high[gate] && gate_seen_low[gate]);
    $display("CAPTURE SUMMARY: enable pins  %0d of %0d gates seen both low and high", gates_both, GATES);
    foreach (gate_seen_high[gate]) begin
      if (!gate_seen_high[gate] || !gate_seen_low[gate]) begin
        $display("CAPTURE NOTE: enable pin of %s never %s", gate_name[gate], gate_seen_high[gate] ? "low" : "high");
      end
    end
    $display("CAPTURE SUMMARY: test enables  high in capture %0d, low in shift %0d (of %0d gates x %0d patterns)",
             test_high_capture, test_low_shift, GATES, PATTERNS);
    $display("CAPTURE SUMMARY: capture pulses  %0d gates x %0d patterns against their enable pin, %0d wrong at %0d gates",
             GATES, PATTERNS, pulse_wrong, pulse_gates);

    for (int index = 0; index < GROUPS; index++) begin
      $display("CAPTURE GROUP: %s enable low in %0d and high in %0d patterns, hold seen %0d, load seen %0d, wrong in %0d, pulse wrong in %0d",
               pad(group_label[index], 23), group_low[index], group_high[index], group_hold_seen[index],
               group_load_seen[index], group_wrong[index], group_pulse_wrong[index]);
      if (group_low[index] == 0 || group_high[index] == 0) begin
        note($sformatf("%s never saw its enable both low and high", group_label[index]));
      end
      if (group_load_seen[index] == 0) begin
        note($sformatf("%s never showed a load that differs from a hold", group_label[index]));
      end
    end

    if (load_wrong > 0)   note($sformatf("%0d bits loaded wrong through the scan-in pads", load_wrong));
    if (unload_wrong > 0) note($sformatf("%0d bits unloaded wrong through the scan-out pads", unload_wrong));
    if (ungated_wrong > 0) note($sformatf("%0d ungated bits did not capture their data input", ungated_wrong));
    if (gated_wrong > 0) note($sformatf("%0d bits at %0d other gates disagree with their enable pin:%s",
                                        gated_wrong, gates_wrong, names));
    if (gated_unknown_enable > 0) note($sformatf("%0d bits behind gates with an unknown enable pin", gated_unknown_enable));
    if (pulse_wrong > 0) note($sformatf("%0d capture pulses at %0d gates disagree with their enable pin:%s",
                                        pulse_wrong, pulse_gates, pulse_names));
    if (test_high_capture > 0) note($sformatf("test enable not low in capture at %0d gate samples:%s",
                                              test_high_capture, test_names));
    if (test_low_shift > 0) note($sformatf("test enable not high in shift at %0d gate samples:%s",
                                           test_low_shift, test_names));
  endfunction

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    #(TIME_LIMIT);
    $display("CAPTURE FAIL: no verdict within %0.0f ns", TIME_LIMIT);
    $fatal(1);
  end

  initial begin
    read_order();
    foreach (group_of_gate[gate]) group_of_gate[gate] = -1;
    for (int index = 0; index < GROUPS; index++) begin
      if (!gate_index.exists(group_gate[index])) begin
        $display("CAPTURE FAIL: no clock gate %s", group_gate[index]);
        $fatal(1);
      end
      group_of_gate[gate_index[group_gate[index]]] = index;
    end

    // Both resets from power-up, then the TAP selects SCAN_MODE
    #(POWER_UP);
    rst_n       = 1'b0;
    jtag_trst_n = 1'b0;
    #(RST_LOW);
    rst_n = 1'b1;
    #(TRST_LOW - RST_LOW);
    jtag_trst_n = 1'b1;
    load_instruction(SCAN_MODE);

    // Each load unloads the pattern before it
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      make_pattern(pattern);
      shift(1'b1, pattern > 0);
      if (pattern > 0) begin
        judge(pattern - 1);
      end
      capture(pattern);
    end
    shift(1'b0, 1'b1);
    judge(PATTERNS - 1);
    summarize();

    if (failures == 0) begin
      $display("CAPTURE PASS");
    end else begin
      foreach (reasons[index]) $display("CAPTURE: failed: %s", reasons[index]);
      $error("capture check failed");
      $display("CAPTURE FAIL: %s%s", reasons[0], (failures > 1) ? $sformatf(" (and %0d more)", failures - 1) : "");
    end
    $finish;
  end

endmodule
