.. ===========================================================================
.. r1_first_full_pass.rst
.. Record of the first full pass to GDS and sign-off
.. ===========================================================================

====================================
Run R1: first full pass and sign-off
====================================

The RTL of commit 9ed6daf, with the sorter FIFO depth of 4, was synthesized
and taken through the flow of commit 0ce44e2 to the GDS with seal ring and
fill, at 4 threads in 11.5 minutes. The whole sign-off command was then
started on that GDS, DEF and netlist, with the power sources moved to the supply pads of
the 2,993.76 um die, and the project's own checks ran on the final netlist.

1 Flow figures
==============

The following table gives the flow's own figures after extraction.

=======================================  ===============  ===============
figure                                   slow corner      fast corner
=======================================  ===============  ===============
func setup WNS                           +0.121 ns        +1.955 ns
func hold WNS                            +0.223 ns        +0.101 ns
scan shift and capture setup WNS         +2.337 ns        +5.882 ns
scan shift and capture hold WNS          +0.150 ns        +0.101 ns
clk registers, arrival spread            1.921 to 2.484   0.658 to 0.851
adc_clk capture registers about mean     +34 / -53 ps     +8 / -14 ps
=======================================  ===============  ===============

Cells: 53,780 placed and routed, with 144,809 fill cells. Global routing ended
with 122 tracks of overflow on 104 gcell edges, and the router's own check
left 38 markers. No antenna violation remained.

2 Sign-off
==========

The following lines are excerpts of the sign-off report::

   PASS  slack        84 of 84 items passed
   PASS  clocks       44 of 44 items passed
   PASS  crossings    15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  grid         9 of 11 items passed
           fail fed/IOVDD: has no block pin (define_pdn_grid -pins) and no power.sources
   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 29 of 54474 loaded nets have no or partial parasitics
   FAIL  electrical   21 of 37 items passed
           fail capacitance/func/slow_1p08V_125C: u_pad_jtag_tdo/pad 1.025e+04 fF (at most 1e+04)
   FAIL  gatesim      11 of 22 items passed
           fail synth/test=mbist: fails from seed2, ones: bist_active rises: 0x2, expected 0x1

Every mode meets setup and hold at every corner with the extracted
parasitics, so the timing closure of the plan holds on the first full pass.
The failing items stand in ``signoff/pending`` with their figures.

The run had not finished when the session's work landed, 48 minutes after
its start: DRC and LVS were still running, and equiv, rtl, power, ir, goals
and record had not reported. Those checks are unchecked on this GDS, and no
verdict line was reached. The layout tool also gave +0.279 ns and -0.893 ns
of setup slack from the same inputs in two other runs at 4 threads, so R1's
margin is not yet shown to repeat.

3 Diagnosis and next steps
==========================

The I/O supply nets are joined inside the pad cells and need sources of their
own. The nets without parasitics sit where the router left its markers, which
follow from the global-route overflow in the hub and the tile channels; the
next run must reach global route without overflow before detailed routing.
The TDO pad's tables end at 10 pF. The gate-level BIST failure appears only in
netlists and from some random starts, so it points at a register that
synthesis joined or at a start state that reset does not clear; it is not yet
traced. The tap and reset_tap failures on the final netlist come from the
bench's check that SCAN_MODE changes the status pins, which a netlist whose
chain ends hold the functional values can meet by chance.

The own checks passed on the final netlist: the scan shift through all eight
chains (1,236 to 1,237 flip-flops), the four-state reset check and the
floorplan check.

4 Checks completed after landing
================================

DRC and LVS were run again on the same GDS with ``--only decks``, and the
equivalence checks with ``--only equiv,rtl``, once the hold of the scan
enable named an input pin that the comparison can hold.

=======  ===========================  =========================================
check    result                       cause
=======  ===========================  =========================================
lvs      24 of 25 items pass          only the stale pending row failed
equiv    6 of 6 pass                  final netlist against the synthesis
rtl      6 of 6 pass                  final netlist against the RTL
drc      3 of 13 items pass           density, and two supply feed faults
power    could not run                parasitics named 29 nets unlike the DEF
=======  ===========================  =========================================

The DRC run took 110 minutes, 93 of them in one single-threaded set of the
kit's extra rules. Its failures are the following::

   fail rule/AFil.g: Min. global Activ density [%]: 35.00
   fail rule/GFil.g: Min. global GatPoly density [%]: 15.00
   fail rule/M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00
   fail rule/TM2.b: 2 of 'Min. TopMetal2 space or notch: 2.0 um' at (2619.14, 452.96), (2619.14, 1586.96)
   fail rule/TV2.b: 34 of 'Min. TopVia2 space: 1.06 um' at (370.02, 1662.07) ...

The kit's fill had been run without its Activ and GatPoly part, which left
Activ at 30.1% and GatPoly at 12.3% of the die. Its metal fill keeps 2 um
between 1 um squares, which left the 800 um windows over the hub at 19.8% to
24% on Metal2 to Metal5: the SRAM areas in those windows hold 26% to 48%,
the routed hub 7% to 13% of drawn metal and 4% to 10% of fill. The TopMetal2
and TopVia2 faults are the router's own markers at the west VDD feed and the
two east VSS feeds, where the feed's vias fell half over the grid's own and
the straps slid to within 0.08 um of VDD straps.

The power run stopped because cells and nets added by the flow carried
unescaped brackets in their names, which the written netlist and the
extraction read differently.
