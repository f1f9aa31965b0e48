// =============================================================================
// activity_tb.sv
// Chip testbench with a register dump over one window
// =============================================================================

module activity_tb;

  aberdovey_tb bench ();

  // Dump window
  // Without +dump_file the run dumps nothing, so a first run can give the
  // window's figures. The dump starts with a full set of values at
  // +dump_from_ns and ends at +dump_to_ns.
  real   from_ns;
  real   to_ns;
  string file_name;

  initial begin
    if ($value$plusargs("dump_file=%s", file_name)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) ||
          !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $fatal(1, "activity_tb: +dump_file needs +dump_from_ns below +dump_to_ns");
      end
      #(from_ns * 1ns);
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      #((to_ns - from_ns) * 1ns);
      $dumpoff;
      $dumpflush;
    end
  end

endmodule
