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

5 Second attempt
================

A second attempt started from run E1 (R2's floorplan with the scan enable
tree stage) and looked at the three levers that the floorplan trials left
out: the power grid at the corner, the repair buffers and the scan stitch
order. E1 was measured first with the same trial command. At +0.05 it
overflows by one track on each of two vertical gcell edges in the row below
the control block's corner (y = 1728 um), with no overflow at the flow's
adjustments::

   CONGESTION: 2 gcell edges over capacity, 2 tracks
           comment: capacity:13 usage:14 congestion:1
           bbox = (1771.2000, 1728.0000) - (1778.4000, 1735.2000) on Layer -
           comment: capacity:18 usage:19 congestion:1
           bbox = (1807.2000, 1728.0000) - (1814.4000, 1735.2000) on Layer -

5.1 Power grid at the corner
----------------------------

The first edge has five vertical tracks fewer than the second. A query of
the clock tree database over the corner found the reason. A VSS TopMetal1
strap crosses the gcell, and under it stands a rail via stack of four cuts
(x = 1772.96 to 1774.48 um, from Metal1 up through Metal5) at every VSS
rail, one each 7.56 um. Together the stacks take the five tracks that the
gcell lacks at +0.05, on Metal2 and Metal4. No other supply shape lies
in the two gcells. The Metal5 SRAM stripes start east of
x = 1820 um and the TopMetal2 strap at y = 1734 um blocks no signal layer.

The grid is therefore the cause of one of the two edges, and the cheapest
justified change is a narrower stack. Trial V1 set the rail vias to two
columns (``rail_via_columns`` 2 in place of 4), which halves each stack and
returns about two tracks on each of Metal2 and Metal4 at every strap column
in the core. Two cuts a layer still carry 0.8 mA by the kit's limit. A
stack feeds the part of one rail row that lies between two straps, which
is estimated at tens of microamperes at the sustained workload. Doubling
the via resistance of the stack, a few ohms, adds well under 0.1 mV, which is below
0.01% of the supply against the 1.00% of run R2's IR result, so the change
costs no noticeable drop. No IR run was made on it.

The following table gives the overflow of E1 and of trial V1 in gcell
edges, each one track, at the clock tree stage, the gcells at 90% or more
of their capacity at each adjustment, and the setup WNS of func at the slow
corner after the clock tree. E1's figures are those of its rebuild after
V1, which matched the first measurement.

==  ==========================  =====  ====  ===============  ==============  ==========
#   change against E1           +0.05  flow  at 90%, +0.05    at 90%, flow    tree WNS
==  ==========================  =====  ====  ===============  ==============  ==========
E1  none                        2      0     1,263            397             -0.514 ns
V1  rail vias of two columns    1      2     1,105            324             -0.515 ns
==  ==========================  =====  ====  ===============  ==============  ==========

V1 freed the strap column. The gcell at x = 1771.2 um left the report, and
the gcells at 90% or more of their capacity fell at both adjustments. The peak did not go away, however. It moved
east into gcells that the grid does not touch, at x = 1792.8 um with capacity 18 at +0.05 and at
x = 1800.0 and 1807.2 um with capacity 19 at the flow's adjustments, where
V1 overflows by two tracks and would stop the route stage. The pdn stage
changes the placement that follows it (V1 had 54,028 nets after repair
against E1's 53,849), so the demand at the corner moved by about as much
as the grid gave back. As in the floorplan trials, the overflow of one
idea shifts between gcells of the same corner by one or two tracks. V1 was
not adopted and ``rail_via_columns`` stays at 4.

The map of V1 at +0.05 is ``t3_congestion_via_columns.png``, drawn by the
congestion report stage as in section 3.

5.2 Repair buffers and scan stitch
----------------------------------

The repair buffers at the corner and the stitch hops that cross the pinch
were not tried, because no time was left for them after trial V1. The
figures of section 1 (151 nets from scan flip-flops and 125 from repair
buffers through the corner) still point at both. Each would need a trial
of its own on E1, judged at the same two adjustments.

5.3 Not done
------------

Only one trial was run, on one placement, without a seed change, and
nothing went through detailed routing. The floorplan check was started on
V1's placement while the rebuild of E1 rewrote the placement, so its result
is not counted. The IR cost of V1 is an estimate by reasoning, not a run.
The build folder was rebuilt with E1's settings after V1 and holds E1's
databases again.

6 Map of the released layout
============================

The clock-tree database of run R3 is byte-identical to E1's (the same
``cts.def`` checksum), so E1's trial at +0.05 is also R3's. Its map,
``t3_congestion_r3.png``, was drawn by the same command on that database::

   CONGESTION: map build/flow/congestion_cts_0.05.png: 53849 nets, gcell 7.20 um, highest usage 104%, 1263 gcells at 90% or more, 2 in the congestion report

Against R2's map at +0.05 (``t3_congestion_r2.png``, 3 tracks) the peak is
in the same corner with 2 tracks. The finding stays open: no attempt gave
zero overflow with 0.05 more held back on every layer.
