.. ===========================================================================
.. s1_first_synthesis.rst
.. Record of the first full-chip synthesis runs
.. ===========================================================================

==================================
Runs S1 to S3: first synthesis
==================================

The full RTL was synthesized flat at the slow corner (1.08 V, 125 C) with the
func constraints, registers kept, at the three sorter FIFO depths that bound
the accepted range and the planned one. The counts include the 88 pads and the
10 macros.

=====  =====  ======  ==============  =========  ===============  ===========
run    depth  cells   w/o buffers     registers  std-cell area    slack est.
=====  =====  ======  ==============  =========  ===============  ===========
S1     4      44,949  42,498          9,959      804,276 um^2     +0.11 ns
S2     8      47,947  45,175          10,675     860,854 um^2     +0.24 ns
S3     16     54,400  50,593          12,095     974,801 um^2     +0.31 ns
=====  =====  ======  ==============  =========  ===============  ===========

The plan's estimate was 31,000 cells. Depth 4 comes nearest and was chosen,
still 37% over. Unit synthesis placed the excess in the merge sorter, the gate
unit and the register file, as the specification's section on sizes gives.
The locked ceiling of 62,000 cells is met at every depth.

The latest paths by the estimate were, at depth 4::

   u_regs.gate_start[2] -> u_gate.gate_length[31]                slack +0.112
   u_hist.g_tile[2].u_tile.update_half -> .count[17]             slack +0.127
   u_regs.gate_start[31] -> u_gate.u_events.latest_decide[42]    slack +0.137

Nothing failed. The ideal-clock report of the same runs read -1.08 to -1.27 ns
on fan-out trees that placement rebuilds, so placement (run P1) was taken as
the judge of timing.
