.. ===========================================================================
.. t2_overflow.rst
.. Record of the global-route overflow repair
.. ===========================================================================

==========================================
Run T2: global-route overflow and slew
==========================================

Run R1 reached detailed routing with 122 tracks of global-route overflow on
104 gcell edges, and sign-off found 8 pins over the slew limit. Trial run T2
took R1's synthesized netlist through the flow at 4 threads, judging each
idea at global route after the clock tree, and then to GDS with all the
fixes that held (flow of commit dac735d).

1 Causes
========

Most of the overflow stood in one gcell column at the mouth of the tile 2
channel, where the hub meets the east SRAM tiles. The mouth held 231 cells
after the clock tree against 102 after placement: 171 slew buffers and 32
hold cells that repair had put in front of the SRAM pins but could not move
into the fenced channel. Every SRAM input net therefore crossed the mouth
twice. Opening a region also left its emptied group closing it to every
cell, so tree buffers and antenna diodes could never stand inside a region.
The column also holds a TopMetal1 strap, whose rail via stacks were as wide
as the strap and took about nine Metal2 and Metal4 tracks at every row
(vertical capacity 5 in each strap column against 17 elsewhere).

The slew misses were on the inverted scan enable that gates the SRAM
enables, one inv_1 driving five cells spread over 1.3 mm. Every mode holds
the scan enable constant, so repair never saw the net.

2 Ideas and results
===================

The following table gives the overflow at global route after the clock tree
for each idea, on the same netlist.

=========================================  ==========  ===============
step                                       overflow    tree setup WNS
=========================================  ==========  ===============
flow of R1                                 102         -0.601 ns
all repair outside the fences              4,841       -2.8 ns or worse
fences opened for the tree only            107         -0.591 ns
design and hold repair outside the fences  49          -0.484 ns
rail via stacks of four cuts               5           -0.428 ns
Metal4 reserve 0.10, Metal2 0.55           0           -0.428 ns
=========================================  ==========  ===============

Rejected on the same measure: routability-driven placement (10 tracks, setup
-1.35 ns), a placement density of 0.55 (140), padding on every cell (1,
-0.84 ns), padding on three-input cells (5), a partial blockage over the hub,
hub-facing halos of 60 um (2, or 0 on both sides at -0.73 ns), and 100
router iterations (no change).

3 Trial layout
==============

The following table gives the figures of T2 after extraction.

==========================================  ==================
figure                                      T2
==========================================  ==================
overflow at the route stage                 0
router and antenna markers                  0 and 0
cells (fill aside)                          54,714
func setup, slow / fast (flow)              +0.329 / +2.034 ns
func hold, slow / fast (flow)               +0.325 / +0.108 ns
sign-off slack                              84 of 84 items
sign-off routing                            6 of 6 items
ADC capture registers about their mean      +77 / -71 ps
==========================================  ==================

Two runs from scratch gave byte-identical DEF and SPEF files, so the flow
repeats at a fixed thread count. The earlier runs that disagreed by 1.2 ns
had different clock tree scripts.

The overflow has no margin. The hub's north-east corner is saturated by
vertical traffic to the control block and the dense logic west of the tile
2 mouth, and a one-step change of a reserve moves the result between 0 and
3 tracks. The route stage now fails on any overflow. The scan enable tree
that repair builds is 29 buffers deep with a fanout of at most 8, more a
chain than a balanced tree, and the four-cut rail via stacks were not yet
seen by an IR run.
