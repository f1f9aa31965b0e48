.. ===========================================================================
.. r10_speed_grade.rst
.. Record of the 150 MHz grade's layout development
.. ===========================================================================

=============================================
Runs T5, T6 and R10: the 150 MHz layout
=============================================

Release 3.0 runs the core clock at 6.666 ns with 0.2 ns of setup
uncertainty on release 2.1's die, core, keep-out and pad ring. Its layout
was developed in the trial runs T5 and T6 and the development build R10,
each at 4 threads. Release 2.1's RTL, with its patch folded into ``rtl/``
(commit 7c23d8b), was synthesized at the new period, and the synthesis
tool's estimate missed the clock only on the SRAM read::

   [FLOW-040] 44938 cells, 9981 of them registers, area 3575569.9; the clock of 6.67 ns
              is missed by 0.02 ns, by an estimate of the layout
   [FLOW-046] the latest path runs from u_gate.u_ring.u_mem9.u_macro/A_DOUT[0]
              to u_gate.u_ring.u_mem9.dout[0]$_DFF_P_/D

Unrepaired, the 32-bit event counters of the register file read -1.51 ns in
the synthesis tool's own path report. Timing repair after the clock tree
met them in every run below, so the RTL was not changed for them.

1 First clock tree (run T5)
===========================

The first clock tree, with release 2.1's rule that taps each macro's clock
up to three levels above its output registers, left 405 endpoints short at
the slow corner (WNS -0.791 ns, TNS -169.0 ns), in three families:

=========================================  ======  =========  ==============================================
paths                                      count   worst      cause
=========================================  ======  =========  ==============================================
scan-in pads to the chains' first scan     4       -0.791 ns  the ADC crossing bound of one core period
data pins (func)                                              (6.666 ns) after 4.5 ns of input delay, the
                                                              1.42 ns pad and the hold buffers of shift
``u_mbist.bist_en`` to ``A_BIST_EN``       10      -0.782 ns  half a period (3.333 ns) with the register's
                                                              2.6 ns of clock latency counted
SRAM ``A_DOUT`` to the output registers    391     -0.524 ns  macros 0.19 to 0.98 ns ahead of their
                                                              registers, 0.75 ns needed
=========================================  ======  =========  ==============================================

The worst read path (``u_mem3``) shows the need: A_DOUT arrives 7.032 ns
after A_CLK with the late derate, and the register asks 0.327 ns of setup
and 0.2 ns of uncertainty, with 0.144 ns of reconvergence credit, so the
slack is the macro's lead less 0.749 ns. The fixes that followed:

- The macro tap is now chosen by arrival: the first ungated tree net of the
  register's polarity that arrives 1.0 ns plus 0.45 ns for the tap and its
  wire ahead of the earliest output register (specification, section 14.1).
- The ``A_BIST_EN`` bound counts from the select register's clock pin
  (``-ignore_clock_latency``), with the argument of the specification,
  section 8.3.
- The scan-in pads are bounded by the tester's 40 ns period into the scan
  data pins in the functional modes, where the scan enable is held low.

The clock tree then left no setup or hold miss (slow +0.151 / +0.154 ns),
with every macro 1.27 to 1.40 ns ahead of its earliest output register.
Routing took 23 seconds and left no overflow, no router violation and no
antenna violation; the ECO stage ended at +0.243 ns setup (slow) and
+0.115 ns hold (fast). The sign-off command on this layout passed 84 of 84
slack items, but failed two other checks:

- clocks, port skew: the status registers, still on release 2.1's early
  tap, were 0.709 ns from the mean arrival of the port registers, against
  0.5 ns. With the status pins timed over two cycles the tap is not needed,
  and it was taken out.
- constrained, crossings: a false path on the scan-in paths removed their
  crossing bound. It became the 40 ns bound above.

2 Shared spare ties (run T6)
============================

