// =============================================================================
// spi_slave.sv
// SPI mode 0 slave oversampled on clk
// =============================================================================

module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output logic        bus_wr,
  output logic        bus_rd,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_rvalid,
  input  logic [31:0] bus_rdata
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  // -------------------------------------------------------------------------
  // Input synchronizers
  // -------------------------------------------------------------------------

  logic sclk_sync;
  logic cs_n_sync;
  logic mosi_sync;

  sync_cell #(.RESET_VALUE(1'b0)) u_sync_sclk (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sclk),
    .q     (sclk_sync)
  );

  // Select resets to 0 (selected), so a frame that is already running when
  // reset is released shows no falling edge and is ignored until cs_n rises.
  sync_cell #(.RESET_VALUE(1'b0)) u_sync_cs_n (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cs_n),
    .q     (cs_n_sync)
  );

  sync_cell #(.RESET_VALUE(1'b0)) u_sync_mosi (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mosi),
    .q     (mosi_sync)
  );

  // -------------------------------------------------------------------------
  // Edge detection
  // -------------------------------------------------------------------------

  logic sclk_last;
  logic cs_n_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last <= 1'b0;
      cs_n_last <= 1'b0;
    end else begin
      sclk_last <= sclk_sync;
      cs_n_last <= cs_n_sync;
    end
  end

  logic sclk_rise;
  logic sclk_fall;
  logic frame_begin;

  assign sclk_rise   = sclk_sync & ~sclk_last;
  assign sclk_fall   = ~sclk_sync & sclk_last;
  assign frame_begin = ~cs_n_sync & cs_n_last;

  // -------------------------------------------------------------------------
  // Frame receiver
  // -------------------------------------------------------------------------

  logic        frame_active;
  logic [6:0]  bit_count;
  logic [31:0] shift_in;
  logic        is_write;
  logic        is_read;
  logic [7:0]  command;
  logic        bit_taken;

  assign command   = {shift_in[6:0], mosi_sync};
  assign bit_taken = frame_active & sclk_rise & ~bit_count[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      bit_count    <= '0;
      is_write     <= 1'b0;
      is_read      <= 1'b0;
      bus_wr       <= 1'b0;
      bus_rd       <= 1'b0;
      bus_addr     <= '0;
    end else begin
      bus_wr <= 1'b0;
      bus_rd <= 1'b0;

      if (cs_n_sync) begin
        frame_active <= 1'b0;
        is_write     <= 1'b0;
        is_read      <= 1'b0;
      end else if (frame_begin) begin
        frame_active <= 1'b1;
        bit_count    <= '0;
        is_write     <= 1'b0;
        is_read      <= 1'b0;
      end else if (bit_taken) begin
        bit_count <= bit_count + 7'd1;

        if (bit_count == 7'd7) begin
          is_write <= (command == COMMAND_WRITE);
          is_read  <= (command == COMMAND_READ);
        end

        if (bit_count == 7'd23) begin
          bus_addr <= {shift_in[14:0], mosi_sync};
          bus_rd   <= is_read;
        end

        if (bit_count == 7'd55) begin
          bus_wr <= is_write;
        end
      end
    end
  end

  // Shift data only, no reset needed
  always_ff @(posedge clk) begin
    if (bit_taken) begin
      shift_in <= {shift_in[30:0], mosi_sync};
    end
  end

  assign bus_wdata = shift_in;

  // -------------------------------------------------------------------------
  // Read data and MISO
  // -------------------------------------------------------------------------

  // Data bits follow the 8 turnaround bits, so they leave after the falling
  // sclk edges that end bits 31 to 62 of the frame.
  logic [31:0] read_data;
  logic        data_phase;

  assign data_phase = is_read & (bit_count[6:5] == 2'b01);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
      miso      <= 1'b0;
    end else begin
      if (cs_n_sync | frame_begin) begin
        read_data <= '0;
        miso      <= 1'b0;
      end else begin
        if (sclk_fall) begin
          miso <= data_phase & read_data[31];
        end

        if (bus_rvalid & is_read) begin
          read_data <= bus_rdata;
        end else if (sclk_fall & data_phase) begin
          read_data <= {read_data[30:0], 1'b0};
        end
      end
    end
  end

  // Within a frame MISO holds for at least two cycles after a change, which
  // the two-cycle output constraint on spi_miso relies on.
  /* verilator lint_off SYNCASYNCNET */
  miso_holds: assert property (@(posedge clk) disable iff (!rst_n)
                               ($changed(miso) && !cs_n_sync) |=> $stable(miso));
  /* verilator lint_on SYNCASYNCNET */

endmodule
