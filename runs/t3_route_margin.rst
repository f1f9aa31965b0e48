.. ===========================================================================
.. t3_route_margin.rst
.. Record of the global-route margin trials
.. ===========================================================================

=====================================
Run T3: global-route margin trials
=====================================

Run R2 ends global routing without overflow, but with no margin. Trial run
T3 took R2's synthesized netlist through the flow to the clock tree at 4
threads for each floorplan idea, and judged it at the global route that the
route stage runs on that database, once with the flow's adjustments and once
with 0.05 more held back on every layer (Metal2 0.60, Metal3 0.55, Metal4
0.15, Metal5 0.20). The trial is run by the congestion report::

   CONGESTION_STAGE=cts ROUTE_MARGIN=0.05 make flow-congestion

On R2's build folder this command reran the floorplan stage, which gave
the same database, and reproduced R2's figures below. No idea gave margin,
and the floorplan of R2 stays as it is.

1 Cause
=======

With the extra reserve, R2's database overflows by one track on each of
three vertical gcell edges::

   CONGESTION: cts, adjustments Metal2 0.60 Metal3 0.55 Metal4 0.15 Metal5 0.20
   CONGESTION: 3 gcell edges over capacity, 3 tracks

   violation type: Vertical congestion
           comment: capacity:18 usage:19 congestion:1
           bbox = (1764.0000, 1728.0000) - (1771.2000, 1735.2000) on Layer -

The three gcells (die coordinates) lie in the row just below the control
block's south-west corner (region edge at y = 1738.68 um), at the east edge
of the hub where the halo of tile 2 begins. Between the control block and
the tile 2 channel the hub is flanked by macros on both sides, so every
vertical wire there must pass within the 448 um between the ring and tile 2.

The following table sorts the 414 nets whose vertical segments cross the
line y = 1700 um between x = 1640 and 1820 um by where their pins lie.

===========================================  ======
pins of the net                              nets
===========================================  ======
hub only                                     254
control block and hub                        73
control block and south band                 33
hub and tile 1                               14
control block and tile 2 or tile 4           12
other                                        28
===========================================  ======

By their drivers, 151 of these nets leave scan flip-flops, 125 leave buffers
that repair added for slew, capacitance and fanout, 14 are clock nets and the
rest leave logic. About 120 of them connect to gate unit and sorter root
registers. In the 136 um of rows west of the corner, from y = 1440 to 1740
um, cells fill 67% of the row area, against 56% in the rest of the hub at
the same height and the 62% that placement aims at, because the hub's own
cells are not fenced and are drawn towards the control block. The overflow
is therefore the hub's own vertical traffic at its narrowest point, with the
control block's traffic to the south band and the east tiles on top of it.

2 Trials
========

The following table gives the overflow in tracks of each idea with 0.05
more reserve, with the flow's adjustments, and with 0.10 more, with the
global-route wirelength at the flow's adjustments and the setup WNS of func
at the slow corner after the clock tree (a dash where the trial was not
run). The corridor is a strip under the east column's outer halo, left by
moving the column off the core's east edge, so that the control block's
nets to the south band, the status pads and the east ends of the tile
channels had a way down that avoided the hub.