The first spare clusters gave every input its own tie cell, 16 ties in each
cluster of 25 cells. Run T6 tied up to eight pins to one tie cell (12 cells
a cluster), which saves about 0.25 points of utilization. Its global route
overflowed on one gcell edge at 103% at (1555.2, 1656.0) um, in the hub
above the dispatcher box, where the route margin of record T4 is thinnest::

   [INFO GRT-9011] Tightest area (1555.2, 1656.0) (1584.0, 1684.8) um: 103% of what
                   detailed routing can fill; 0.0% of the die is above 100%.
   FLOW-ERROR: global route leaves overflow on 1 gcell edges

The change was reverted, and the spare clusters keep one tie a pin.

3 Development build (run R10)
=============================

R10 built commit f77013c's layout inputs with an empty build folder. Its
synthesized netlist (sha256 7360db83…) and final DEF (ec183d14…) are
byte-identical to those of the release run R11. The following table gives
its figures.

================================================  =====================================
item                                              R10
================================================  =====================================
synthesized cells                                 44,703 (1,873 buffers)
placed cells, utilization                         50,809, 53.0 %
final cells                                       56,380 (2,075 of them spare cells)
flow after the ECO stage, setup slow, hold fast   +0.073 / +0.109 ns
worst flow path                                   ``u_regs.gate_start[31]`` to
                                                  ``u_gate.u_events.stage2_flag``
sign-off slack (func, slow setup / fast hold)     +0.247 / +0.110 ns, 84 of 84 items
sign-off slack (scan modes, slow setup)           +4.687 ns
clock latency, skew, clock-pin slew (typical)     2.593 ns, 1.223 ns, 57.6 ps
SRAM clock lead, routed (latest macro)            1.093 ns at the slow corner
global-route overflow, +0.05 reserve              14 tracks on 13 gcell edges (T4: 3)
scan chains                                       8, 1,238 to 1,239 cells, 84 lockup latches
routed stitch wire                                4.65 % of 3,180,661 um
spare clusters                                    83 of 25 cells, farthest row point
                                                  241.2 um (check), 239.8 um (flow)
================================================  =====================================

The constraints of R10's layout bounded the scan-in paths from the eight
ports. With them the sign-off crossing check took those ADC inputs as
asynchronous and failed with 8 unlisted crossings; naming the pads' ``p2c``
pins instead (commit 0cb4643) leaves the same paths bounded, and on R10's
layout the crossing check then passed 15 of 15 and the slack, clocks, sdc,
constrained and exceptions checks passed in full. The own checks on R10:

- four-state reset on the RTL, the synthesized and the final netlist, scan
  shift through all eight chains, scan capture (94 of 94 gates seen both
  ways, 16 patterns), the RTL scan enable check, the floorplan check, the pad
  list (88 pads equal to release 2.1's line for line), lockstep against
  release 2.1's RTL at 8.333 ns (13 of 13 runs), the seven BIST runs at
  8.333 ns on the final netlist, the drain and endurance benches: pass.
- the seven BIST runs at 6.666 ns on the final netlist: mbist and
  mbist_fault pass (10,816 cycles); the other five pass every BIST check and
  fail only the locked bench's sustained-rate line (2,287 to 2,290 cycles
  for 1,000 hits, the offered rate).
- the routed check: routed utilization 55.0 % against 52 % within 3 points,
  over by less than 0.05 points. The spare clusters add about half a point to
  release 2.1's 54.7 %.
- the spare check: one row point lies 241.2 um from the middle of its
  nearest cluster's cells, against the 240 um pitch; the flow, which measures
  from the cluster anchors, reads 239.8 um.

The new bars of the routed check were seen to fail: the SRAM clock lead on a
1.5 ns bar (9 macros short) and the parasitics item on a parasitics file with
one net taken out. The spare check failed on a spare input moved onto a
signal net, on one left open, on a dropped cluster and on a layout without
spares; the pad list check failed on a layout with one input pad cell
changed.

4 Not done
==========

- The route margin at 0.05 more reserve was not worked on for this grade.
- No formal property covers the memory enables around a change of
  ``A_BIST_EN``; the bench's macro model checks them at zero delay.
- The spare cells were not used in any trial ECO.
