.. ===========================================================================
.. r2_frozen_rtl.rst
.. Record of the full pass from the frozen RTL
.. ===========================================================================

======================================
Run R2: full pass from the frozen RTL
======================================

``make signoff`` ran in a clean checkout of commit 63c705f, with an empty
build folder: synthesis of the frozen RTL, the flow to the GDS with seal
ring and fill, the whole sign-off command with ``--record``, and the
project's own checks on the final netlist. The flow took 6 minutes to the
routed database at 4 threads and 13 minutes more for the GDS.

1 Flow figures
==============

The following table gives the flow's own figures after extraction.

=======================================  ===============  ===============
figure                                   slow corner      fast corner
=======================================  ===============  ===============
func setup WNS                           +0.329 ns        +2.034 ns
func hold WNS                            +0.325 ns        +0.108 ns
scan shift and capture setup WNS         +2.687 ns        +5.977 ns
scan shift and capture hold WNS          +0.325 ns        +0.108 ns
clk registers, arrival spread            1.761 to 2.293   0.635 to 0.813
adc_clk capture registers about mean     +77 / -71 ps     +14 / -10 ps
=======================================  ===============  ===============

Cells: 54,714 placed and routed, with 144,940 fill cells. Global routing
ended without overflow, and the router left no marker and no antenna
violation. The utilization at placement is 52.5% of the core less the
keep-out. The scan stitch adds 212,995 um, 7.5% of the half-perimeter
length of all signal nets. Fill adds 1.04 mm2 of Activ, 0.63 mm2 of GatPoly
and 1.7 to 2.7 mm2 on each of Metal1 to Metal5.

2 Sign-off
==========

The following lines are excerpts of the sign-off report::

   PASS  equiv        6 of 6 items passed, 244 s
   PASS  grid         11 of 11 items passed, 246 s
   PASS  power        5 of 5 items passed, 1080 s
   PASS  parasitics   3 of 3 items passed, 1190 s
   OPEN  electrical   25 of 37 items passed, 1191 s
   PASS  slack        84 of 84 items passed, 1197 s
   PASS  lvs          24 of 24 items passed, 3156 s
   PASS  ir           2 of 2 items passed, 3286 s
   PASS  rtl          6 of 6 items passed, 3292 s
   PASS  routing      6 of 6 items passed, 4531 s
   PASS  gatesim      22 of 22 items passed, 5208 s
   PASS  mutants      2 of 2 items passed, 5698 s
   PASS  drc          3 of 3 items passed, 8650 s
   SIGNOFF OPEN aberdovey (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_jtag_tdo/pad 1.025e+04 fF (at most 1e+04)

The power check's instance table sums to 58.4 mW for the bench's workload
run, averaged over its 558 us, of which about 150 us carry full-rate pulse
trains on the four positron channels. The static IR drop, fed only at the
ten core supply pads' feed straps, is 8.44 mV on VDD and 8.51 mV on VSS,
0.70% and 0.71% of the supply against 1.6%.

3 Own checks
============

The project's own checks ran on the same build and passed: the four-state
reset check on the RTL, the synthesized and the final netlist, the scan shift
through all eight chains of the final netlist (1,236 to 1,237 flip-flops,
each measured length equal to the stitch report), and the floorplan check
with its 22 items; the scan stitch wire item, added after the run, passes
on R2's placed DEF at 7.5%. MBIST through the TAP, passing on good memories and
naming macro 3 when its model is faulty, is covered on the final netlist by
the gate-level runs mbist and mbist_fault of the sign-off command.

4 Open
======

The verdict is SIGNOFF OPEN: only the electrical check is open, on the TDO
pad's load of 10.25 pF against the 10 pF end of its tables, which stands in
``signoff/pending``. Global routing has no overflow margin at the mouth of
the tile 2 channel (record T2), and the scan enable tree is 29 buffers deep.