==  ===================================================  =====  ====  =====  ==========  ==========
#   change against R2                                    +0.05  flow  +0.10  wire (mm)   tree WNS
==  ===================================================  =====  ====  =====  ==========  ==========
0   none (R2)                                            3      0     4      4,576       -0.428 ns
1   corridor 40 um, west band 150 um                     0      1     47     4,619       -0.172 ns
2   corridor 40 um, hub 40 um narrower                   3      1     -      4,627       +0.284 ns
3   corridor 40 um, west band 110 um, hub 40 um wider    4      0     -      4,557       -1.178 ns
4   no corridor, west band 150 um, hub 40 um wider       10     1     -      4,689       -0.356 ns
5   corridor 60 um, west band 130 um                     1      1     39     4,645       -0.838 ns
6   corridor 40 um, west band 130 um                     7      1     9      4,636       -0.785 ns
7   as 1, hub-facing halo of the east column 60 um       8      -     -      -           -0.068 ns
8   as 1, tile channels 120 um                           1      -     -      -           -0.933 ns
9   as 1, control block 100 um above tile 2              4      0     -      4,640       -0.132 ns
10  as 1, control block 60 um above tile 2               4      3     -      4,663       -0.205 ns
11  as 1, control block 140 um above tile 2              5      4     32     4,639       -0.084 ns
12  as 1, placement density 0.66                         2      1     -      4,590       +0.074 ns
13  as 1, hub corner held to 50% cell density            8      4     -      4,759       -0.265 ns
14  as 0, hub corner held to 50% cell density            22     11    -      4,727       -0.116 ns
15  as 1, muon FIFO in the west band                     27     13    104    5,002       -0.434 ns
16  as 15, west band 170 um                              53     23    225    4,898       -0.470 ns
17  as 0, BIST controller fenced in the hub's middle     2      0     50     4,598       -0.206 ns
18  as 17, placement density 0.60                        1      1     5      4,685       -0.803 ns
==  ===================================================  =====  ====  =====  ==========  ==========

In R2 the BIST controller stood at the control block's corner, beside the
TAP, although its buses reach all ten macros. Trial 17 fenced it in a 120 um
square at the hub's middle, between the ring and tile 2 channel mouths.

The hub corner of trials 13 and 14 is a partial placement blockage over the
east half of the hub from the tile 2 channel to the control block. Its cells
gathered at the blockage's edges, and the placement report counted the
blockage as keep-out (utilization 53.2%).

The corridor does carry part of the control block's traffic (33 nets to the
south band crossed the hub corner in R2, 23 in trial 1), and the map
script's count of gcells at 90% or more of their capacity, with the extra
reserve, fell from 1,204 (R2) to 943 (trial 1), 816 (trial 3), 871 (trial 9)
and 979 (trial 17). No trial removed the peak, however. Every change moved
it elsewhere in the hub between the tile 2 channel and the control block,
and the overflow of the same idea changed between 0 and 10 tracks with small
changes that left the demand there about equal. Trial 1, the only one
without overflow at +0.05, overflows by one track with the flow's own
adjustments, which stops the route stage, and by 47 tracks at +0.10, where
R2 overflows by 4.

3 Maps
======

The maps colour each gcell by the fuller of its two directions, as the wires
of the global route over the tracks that the adjustments leave there: dark
blue when empty, through green to yellow at 90% and red at 100%. Blockages
are not taken off the capacity, so strap columns read lower than they are.
Macros are outlined in grey, regions in light blue and the keep-out in
orange, and the gcells of the congestion report are drawn white inside a
white ring.

===================================  ==============================================
file                                 content
===================================  ==============================================
``t3_congestion_r2.png``             R2's database at +0.05, 3 tracks at the corner
``t3_congestion_corridor.png``       trial 1 at +0.05, no overflow
``t3_congestion_corridor_flow.png``  trial 1 at the flow's adjustments, 1 track
===================================  ==============================================

The congestion report stage writes them (``flow/congestion.tcl`` with
``scripts/congestion_map.py``) into the build folder as
``congestion_STAGE_MARGIN.png``. The R2 map was made from R2's database by
the command above.

4 Not done
==========

The required margin was not reached: no floorplan gave zero overflow both at
+0.05 and with the flow's adjustments, so the floorplan, the settings and
the route stage stay as in R2 and the flow was not run again through
detailed routing. R2's own figures stand (no overflow at the route stage,
no router marker, func setup +0.329 ns slow and hold +0.108 ns fast). The
trials stopped at the global route after the clock tree, without repair on
routed wires, so their setup figures are those of the tree stage. Changes
to the power grid, to placement and repair commands and to the scan stitch
were outside these trials, although repair buffers and the rail via stacks
under the TopMetal1 straps both bear on the corner. Each idea was tried on
one placement, and no seed was varied.
