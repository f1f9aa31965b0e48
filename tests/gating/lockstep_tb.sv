// =============================================================================
// lockstep_tb.sv
// Gated chip against its ungated reference, cycle by cycle
// =============================================================================

module lockstep_tb;

  aberdovey_tb bench ();

  // Reference chip on the bench's pins
  logic       reference_miso;
  logic       reference_tdo;
  logic [7:0] reference_status;

  aberdovey_ref reference (
    .adc0_data   (bench.dut.adc0_data),
    .adc1_data   (bench.dut.adc1_data),
    .adc2_data   (bench.dut.adc2_data),
    .adc3_data   (bench.dut.adc3_data),
    .adc4_data   (bench.dut.adc4_data),
    .adc_clk     (bench.dut.adc_clk),
    .clk         (bench.dut.clk),
    .rst_n       (bench.dut.rst_n),
    .spi_sclk    (bench.dut.spi_sclk),
    .spi_cs_n    (bench.dut.spi_cs_n),
    .spi_mosi    (bench.dut.spi_mosi),
    .spi_miso    (reference_miso),
    .jtag_tck    (bench.dut.jtag_tck),
    .jtag_tms    (bench.dut.jtag_tms),
    .jtag_tdi    (bench.dut.jtag_tdi),
    .jtag_tdo    (reference_tdo),
    .jtag_trst_n (bench.dut.jtag_trst_n),
    .status      (reference_status)
  );

  // Comparison
  // A register of a gate whose enable is its own load condition must hold
  // the reference's value at every clk edge. The CFD data registers keep the
  // last hit's data between hits, so only the channel outputs are compared
  // there, the timestamp where a hit is valid.
  int compared;
  int mismatches;

  task automatic compare(input string name, input logic [511:0] gated, input logic [511:0] ungated);
    compared++;
    if (gated !== ungated) begin
      mismatches++;
      if (mismatches <= 20) begin
        $error("lockstep: %s is %0h, the reference holds %0h", name, gated, ungated);
      end
    end
  endtask

  always @(negedge bench.dut.clk_core) begin
    compare("spi_miso", bench.dut.spi_miso, reference_miso);
    compare("status", bench.dut.status, reference_status);

    for (int i = 0; i < 16; i++) begin
      compare($sformatf("counter %0d", i), bench.dut.u_regs.counter[i], reference.u_regs.counter[i]);
    end
    compare("gate_start", bench.dut.u_regs.gate_start, reference.u_regs.gate_start);
    compare("gate_end", bench.dut.u_regs.gate_end, reference.u_regs.gate_end);
    compare("bin_shift", bench.dut.u_regs.bin_shift, reference.u_regs.bin_shift);
    compare("cfd_delay", bench.dut.u_regs.cfd_delay, reference.u_regs.cfd_delay);
    compare("cfd_atten", bench.dut.u_regs.cfd_atten, reference.u_regs.cfd_atten);
    compare("threshold", bench.dut.u_regs.threshold, reference.u_regs.threshold);
    compare("baseline", bench.dut.u_regs.baseline, reference.u_regs.baseline);

    compare("fifo 0 array", bench.dut.u_sorter.g_channel[0].u_fifo.store_ts, reference.u_sorter.g_channel[0].u_fifo.store_ts);
    compare("fifo 1 array", bench.dut.u_sorter.g_channel[1].u_fifo.store_ts, reference.u_sorter.g_channel[1].u_fifo.store_ts);
    compare("fifo 2 array", bench.dut.u_sorter.g_channel[2].u_fifo.store_ts, reference.u_sorter.g_channel[2].u_fifo.store_ts);
    compare("fifo 3 array", bench.dut.u_sorter.g_channel[3].u_fifo.store_ts, reference.u_sorter.g_channel[3].u_fifo.store_ts);
    compare("fifo 0 output", bench.dut.u_sorter.g_channel[0].u_fifo.out_ts, reference.u_sorter.g_channel[0].u_fifo.out_ts);
    compare("fifo 1 output", bench.dut.u_sorter.g_channel[1].u_fifo.out_ts, reference.u_sorter.g_channel[1].u_fifo.out_ts);
    compare("fifo 2 output", bench.dut.u_sorter.g_channel[2].u_fifo.out_ts, reference.u_sorter.g_channel[2].u_fifo.out_ts);
    compare("fifo 3 output", bench.dut.u_sorter.g_channel[3].u_fifo.out_ts, reference.u_sorter.g_channel[3].u_fifo.out_ts);
    // The muon FIFO holds one entry more than the reference's, so its array
    // is laid out otherwise; only its output register is compared
    compare("muon fifo output", bench.dut.u_gate.u_muon_fifo.out_ts, reference.u_gate.u_muon_fifo.out_ts);

    compare("low head 0", bench.dut.u_sorter.u_node_low.u_head0.second_data, reference.u_sorter.u_node_low.u_head0.second_data);
    compare("low head 1", bench.dut.u_sorter.u_node_low.u_head1.second_data, reference.u_sorter.u_node_low.u_head1.second_data);
    compare("high head 0", bench.dut.u_sorter.u_node_high.u_head0.second_data, reference.u_sorter.u_node_high.u_head0.second_data);
    compare("high head 1", bench.dut.u_sorter.u_node_high.u_head1.second_data, reference.u_sorter.u_node_high.u_head1.second_data);
    compare("root head 0", bench.dut.u_sorter.u_node_root.u_head0.second_data, reference.u_sorter.u_node_root.u_head0.second_data);
    compare("root head 1", bench.dut.u_sorter.u_node_root.u_head1.second_data, reference.u_sorter.u_node_root.u_head1.second_data);
    compare("merge head 0", bench.dut.u_gate.u_merge.u_head0.second_data, reference.u_gate.u_merge.u_head0.second_data);
    compare("merge head 1", bench.dut.u_gate.u_merge.u_head1.second_data, reference.u_gate.u_merge.u_head1.second_data);

    compare("event decide", bench.dut.u_gate.u_events.event_decide, reference.u_gate.u_events.event_decide);
    compare("event start", bench.dut.u_gate.u_events.event_start, reference.u_gate.u_events.event_start);

    compare("ring dout 8", bench.dut.u_gate.u_ring.u_mem8.dout, reference.u_gate.u_ring.u_mem8.dout);
    compare("ring dout 9", bench.dut.u_gate.u_ring.u_mem9.dout, reference.u_gate.u_ring.u_mem9.dout);
  end

  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    always @(negedge bench.dut.clk_core) begin
      compare($sformatf("tile %0d count", tile),
              {bench.dut.u_hist.g_tile[tile].u_tile.count,
               bench.dut.u_hist.g_tile[tile].u_tile.mask_low,
               bench.dut.u_hist.g_tile[tile].u_tile.mask_high},
              {reference.u_hist.g_tile[tile].u_tile.count,
               reference.u_hist.g_tile[tile].u_tile.mask_low,
               reference.u_hist.g_tile[tile].u_tile.mask_high});
      compare($sformatf("tile %0d addresses", tile),
              {bench.dut.u_hist.g_tile[tile].u_tile.access_bank,
               bench.dut.u_hist.g_tile[tile].u_tile.access_half,
               bench.dut.u_hist.g_tile[tile].u_tile.access_word,
               bench.dut.u_hist.g_tile[tile].u_tile.load_bank,
               bench.dut.u_hist.g_tile[tile].u_tile.load_half,
               bench.dut.u_hist.g_tile[tile].u_tile.load_word,
               bench.dut.u_hist.g_tile[tile].u_tile.update_bank,
               bench.dut.u_hist.g_tile[tile].u_tile.update_half,
               bench.dut.u_hist.g_tile[tile].u_tile.update_word,
               bench.dut.u_hist.g_tile[tile].u_tile.bank_addr},
              {reference.u_hist.g_tile[tile].u_tile.access_bank,
               reference.u_hist.g_tile[tile].u_tile.access_half,
               reference.u_hist.g_tile[tile].u_tile.access_word,
               reference.u_hist.g_tile[tile].u_tile.load_bank,
               reference.u_hist.g_tile[tile].u_tile.load_half,
               reference.u_hist.g_tile[tile].u_tile.load_word,
               reference.u_hist.g_tile[tile].u_tile.update_bank,
               reference.u_hist.g_tile[tile].u_tile.update_half,
               reference.u_hist.g_tile[tile].u_tile.update_word,
               reference.u_hist.g_tile[tile].u_tile.bank_addr});
      compare($sformatf("tile %0d dout", tile),
              bench.dut.u_hist.g_tile[tile].u_tile.bank_dout,
              reference.u_hist.g_tile[tile].u_tile.bank_dout);
    end
  end

  for (genvar channel = 0; channel < 5; channel++) begin : g_channel
    always @(negedge bench.dut.clk_core) begin
      compare($sformatf("channel %0d hit", channel),
              {bench.dut.g_cfd[channel].u_cfd.hit_valid,
               bench.dut.g_cfd[channel].u_cfd.wm,
               bench.dut.g_cfd[channel].u_cfd.eor},
              {reference.g_cfd[channel].u_cfd.hit_valid,
               reference.g_cfd[channel].u_cfd.wm,
               reference.g_cfd[channel].u_cfd.eor});
      if (reference.g_cfd[channel].u_cfd.hit_valid === 1'b1) begin
        compare($sformatf("channel %0d timestamp", channel),
                bench.dut.g_cfd[channel].u_cfd.hit_ts,
                reference.g_cfd[channel].u_cfd.hit_ts);
      end
    end
  end

  // TDO changes on the falling edge of tck
  always @(posedge bench.dut.jtag_tck) begin
    compare("jtag_tdo", bench.dut.jtag_tdo, reference_tdo);
  end

  final begin
    if (compared == 0) begin
      $error("lockstep: nothing was compared");
    end
    $display("LOCKSTEP %s: %0d comparisons, %0d mismatches",
             (mismatches == 0 && compared > 0) ? "PASS" : "FAIL", compared, mismatches);
  end

endmodule
