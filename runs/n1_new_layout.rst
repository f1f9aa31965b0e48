.. ===========================================================================
.. n1_new_layout.rst
.. Record of run N1, the development build of release 3.2
.. ===========================================================================

==========================================
Run N1: development build of release 3.2
==========================================

Run N1 built a new layout of the 150 MHz grade from the RTL of commit
22d263b, which holds release 3.1's dropped-muon rule in the RTL, the 5-entry
muon FIFO, the BIST request dropped during ``rst_n`` and the port select
that falls at the second clk edge of a reset. Its flow inputs equal those
of commit e5d506f, and the release run R14 rebuilt the same synthesized
netlist and final DEF from a clean clone of that commit (record R14). The
build ran in the development folder at 4 threads.

1 Flow
======

Synthesis reported 45,137 cells and 10,039 registers and estimated the
clock missed by 0.02 ns before the layout. The flow ran from floorplan to
GDS in one pass, in about 26 minutes, with no change to any setting. The
scan chains are 1,244 to 1,245 cells long (0.08 %), with 73 lockup
latches. Global routing left no gcell edge over capacity, and detailed
routing no router or antenna violation. The following table gives the
flow's own slacks after each stage, in ns.

=============  =================  =================  ==============  ==============
stage          setup, func slow   hold, func fast    setup, scan     hold, scan fast
=============  =================  =================  ==============  ==============
clock tree     -0.308             +0.100             +4.734          +0.100
global route   +0.406             -0.001             +4.824          -0.001
routed         +0.381             +0.065             +4.824          -0.001
ECO stage      +0.381             +0.109             +4.861          +0.109
=============  =================  =================  ==============  ==============

The ECO stage on the routed database repaired the hold misses of 1 ps at
the fast corner and touched 2,122 nets, with no router or antenna
violation after it. The 94 clock gates reached +0.859 ns setup and +0.338
ns hold in the functional modes.

2 Routing margin
================

Global routing of the clock-tree database with 0.05 more capacity held back
on every layer than the flow uses (``make flow-congestion`` with
``CONGESTION_STAGE=cts`` and ``ROUTE_MARGIN=0.05``, in a folder of its own)
read::

   CONGESTION: 0 gcell edges over capacity, 0 tracks
   CONGESTION: map build/margin/congestion_cts_0.05.png: 54944 nets, gcell 7.20 um,
               highest usage 104%, 887 gcells at 90% or more, 0 in the congestion report

Release 3.0's clock-tree database had overflowed by 10 tracks on 9 edges
with the same reserve, so the listed route-margin miss is closed on this
layout. The placement that the trial rebuilt in its own folder was
byte-identical to N1's.

3 Own checks
============

The routed-design check (``make final-check``) passed: utilization 55.0 %
of the core less the keep-out (56,237 cells and macros), against 52 % within
3 points, where release 3.0 read 55.1 %; the SRAM clock lead was 1.074 ns
at the slow corner against the 0.8 ns of the functional specification
(section 16.1); stitch wire 4.71 %.

The scope check of the pending rows was developed on this build's netlists:
the RTL bench (12 of 17 items, open on the drain run and the four BIST
runs), the gate-level runs on both netlists (14 of 24 items) and the five
own BIST runs on the final netlist, each of which failed the sustained-rate
line alone, at 2,286 to 2,292 cycles for 1,000 hits.

4 Sign-off
==========

The whole sign-off command was started on the build and stopped after
about 2 h 8 min, once the release run had rebuilt the same layout, to give its cores
to the release run. The checks that had ended all passed::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 586 s
   PASS  crossings    15 of 15 items passed, 650 s
   PASS  rtl          6 of 6 items passed, 1542 s
   PASS  placement    3 of 3 items passed, 1542 s
   PASS  grid         11 of 11 items passed, 1906 s
   PASS  antenna      1 of 1 items passed, 1950 s
   PASS  routing      6 of 6 items passed, 4264 s
   PASS  ir           2 of 2 items passed, 4586 s
   PASS  corners      18 of 18 items passed, 6736 s
   PASS  slack        84 of 84 items passed, 6737 s

The remaining checks did not end in this run; record R14 gives them on the
same layout.

5 Checksums
===========

======================  ================================================================
file                    sha256
======================  ================================================================
synthesized netlist     42afe931353897f57ce4e46190d5dac352fc28d802beb66f2f31befe7901ea69
final DEF               4e1a7b644eb9ee1b91f100d2c8c7292636c576be955d213c4942384cc346e576
final netlist           07ae191cc782b471dc59bc2c9e5ea897392a500f19f54afa8625f2e457b26853
======================  ================================================================
