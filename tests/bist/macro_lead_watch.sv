// =============================================================================
// macro_lead_watch.sv
// Port select rule at macro edges ahead of clk
// =============================================================================

package macro_lead_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Each macro is clocked this far ahead of the core registers
  // (functional specification, section 14.1)
  localparam realtime LEAD = 1.0;

  int      macros          = 0;
  int      changes_checked = 0;
  int      access_edges    = 0;
  int      violations      = 0;

  // Port select and BIST enable as one macro sees them
  int      select_rises    = 0;
  int      select_falls    = 0;
  realtime select_rise_time = 0.0;
  realtime select_fall_time = 0.0;
  logic    bist_enable     = 1'b0;
endpackage

module macro_lead_watch (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_BIST_MEN,
  input logic A_BIST_EN
);
  timeunit 1ns;
  timeprecision 1ps;

  import macro_lead_pkg::*;

  // The RTL clocks the macro on the core edge itself, so the macro edge of
  // each core edge t is taken at t - LEAD. The enables at that time come
  // from a short history of their changes, because the core edge that
  // follows may already have moved them.
  bit      reporter;
  realtime change_time [$];
  bit      change_value [$];
  realtime pending [$];
  bit      pending_rise [$];
  realtime edge_before = -1.0e9;
  bit      access_before = 1'b0;
  logic    select_last = 1'bx;

  initial begin
    reporter = (macros == 0);
    macros++;
  end

  function automatic bit enabled_at(input realtime moment);
    bit value;

    value = 1'b0;
    foreach (change_time[index])
      if (change_time[index] <= moment)
        value = change_value[index];
    return value;
  endfunction

  // Unknown enables count as an access
  always @(A_MEN or A_BIST_MEN) begin
    change_time.push_back($realtime);
    change_value.push_back(A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0);
    if (reporter)
      bist_enable = A_BIST_MEN;
  end

  // Only changes between known levels are judged
  always @(A_BIST_EN) begin
    if ((A_BIST_EN === 1'b0 || A_BIST_EN === 1'b1) && (select_last === 1'b0 || select_last === 1'b1)
        && A_BIST_EN !== select_last) begin
      pending.push_back($realtime);
      pending_rise.push_back(A_BIST_EN);
      if (reporter) begin
        if (A_BIST_EN) begin
          select_rises++;
          select_rise_time = $realtime;
        end else begin
          select_falls++;
          select_fall_time = $realtime;
        end
      end
    end
    select_last = A_BIST_EN;
  end

  always @(posedge A_CLK) begin
    realtime macro_edge;
    bit      access;

    macro_edge = $realtime - LEAD;
    access     = enabled_at(macro_edge);
    if (access)
      access_edges++;

    // Each change lies between the previous macro edge and this one
    while (pending.size() > 0 && pending[0] < macro_edge) begin
      changes_checked++;
      if (access_before || access) begin
        violations++;
        $display("%t  CHECK FAILED  %m: A_BIST_EN changed at %0.3f ns (%s) next to the access edge at %0.3f ns (macro edges %0.3f ns and %0.3f ns)",
                 $realtime, pending[0], pending_rise[0] ? "rise" : "fall",
                 access_before ? edge_before : macro_edge, edge_before, macro_edge);
      end
      void'(pending.pop_front());
      void'(pending_rise.pop_front());
    end

    // Keep the enable level in force at this edge and what came after it
    while (change_time.size() > 1 && change_time[1] <= macro_edge) begin
      void'(change_time.pop_front());
      void'(change_value.pop_front());
    end
    edge_before   = macro_edge;
    access_before = access;
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_lead_watch u_lead_watch (
  .A_CLK      (A_CLK),
  .A_MEN      (A_MEN),
  .A_BIST_MEN (A_BIST_MEN),
  .A_BIST_EN  (A_BIST_EN)
);
