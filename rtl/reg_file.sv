// =============================================================================
// reg_file.sv
// Registers, counters, run control and BIST request
// =============================================================================

module reg_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             bus_wr,
  input  logic             bus_rd,
  input  logic [15:0]      bus_addr,
  input  logic [31:0]      bus_wdata,
  output logic             bus_rvalid,
  output logic [31:0]      bus_rdata,

  output logic [31:0]      gate_start,
  output logic [31:0]      gate_end,
  output logic [4:0]       bin_shift,
  output logic [3:0]       cfd_delay,
  output logic [3:0]       cfd_atten,
  output logic [4:0][9:0]  threshold,
  output logic [4:0][9:0]  baseline,

  output logic             run_start,
  output logic             run_req,
  output logic             run_active,
  output logic             run_busy,
  input  logic             gate_drained,
  input  logic             hist_busy,

  input  logic [4:0]       hit_found,
  input  logic [4:0]       hit_lost,
  input  logic             ev_accepted,
  input  logic             ev_pileup,
  input  logic             ev_eor,
  input  logic             ev_overflow,
  input  logic             bin_overflow,
  input  logic             hit_binned,

  output logic             clear_start,
  input  logic             clear_busy,

  output logic             hist_rd_req,
  output logic [1:0]       hist_rd_ch,
  output logic [10:0]      hist_rd_bin,
  input  logic             hist_rd_valid,
  input  logic [31:0]      hist_rd_count,

  input  logic             mbist_req_tck,
  output logic             mbist_ack,
  output logic             mbist_start,
  input  logic             mbist_active,
  input  logic             mbist_done,
  input  logic [9:0]       mbist_fail,
  output logic             mbist_refused,

  output logic [7:0]       status
);

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL    = 16'h0001;
  localparam logic [15:0] ADDR_STATUS     = 16'h0002;
  localparam logic [15:0] ADDR_REFUSED    = 16'h0003;
  localparam logic [15:0] ADDR_GATE_START = 16'h0004;
  localparam logic [15:0] ADDR_GATE_END   = 16'h0005;
  localparam logic [15:0] ADDR_BIN_SHIFT  = 16'h0006;
  localparam logic [15:0] ADDR_CFD_SHAPE  = 16'h0007;

  localparam logic [31:0] CHIP_ID         = 32'hAB0D_0001;

  localparam logic [31:0] RESET_GATE_END  = 32'h0004_0000;
  localparam logic [4:0]  RESET_BIN_SHIFT = 5'd8;
  localparam logic [3:0]  RESET_DELAY     = 4'd2;
  localparam logic [3:0]  RESET_ATTEN     = 4'd8;
  localparam logic [9:0]  RESET_THRESHOLD = 10'h3FF;

  localparam int COUNTERS = 16;

  // REFUSED bits
  localparam int REFUSED_CONFIG  = 0;
  localparam int REFUSED_START   = 1;
  localparam int REFUSED_CLEAR   = 2;
  localparam int REFUSED_READOUT = 3;
  localparam int REFUSED_MBIST   = 4;
  localparam int REFUSED_SEVERAL = 5;

  // run_req is held for at least 64 cycles after a run start, even when a
  // stop comes earlier. The round trip of run_req through the adc_clk domain
  // and the clearing of the previous run's end-of-run flags take about 10
  // cycles, and the channels only see an end of run after the acknowledge
  // has risen.
  localparam logic [5:0] RUN_MINIMUM = 6'd63;

  // The drained condition must hold for 4 cycles before run_busy falls, so
  // that a hit passing from the gate unit to the histogram between their
  // two flags is not missed.
  localparam logic [1:0] DRAIN_CONFIRM = 2'd3;

  // -------------------------------------------------------------------------
  // Address decode
  // -------------------------------------------------------------------------

  logic       address_config;
  logic       address_threshold;
  logic       address_baseline;
  logic       address_hist;
  logic [2:0] address_channel;

  assign address_channel   = bus_addr[2:0];
  assign address_threshold = (bus_addr[15:3] == 13'h0001) & (address_channel <= 3'd4);
  assign address_baseline  = (bus_addr[15:3] == 13'h0002) & (address_channel <= 3'd4);
  assign address_config    = (bus_addr[15:2] == 14'h0001) | address_threshold | address_baseline;
  assign address_hist      = (bus_addr[15:13] == 3'b100);

  // -------------------------------------------------------------------------
  // Busy flags
  // -------------------------------------------------------------------------

  // clear_busy and mbist_active may rise a cycle after their start pulse,
  // so a local flag covers the gap to keep refusals exact.
  logic clear_pending;
  logic bist_pending;
  logic hist_dirty;
  logic clear_active;
  logic bist_active;

  assign clear_active = clear_busy | clear_pending;
  assign bist_active  = mbist_active | bist_pending;

  // -------------------------------------------------------------------------
  // Commands
  // -------------------------------------------------------------------------

  logic       control_write;
  logic [2:0] command;
  logic       command_several;
  logic       start_request;
  logic       stop_request;
  logic       clear_request;
  logic       start_accept;
  logic       clear_accept;
  logic       config_write;
  logic       config_refuse;
  logic       readout_request;
  logic       readout_refuse;
  logic       hist_waiting;

  assign control_write   = bus_wr & (bus_addr == ADDR_CONTROL);
  assign command         = bus_wdata[2:0];
  assign command_several = control_write & (command != 3'b000) & (command != 3'b001) & (command != 3'b010) & (command != 3'b100);
  assign start_request   = control_write & (command == 3'b001);
  assign stop_request    = control_write & (command == 3'b010);
  assign clear_request   = control_write & (command == 3'b100);

  assign start_accept    = start_request & ~run_busy & ~clear_active & ~bist_active & ~hist_dirty;
  assign clear_accept    = clear_request & ~run_busy & ~clear_active & ~bist_active;

  assign config_write    = bus_wr & address_config & ~run_busy;
  assign config_refuse   = bus_wr & address_config & run_busy;

  assign readout_request = bus_rd & address_hist;
  assign readout_refuse  = readout_request & (run_busy | clear_active | bist_active);

  // -------------------------------------------------------------------------
  // BIST request handshake
  // -------------------------------------------------------------------------

  logic mbist_req_sync;
  logic mbist_request;
  logic mbist_accept;
  logic mbist_refuse;

  // The request synchronizer and the acknowledge reset to 1, so that a
  // request still held by the TAP across a core reset is taken as already
  // seen and dropped instead of starting a second BIST.
  sync_cell #(.RESET_VALUE(1'b1)) u_sync_mbist_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_req_tck),
    .q     (mbist_req_sync)
  );

  // An SPI command or readout in the same cycle wins, and the BIST request
  // is refused as if it had come one cycle later. A readout still waiting
  // for its slot refuses it too, because its SRAM read would fall next to
  // the rise of A_BIST_EN.
  assign mbist_request = mbist_req_sync & ~mbist_ack;
  assign mbist_accept  = mbist_request & ~run_busy & ~clear_active & ~bist_active & ~start_accept & ~clear_accept & ~readout_request & ~hist_waiting;
  assign mbist_refuse  = mbist_request & ~mbist_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_ack     <= 1'b1;
      mbist_start   <= 1'b0;
      mbist_refused <= 1'b0;
    end else begin
      mbist_ack   <= mbist_req_sync;
      mbist_start <= mbist_accept;

      if (mbist_accept) begin
        mbist_refused <= 1'b0;
      end else if (mbist_refuse) begin
        mbist_refused <= 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Run control
  // -------------------------------------------------------------------------

  logic       gate_drained_q;
  logic       hist_busy_q;
  logic [5:0] run_hold;
  logic [1:0] drain_count;
  logic       drain_seen;

  assign drain_seen = ~run_active & ~run_req & gate_drained_q & ~hist_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_drained_q <= 1'b0;
      hist_busy_q    <= 1'b0;
      run_start      <= 1'b0;
      run_active     <= 1'b0;
      run_req        <= 1'b0;
      run_busy       <= 1'b0;
      run_hold       <= '0;
      drain_count    <= '0;
    end else begin
      gate_drained_q <= gate_drained;
      hist_busy_q    <= hist_busy;
      run_start      <= start_accept;

      if (run_hold != '0) begin
        run_hold <= run_hold - 6'd1;
      end

      if (start_accept) begin
        run_active <= 1'b1;
        run_req    <= 1'b1;
        run_busy   <= 1'b1;
        run_hold   <= RUN_MINIMUM;
      end else if (stop_request & run_active) begin
        run_active <= 1'b0;
        if (run_hold == '0) begin
          run_req <= 1'b0;
        end
      end else if (~run_active & (run_hold == '0)) begin
        run_req <= 1'b0;
      end

      if (drain_seen & run_busy) begin
        drain_count <= drain_count + 2'd1;
        if (drain_count == DRAIN_CONFIRM) begin
          run_busy <= 1'b0;
        end
      end else begin
        drain_count <= '0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Clear and histogram state
  // -------------------------------------------------------------------------

  logic clear_busy_last;
  logic mbist_active_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_start       <= 1'b0;
      clear_pending     <= 1'b0;
      bist_pending      <= 1'b0;
      clear_busy_last   <= 1'b0;
      mbist_active_last <= 1'b0;
      hist_dirty        <= 1'b1;
    end else begin
      clear_start       <= clear_accept;
      clear_busy_last   <= clear_busy;
      mbist_active_last <= mbist_active;

      if (clear_accept) begin
        clear_pending <= 1'b1;
      end else if (clear_busy) begin
        clear_pending <= 1'b0;
      end

      if (mbist_accept) begin
        bist_pending <= 1'b1;
      end else if (mbist_active) begin
        bist_pending <= 1'b0;
      end

      if (mbist_active_last & ~mbist_active) begin
        hist_dirty <= 1'b1;
      end else if (clear_busy_last & ~clear_busy) begin
        hist_dirty <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Configuration registers
  // -------------------------------------------------------------------------

  logic config_clk;

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_write),
    .scan_en   (scan_en),
    .gclk      (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_start <= '0;
      gate_end   <= RESET_GATE_END;
      bin_shift  <= RESET_BIN_SHIFT;
      cfd_delay  <= RESET_DELAY;
      cfd_atten  <= RESET_ATTEN;
      threshold  <= {5{RESET_THRESHOLD}};
      baseline   <= '0;
    end else if (config_write) begin
      case (bus_addr)
        ADDR_GATE_START: gate_start <= bus_wdata;
        ADDR_GATE_END:   gate_end   <= bus_wdata;
        ADDR_BIN_SHIFT:  bin_shift  <= bus_wdata[4:0];
        ADDR_CFD_SHAPE: begin
          cfd_delay <= bus_wdata[3:0];
          cfd_atten <= bus_wdata[7:4];
        end
        default: begin
          if (address_threshold) begin
            threshold[address_channel] <= bus_wdata[9:0];
          end
          if (address_baseline) begin
            baseline[address_channel] <= bus_wdata[9:0];
          end
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // REFUSED and lost flag
  // -------------------------------------------------------------------------

  logic [5:0] refused;
  logic [5:0] refused_set;
  logic [5:0] refused_clear;
  logic       lost;
  logic       lost_event;

  assign refused_set[REFUSED_CONFIG]  = config_refuse;
  assign refused_set[REFUSED_START]   = start_request & ~start_accept;
  assign refused_set[REFUSED_CLEAR]   = clear_request & ~clear_accept;
  assign refused_set[REFUSED_READOUT] = readout_refuse;
  assign refused_set[REFUSED_MBIST]   = mbist_refuse;
  assign refused_set[REFUSED_SEVERAL] = command_several;

  assign refused_clear = (bus_wr & (bus_addr == ADDR_REFUSED)) ? bus_wdata[5:0] : 6'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= '0;
    end else begin
      refused <= (refused & ~refused_clear) | refused_set;
    end
  end

  // -------------------------------------------------------------------------
  // Counters
  // -------------------------------------------------------------------------

  // Index order follows the addresses: HITS[0:4], LOST[0:4], then the
  // event, bin overflow and binned counters at 0x0030 to 0x0035. The
  // registered clear_start zeroes them, which keeps the bus decode off the
  // enables of all 512 counter bits.
  logic [COUNTERS-1:0] count_pulse;
  logic [31:0]         counter [COUNTERS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_pulse <= '0;
      lost_event  <= 1'b0;
    end else begin
      count_pulse <= {hit_binned, bin_overflow, ev_overflow, ev_eor, ev_pileup, ev_accepted, hit_lost, hit_found};
      lost_event  <= (hit_lost != 5'b0) | ev_overflow;
    end
  end

  // Each counter takes a clock edge only with its count pulse or a clear
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clk;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (clear_start | count_pulse[i]),
      .scan_en   (scan_en),
      .gclk      (counter_clk)
    );

    logic [31:0] count_q;

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (clear_start) begin
        count_q <= '0;
      end else if (count_pulse[i] & (count_q != 32'hFFFF_FFFF)) begin
        count_q <= count_q + 32'd1;
      end
    end

    assign counter[i] = count_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= 1'b0;
    end else if (clear_start) begin
      lost <= 1'b0;
    end else if (lost_event) begin
      lost <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------

  logic       bist_fail;
  logic [7:0] status_word;

  assign bist_fail   = |mbist_fail;
  assign status_word = {lost, hist_dirty, bist_fail, mbist_done, bist_active, clear_active, run_busy, run_active};

  // The pins carry the OR of REFUSED where the register has hist_dirty
  logic [7:0] status_next;
  logic [7:0] recent_change;

  assign status_next = {lost, |refused, bist_fail, mbist_done, bist_active, clear_active, run_busy, run_active};

  // The status pins are timed over two core cycles, so a bit that has just
  // changed keeps its new value for one more cycle. Only the REFUSED bit can
  // otherwise change on two edges in a row (a write that clears it, then a
  // refused request), and its next change then waits one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status        <= '0;
      recent_change <= '0;
    end else begin
      status        <= (status & recent_change) | (status_next & ~recent_change);
      recent_change <= ~recent_change & (status ^ status_next);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_status_hold
    assert property (@(posedge clk) disable iff (!rst_n) $changed(status[i]) |=> $stable(status[i]));
  end

  // -------------------------------------------------------------------------
  // Read port
  // -------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [3:0]  counter_index;
  logic        counter_hit;

  always_comb begin
    counter_hit   = 1'b0;
    counter_index = 4'd0;
    if ((bus_addr[15:3] == 13'h0004) & (address_channel <= 3'd4)) begin
      counter_hit   = 1'b1;
      counter_index = {1'b0, address_channel};
    end else if ((bus_addr[15:3] == 13'h0005) & (address_channel <= 3'd4)) begin
      counter_hit   = 1'b1;
      counter_index = 4'd5 + {1'b0, address_channel};
    end else if ((bus_addr[15:3] == 13'h0006) & (address_channel <= 3'd5)) begin
      counter_hit   = 1'b1;
      counter_index = 4'd10 + {1'b0, address_channel};
    end
  end

  always_comb begin
    read_value = '0;
    case (bus_addr)
      ADDR_ID:         read_value = CHIP_ID;
      ADDR_STATUS:     read_value = {24'b0, status_word};
      ADDR_REFUSED:    read_value = {26'b0, refused};
      ADDR_GATE_START: read_value = gate_start;
      ADDR_GATE_END:   read_value = gate_end;
      ADDR_BIN_SHIFT:  read_value = {27'b0, bin_shift};
      ADDR_CFD_SHAPE:  read_value = {24'b0, cfd_atten, cfd_delay};
      default: begin
        for (int c = 0; c < 5; c++) begin
          if (address_threshold & (address_channel == 3'(c))) begin
            read_value = {22'b0, threshold[c]};
          end
          if (address_baseline & (address_channel == 3'(c))) begin
            read_value = {22'b0, baseline[c]};
          end
        end
        if (counter_hit) begin
          read_value = counter[counter_index];
        end
      end
    endcase
  end

  // Histogram reads wait for the tile, every other read answers next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rvalid   <= 1'b0;
      bus_rdata    <= '0;
      hist_rd_req  <= 1'b0;
      hist_rd_ch   <= '0;
      hist_rd_bin  <= '0;
      hist_waiting <= 1'b0;
    end else begin
      bus_rvalid  <= 1'b0;
      hist_rd_req <= 1'b0;

      if (bus_rd & ~address_hist) begin
        bus_rvalid   <= 1'b1;
        bus_rdata    <= read_value;
        hist_waiting <= 1'b0;
      end else if (readout_refuse) begin
        bus_rvalid   <= 1'b1;
        bus_rdata    <= '0;
        hist_waiting <= 1'b0;
      end else if (readout_request) begin
        hist_rd_req  <= 1'b1;
        hist_rd_ch   <= bus_addr[12:11];
        hist_rd_bin  <= bus_addr[10:0];
        hist_waiting <= 1'b1;
      end else if (hist_waiting & hist_rd_valid) begin
        bus_rvalid   <= 1'b1;
        bus_rdata    <= hist_rd_count;
        hist_waiting <= 1'b0;
      end
    end
  end

endmodule
