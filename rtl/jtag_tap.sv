// =============================================================================
// jtag_tap.sv
// JTAG test access port, no boundary scan
// =============================================================================

module jtag_tap (
  input  logic       tck,
  input  logic       tck_rst_n,
  input  logic       core_rst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_en,
  output logic       test_mode,
  output logic       mbist_req,
  input  logic       mbist_ack,
  input  logic       mbist_active,
  input  logic       mbist_done,
  input  logic       mbist_refused,
  input  logic [9:0] mbist_fail
);

  // -------------------------------------------------------------------------
  // Instructions
  // -------------------------------------------------------------------------

  localparam logic [3:0]  IR_CAPTURE        = 4'b0101;
  localparam logic [3:0]  INSTR_IDCODE      = 4'h1;
  localparam logic [3:0]  INSTR_SCAN_MODE   = 4'h2;
  localparam logic [3:0]  INSTR_MBIST_RUN   = 4'h3;
  localparam logic [3:0]  INSTR_MBIST_STATE = 4'h4;

  localparam logic [31:0] IDCODE            = 32'h1AB0_D001;

  // -------------------------------------------------------------------------
  // Controller
  // -------------------------------------------------------------------------

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // -------------------------------------------------------------------------
  // Instruction register
  // -------------------------------------------------------------------------

  logic [3:0] ir_shift;
  logic [3:0] instruction;
  logic       test_mode_q;

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      ir_shift    <= IR_CAPTURE;
      instruction <= INSTR_IDCODE;
      test_mode_q <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          instruction <= INSTR_IDCODE;
          test_mode_q <= 1'b0;
        end
        CAPTURE_IR: ir_shift <= IR_CAPTURE;
        SHIFT_IR:   ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: begin
          instruction <= ir_shift;
          test_mode_q <= (ir_shift == INSTR_SCAN_MODE);
        end
        default: ;
      endcase
    end
  end

  assign test_mode = test_mode_q;

  // -------------------------------------------------------------------------
  // Status synchronizers
  // -------------------------------------------------------------------------

  logic [12:0] bist_status;
  logic [12:0] bist_status_sync;
  logic        mbist_ack_sync;

  assign bist_status = {mbist_fail, mbist_refused, mbist_active, mbist_done};

  for (genvar i = 0; i < 13; i++) begin : g_sync_status
    sync_cell #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (tck),
      .rst_n (tck_rst_n),
      .d     (bist_status[i]),
      .q     (bist_status_sync[i])
    );
  end

  sync_cell #(.RESET_VALUE(1'b0)) u_sync_mbist_ack (
    .clk   (tck),
    .rst_n (tck_rst_n),
    .d     (mbist_ack),
    .q     (mbist_ack_sync)
  );

  // -------------------------------------------------------------------------
  // Data registers
  // -------------------------------------------------------------------------

  // IDCODE, MBIST_STATUS and BYPASS share one shift register, and TDI
  // enters at the last bit of the selected length.
  logic        select_idcode;
  logic        select_status;
  logic [31:0] dr;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;

  assign select_idcode = (instruction == INSTR_IDCODE);
  assign select_status = (instruction == INSTR_MBIST_STATE);

  always_comb begin
    if (select_idcode) begin
      dr_capture = IDCODE;
    end else if (select_status) begin
      dr_capture = {19'b0, bist_status_sync};
    end else begin
      dr_capture = '0;
    end

    dr_shifted = {1'b0, dr[31:1]};
    if (select_idcode) begin
      dr_shifted[31] = tdi;
    end else if (select_status) begin
      dr_shifted[12] = tdi;
    end else begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      dr <= '0;
    end else if (state == CAPTURE_DR) begin
      dr <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr <= dr_shifted;
    end
  end

  // -------------------------------------------------------------------------
  // BIST request
  // -------------------------------------------------------------------------

  // A new request is raised only once the acknowledge of the previous one
  // has fallen, so that a stale acknowledge is never taken for it. While the
  // core is in reset (core_rst_n, rst_n in tck's domain) the TAP drops a
  // request, pending or raised, and takes none.
  logic request_pending;
  logic request_raise;

  assign request_raise = request_pending & ~mbist_req & ~mbist_ack_sync;

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      request_pending <= 1'b0;
      mbist_req       <= 1'b0;
    end else if ((state == TEST_LOGIC_RESET) | ~core_rst_n) begin
      request_pending <= 1'b0;
      mbist_req       <= 1'b0;
    end else begin
      if ((state == UPDATE_IR) & (ir_shift == INSTR_MBIST_RUN)) begin
        request_pending <= 1'b1;
      end else if (request_raise) begin
        request_pending <= 1'b0;
      end

      if (request_raise) begin
        mbist_req <= 1'b1;
      end else if (mbist_ack_sync) begin
        mbist_req <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // TDO on the falling edge
  // -------------------------------------------------------------------------

  always_ff @(negedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR) ? ir_shift[0] : dr[0];
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
