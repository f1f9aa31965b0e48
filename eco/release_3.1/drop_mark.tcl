# =============================================================================
# drop_mark.tcl
# Release 3.1: dropped muons in the pile-up rule, in spare cells of release
# 3.0's routed database
# =============================================================================

# The functional specification, section 7.5, gives the rule. Release 3.0's
# netlist gains two registers, drop_armed and drop_flag, in spare
# flip-flops, and the pile-up flag that the pending-event queue and
# latest_vetoed take at a push becomes pile below. The write pointer's
# rewind and the start of a pushed event keep stage3_flag alone.
#
#   drop_armed <= !run_start & (drop | (drop_armed & !offered))
#   drop_flag  <= !run_start & (drop | (drop_flag & !clear))
#   clear       = !drop_armed & !fifo_valid & !head0_valid
#                 & !(merge_valid & !merge_side) & !(stage2_valid & stage2_muon)
#   drop_mark   = drop_flag & !test_mode
#   pile        = stage3_flag | (drop_mark & stage3_muon)
#
# drop is the muon FIFO's drop in this cycle, the D input of its in_lost
# register. Both registers reset with the core reset of the gate unit's
# other registers. The drop's own gate is weak, so a spare buffer beside it
# drives the logic of both flags. Each other input takes a nearby copy of its
# signal behind the released buffers and inverters. merge_side also feeds
# the adders on the way to stage2_flag and latest_decide, the paths with the
# least setup slack, so it comes inverted from a side branch of its
# inverter tree (_014930_, 0.40 ns of setup slack in release 3.0) rather
# than from its register's own net.

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Each entry: spare instance, pin, net. An input leaves its tie for the net;
# an output drives the net, which is new. Inputs that are not listed stay on
# their ties, and each used tie is left without a load. The new nets are
# named eco_drop_*, but for the outputs of the two flip-flops, which take
# the names of the RTL's registers, as synthesis names a register's output.
set spare_plan {
  {spare_1609_1848_mux2_1     A0      u_gate.u_events.drop_armed}
  {spare_1609_1848_mux2_1     S       u_gate.muon_in_valid}
  {spare_1609_1848_mux2_1     X       eco_drop_armed_held}
  {spare_1609_1848_buf_1      A       _034715_}
  {spare_1609_1848_buf_1      X       eco_drop_now}
  {spare_1609_1848_nor2_1     A       eco_drop_now}
  {spare_1609_1848_nor2_1     B       eco_drop_armed_held}
  {spare_1609_1848_nor2_1     Y       eco_drop_armed_set_n}
  {spare_1609_1848_nor2_2     A       net49451}
  {spare_1609_1848_nor2_2     B       eco_drop_armed_set_n}
  {spare_1609_1848_nor2_2     Y       eco_drop_armed_next}
  {spare_1609_1848_dfrbpq_1   D       eco_drop_armed_next}
  {spare_1609_1848_dfrbpq_1   RESET_B net51004}
  {spare_1609_1848_dfrbpq_1   Q       u_gate.u_events.drop_armed}

  {spare_1609_1610_nor2_1     A       u_gate.u_muon_fifo.out_valid}
  {spare_1609_1610_nor2_1     B       net47261}
  {spare_1609_1610_nor2_1     Y       eco_drop_fifo_empty}
  {spare_1609_1610_nand2_1    A       u_gate.u_merge.out_valid}
  {spare_1609_1610_nand2_1    B       _014930_}
  {spare_1609_1610_nand2_1    Y       eco_drop_merge_free}
  {spare_1609_1610_nand2_2    A       eco_drop_fifo_empty}
  {spare_1609_1610_nand2_2    B       eco_drop_merge_free}
  {spare_1609_1610_nand2_2    Y       eco_drop_path_busy}
  {spare_1609_1610_nor2_2     A       eco_drop_path_busy}
  {spare_1609_1610_nor2_2     B       u_gate.u_events.drop_armed}
  {spare_1609_1610_nor2_2     Y       eco_drop_path_quiet}
  {spare_1609_1610_mux2_1     S       eco_drop_path_quiet}
  {spare_1609_1610_mux2_1     A1      eco_drop_stage2_free}
  {spare_1609_1610_mux2_1     X       eco_drop_clear}

  {spare_1755_1704_mux2_1     A0      u_gate.u_events.drop_flag}
  {spare_1755_1704_mux2_1     S       eco_drop_clear}
  {spare_1755_1704_mux2_1     X       eco_drop_flag_held}
  {spare_1755_1704_nor2_1     A       eco_drop_now}
  {spare_1755_1704_nor2_1     B       eco_drop_flag_held}
  {spare_1755_1704_nor2_1     Y       eco_drop_flag_set_n}
  {spare_1755_1704_nor2_2     A       net48789}
  {spare_1755_1704_nor2_2     B       eco_drop_flag_set_n}
  {spare_1755_1704_nor2_2     Y       eco_drop_flag_next}
  {spare_1755_1704_dfrbpq_1   D       eco_drop_flag_next}
  {spare_1755_1704_dfrbpq_1   RESET_B net51509}
  {spare_1755_1704_dfrbpq_1   Q       u_gate.u_events.drop_flag}

  {spare_1609_1368_nand2_1    A       u_gate.u_events.stage2_valid}
  {spare_1609_1368_nand2_1    B       net47200}
  {spare_1609_1368_nand2_1    Y       eco_drop_stage2_free}
  {spare_1609_1368_mux2_1     A0      u_gate.u_events.drop_flag}
  {spare_1609_1368_mux2_1     S       net54529}
  {spare_1609_1368_mux2_1     X       eco_drop_mark}

  {spare_1369_1368_nand2_1    A       eco_drop_mark}
  {spare_1369_1368_nand2_1    B       u_gate.u_events.stage3_muon}
  {spare_1369_1368_nand2_1    Y       eco_drop_muon_mark_n}
  {spare_1369_1368_nand2_2    A       _001092_}
  {spare_1369_1368_nand2_2    B       eco_drop_muon_mark_n}
  {spare_1369_1368_nand2_2    Y       eco_drop_pile}
  {spare_1369_1368_inv_1      A       eco_drop_pile}
  {spare_1369_1368_inv_1      Y       eco_drop_pile_n}
  {spare_1369_1368_nor2_2     A       eco_drop_muon_mark_n}
  {spare_1369_1368_nor2_2     B       net47831}
  {spare_1369_1368_nor2_2     Y       eco_drop_push_mark}
  {spare_1369_1368_mux2_1     S       eco_drop_push_mark}
  {spare_1369_1368_mux2_1     A0      _033528_}
  {spare_1369_1368_mux2_1     A1      net54405}
  {spare_1369_1368_mux2_1     X       eco_drop_vetoed_next}
}

# -----------------------------------------------------------------------------
# Pins of release 3.0's cells
# -----------------------------------------------------------------------------

# Each entry: instance, pin, net before, net after. The eight gates that
# load stage3_flag into the queue's pile-up flags (five on the flag, three
# on its inverse) move to the new flag. stage3_flag's other loads, the
# rewind, the start of a pushed event and the ring write, stay on it.
# latest_vetoed shares its logic with the write pointer, so its D input
# takes the released logic's value, or a push with the mark sets it
# outside run_start (net54405 is a short copy of run_start inverted).
set rewire_plan {
  {_036031_  B1  net47205  eco_drop_pile}
  {_063344_  A2  net47205  eco_drop_pile}
  {_069527_  B1  net47205  eco_drop_pile}
  {_069533_  B1  net47205  eco_drop_pile}
  {_069959_  B1  net47205  eco_drop_pile}
  {_035643_  A1  _001092_  eco_drop_pile_n}
  {_035994_  A1  _001092_  eco_drop_pile_n}
  {_069519_  A1  _001092_  eco_drop_pile_n}
  {u_gate.u_events.latest_vetoed$_DFFE_PN0P_  D  _033528_  eco_drop_vetoed_next}
}
