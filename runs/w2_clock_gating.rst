.. ===========================================================================
.. w2_clock_gating.rst
.. Record of the power recovery by register clock gating
.. ===========================================================================

===============================================
Run W2: power recovery by register clock gating
===============================================

Release 1.1 (run R6) burns 94.99 mW over the saturated window of the
sustained workload, 58.6 mW of it in sequential cells and 24.4 mW in the
clock network (run W1). Its five CFD channel gates stay open for a whole run,
so about 10,000 registers take every clk edge. Release 2.0 adds 89 register
clock gates (specification, section 14.2) on release 1.1's die, core and pad
ring. The sign-off power over the same window is 64.54 mW in run R7, 32% less,
against the goal of at most 76.0 mW.

1 Measurement
=============

``make activity`` runs the workload on the RTL twice, the second time with a
register dump over the saturated window (108,268 to 158,268 ns, 6,000 clk
edges), and counts for every register the cycles in which it takes a new
value (``scripts/register_activity.py``). On release 1.1's RTL 56.0% of the
9,971 register bit-cycles were idle. The following table gives the head of
the ranking by idle bits, the bits times the share of cycles without a new
value, with the share of cycles in which any register of the group loads.

==============================================  ====  ===========  ===========  ====
group                                           bits  load         any          idle
==============================================  ====  ===========  ===========  ====
``u_sorter.g_channel[N].u_fifo.store_ts``       528   0.0%         0.0%         528
``u_regs.counter[N]``                           512   6.7%         81.6%        478
``u_gate.u_events.event_decide``                352   0.8%         0.8%         349
``g_cfd[N].u_cfd.u_shaper.history[N]``          825   77.7%        83.3%        184
``u_sorter.g_channel[N].u_fifo.out_ts``         176   13.9%        55.6%        152
``u_gate.u_muon_fifo.store_ts``                 132   0.0%         0.0%         132
``u_hist.g_tile[N].u_tile.count``               128   8.5%         34.2%        117
``u_gate.u_events.event_start``                 91    0.8%         0.8%         90
``g_adc[N].u_adc_rx.storage``                   400   79.4%        83.4%        82
SRAM wrapper ``dout``, ten groups               640   2.3 to 6.3%  2.3 to 6.3%  612
``g_cfd[N].u_cfd.u_shaper`` limit and baseline  105   0.0%         0.0%         105
head second entries, eight groups               356   0.0 to 0.1%  0.0 to 0.1%  356
``u_regs.threshold`` and ``baseline``           100   0.0%         0.0%         100
==============================================  ====  ===========  ===========  ====

The CFD divider's remainder and denominator registers (1,120 bits) load in
95.6% and 98.3% of cycles, because they load unconditionally, although a
stage's data is read only with a hit, which comes in 11.2% of cycles (its
``hit_q`` flags change in 22.4%). They were gated on the hit. The adc_clk
sample FIFOs, the synchronizers and the TAP are never gated, and the shaper
history, the CFD configuration copies (no local write strobe) and the
watermarks were left ungated (section 14.2 of the specification).

2 Groups and duties
===================

The gated RTL has 94 gates: the five CFD channel gates and 89 new ones. The
following table gives the enable duty of each group, the share of clk edges
in the saturated window at which its enable is high, from ``make activity``
on the gated RTL.

=====================  =====  =====  ======================
group                  gates  bits   duty, range and mean
=====================  =====  =====  ======================
CFD channels           5      1,935  100%
CFD fraction operands  5      155    0.4 to 13.9%, 11.2%
CFD divider stages     35     1,260  0.4 to 13.9%, 11.2%
Counters               16     512    0 to 50.0%, 6.7%
Configuration          1      177    0%
Sorter and muon FIFOs  5      880    0.4 to 13.9%, 11.2%
Head second entries    8      356    0 to 22.3%, 5.6%
Event queue            1      456    0.8%
Histogram counts       4      136    12.5%
Histogram addresses    4      204    50.0%
SRAM output registers  10     640    7.9 to 33.8%, 16.8%
=====================  =====  =====  ======================

Bits are RTL bits; synthesis drops 13 unused start-time bits of the event
queue. Channel 0 carries the muons, whose crossings are rare, which gives
the 0.4% at the low end of the CFD groups. The flow counts 6,729 clock pins behind the
94 gates in run R7.

3 RTL checks (run C1)
=====================

Each gated register keeps its RTL load condition, so a gate of the first kind
changes no register value in any cycle. ``make lockstep`` runs every one of
the 13 runs of the chip bench with the gated RTL beside release 1.1's RTL
(commit b1761d9, its modules renamed) and compares at every clk edge every
register of those groups, the CFD channel outputs (the timestamp where a hit
is valid) and the chip's outputs. All 13 runs pass, with 3.1 to 11.3 million
comparisons each. The check was seen to fail on bad inputs::

   counter enable without the clear:    LOCKSTEP FAIL: 9865456 comparisons, 502602 mismatches   (basic)
                                        LOCKSTEP FAIL: 4301661 comparisons, 4120 mismatches     (workload, BENCH PASS)
   event queue bit 191 stuck at 1:      LOCKSTEP FAIL: 4301661 comparisons, 56582 mismatches    (workload, BENCH PASS)

The second bad input is the sign-off command's surviving mutant 26 in run
R7, which the chip bench does not see because the fifth queue slot never
fills in its runs. The lockstep check catches it in the workload, gates and
basic runs.

The bench passed 17 of 17 items on the gated RTL, the unit tests 7 of 7 (the
sorter and register tests tie the new test_mode input low), and the
four-state reset check passed on the RTL and the synthesized netlist. The
merge_ready proof now models the gate as a latch under multiclock and still
passes, and fails when the kept flag is inverted.

4 Layout
========

Four changes came from the layout runs of the gated netlist.

- Behind the CFD channel gate, each divider branch carried two gate delays.
  Balancing the root against them made the whole clk tree late (insertion
  1.59 to 2.87 ns at the slow corner, skew 1.28 ns) and the status outputs
  missed by 0.646 ns after the tree. The CFD operand and stage gates now
  take clk with the channel's enable in theirs (1.51 to 2.39 ns, skew
  0.88 ns).
- The status registers, whose outputs have no board margin, take their
  clock from a tap on the first tree net 0.8 ns or more ahead of their leaf
  (0.853 ns in R7).
- The SRAM clock tap, walked up from the output registers, now starts again
  above a clock gate, so that the macro clock never comes from a gated net.
- Synthesis shared one inverted ``scan_shift`` between the macro enables and
  the output registers' access flag, which the scan enable tree stage
  refuses. The flag now registers the port enables ahead of the hold, and
  each hold is one instantiated NOR2B gate.

Each gate stands at the middle of its registers, and the trees behind the
gates are built before the root trees. The flow reports the slack at every
gate enable in every scene. The following lines are from run R7's final
stage::

   FINAL: 94 clock gates, 6729 clock pins behind them
   FINAL: gating slow                setup   2.202  hold   0.808 ns
   FINAL: gating fast                setup   5.942  hold   0.254 ns
   FINAL: gating scan_shift_slow     setup  32.919  hold   0.808 ns
   FINAL: gating scan_shift_fast     setup  36.659  hold   0.254 ns
   FINAL: gating scan_capture_slow   setup  32.919  hold   0.808 ns
   FINAL: gating scan_capture_fast   setup  36.659  hold   0.254 ns

The sign-off command times the same checks in every mode at every corner,
mbist and the typical corner included, and passed all 84 slack items.

5 Before and after
==================

The following table compares release 1.1 (run R6) with release 2.0 (run R7).
Sign-off figures come from the sign-off command, slacks as the worst of each
mode, setup at the slow corner and hold at the fast corner. Power by class
and unit comes from the flow's own power report (``make power-report``) at
the typical corner with the flow's slow parasitics, which reads 2.6% above
the sign-off command on release 1.1's layout. Its release 1.1 column was
measured on release 1.0's layout, which differs from R6 by one tie cell.

====================================  ==================  ==================
figure                                release 1.1 (R6)    release 2.0 (R7)
====================================  ==================  ==================
power, saturated workload (sign-off)  94.99 mW            64.54 mW
clock network (sign-off)              24.03 mW            19.94 mW
sequential cells (sign-off)           58.61 mW            34.06 mW
combinational cells (sign-off)        7.18 mW             5.38 mW
SRAM macros (sign-off)                5.08 mW             5.08 mW
pad cells (sign-off)                  0.08 mW             0.09 mW
own report, total                     97.78 mW            66.13 mW
own report, CFD channels 0 to 4       39.74 mW            27.10 mW
own report, ADC receivers 0 to 4      5.22 mW             4.80 mW
own report, sorter                    14.50 mW            9.03 mW
own report, gate unit                 17.65 mW            12.97 mW
own report, histogram                 10.00 mW            6.56 mW
own report, register file             5.34 mW             1.36 mW
own report, SPI, BIST, TAP, resets    0.91 mW             1.00 mW
own report, tree and repair cells     4.34 mW             3.21 mW
clock gates                           5                   94
clock pins behind gates               3,387               6,729
synthesized cells (sign-off)          45,023              44,851
cells in the layout                   53,971              54,318
cell area (sign-off)                  1,061,830 um2       1,095,593 um2
utilization, placed and routed        52.6 % and 54.0 %   52.5 % and 54.7 %
func and mbist setup / hold           +0.097 / +0.116 ns  +0.611 / +0.109 ns
scan_shift setup / hold               +1.787 / +0.116 ns  +1.595 / +0.109 ns
scan_capture setup / hold             +1.787 / +0.116 ns  +1.595 / +0.109 ns
static IR drop, VDD / VSS             0.94 / 1.05 %       0.53 / 0.64 %
scan chains, lengths                  1,236 to 1,237      1,237 to 1,238
scan stitch share, routed             4.53 %              4.74 %
wire length (sign-off)                3,502,968 um        3,335,497 um
====================================  ==================  ==================

The status outputs gained most of the setup change: their registers take an
early clock tap (section 4), and the worst func setup path is now the BIST
port select into the macros (+0.611 ns, bounded to half a period). Hold lost
7 ps. The clock network lost only 4.1 mW, because the tree above the gates
still takes every edge and the gated branches add buffers behind 94 gates,
while the sequential cells lost 24.6 mW, the clock pin power of the
registers behind closed gates.

6 Not done
==========

- Scan capture does not exercise the gate enables, since ``test_mode`` holds
  every gate open (finding DR-22). No ATPG exists to count what that costs.
- The activity of both power figures comes from simulations without cell
  delays, so glitch power is left out.
- The flow's own power report uses the slow parasitics, since the flow
  writes no typical extraction.
