.. ===========================================================================
.. t4_route_margin.rst
.. Record of the third global-route margin attempt
.. ===========================================================================

=============================================
Run T4: global-route margin, third attempt
=============================================

Release 1.1's RTL, synthesized afresh, fails the route stage: the global
route after the clock tree leaves 3 tracks of overflow on 3 gcell edges at
the flow's own reserves and 3 with 0.05 more held back on every layer. Trial
run T4 took that netlist from the floorplan to the clock tree at 4 threads
for each idea and judged it with the trial command of run T3::

   CONGESTION_STAGE=cts ROUTE_MARGIN=0.05 make flow-congestion

The flow now routes that netlist globally without overflow at both reserves
on its own placement, but not on a second placement seed, so the margin is
not yet robust.

1 Cause
=======

Every overflow of this attempt, as in runs T2 and T3, stood in two gcell
rows of the hub's east edge, at y = 1540.8 um (top of the tile 2 channel)
and y = 1728.0 um (below the control block's south-west corner), between
x = 1700 and 1815 um::

   violation type: Vertical congestion
           comment: capacity:18 usage:19 congestion:1
           bbox = (1807.2000, 1540.8000) - (1814.4000, 1548.0000) on Layer -

About 900 nets cross the hub vertically at mid-height, which is 82% of its
vertical capacity with the extra reserve, but the east 88 um carry 223 of
them (2.5 a micron against 1.7 in the hub's west part). The nets through
the east strip were traced from their true driver through every buffer to
their true loads, which gave the following weights of the suggested levers.

- Repair buffers drive 373 of the 899 crossings, but only 17 would vanish
  if the logical net's own pins were kept. The wide nets (core reset with
  2,891 loads, run start, scan enable) add about 160 crossings over one per
  net, because the leaf nets of any fanout tree straddle a line. Taking the
  2,410 synthesis buffers out before placement cut the wirelength by 5.7%
  but left the crossings at 875.
- Scan stitch hops alone cause 17 crossings over the whole hub and 2 in the
  east strip, so the stitch order was left as it is.
- The hub stood at 57 to 67% cell density from y = 1153 to 1993 um and at
  17 to 30% beside tiles 3 and 4, so its logic is bunched towards the
  control block. Lowering the placement density spreads it but did not end
  the overflow.
- A 40 um strip east of the east column for the control block's traffic to
  the south band made the overflow worse, because the hot gcells hold mostly
  local gate-unit nets and traffic that leaves the hub's east edge, not only
  the control block's.

The trace of the four hot gcells of trial 8 found the one cause that sits in
that row. The histogram readout (the AND-OR of the four tiles' 32-bit counts
and the ``rd_count`` register) was made of free hub cells. Placement put its
first level at the tile 2 channel mouth, its second level near the control
block and ``rd_count`` back in the tile 2 channel, so 32-bit buses crossed
the hot row up to three times. Readout nets were 33 of the 75 nets through
those gcells.

2 Fix
=====

Three changes of the flow are kept, each in its own commit.

- The west band is 150 um wide in place of 190, which widens the hub, the
  only way north and south for Metal2 and Metal4 between the SRAM columns,
  by 40 um. Channel 0 fills the band to 41%.
- The synthesis buffers are taken out before global placement, and repair
  buffers those nets by location afterwards.
- The histogram dispatcher and readout (``u_hist`` outside the tiles, 439
  cells) are held in a 160 x 200 um box in the middle of the hub, level with
  the middle channel row, so that the counts meet once and only the result
  travels to the control block.

On the flow's own placement the result at the clock tree stage reads::

   CONGESTION: 0 gcell edges over capacity, 0 tracks   (0.05 more reserve)
   CONGESTION: 0 gcell edges over capacity, 0 tracks   (flow's reserves)
   CONGESTION: map ... highest usage 104%, 643 gcells at 90% or more

3 Trials
========

The following table gives each trial's overflow in tracks with 0.05 more
reserve and at the flow's own reserves, the gcells at 90% or more of their
capacity with the extra reserve, the global-route wirelength at the flow's
reserves and the setup WNS of func at the slow corner after the clock tree.
Seed 2 and 3 are the same flow with ``global_placement -random_seed`` set,
as a placement perturbation. In most trials the worst path was a status
output port, which also missed in the base.

==  ==============================================  ====  =====  ====  ======  ==========  ==========
#   change against the base                         seed  +0.05  flow  at 90%  wire (mm)   tree WNS
==  ==============================================  ====  =====  ====  ======  ==========  ==========
0   none (present netlist)                          1     3      3     952     4,602       -1.240 ns
1   synthesis buffers out                           1     3      1     908     4,339       -0.512 ns
2   west band 150 um                                1     2      0     933     4,591       -0.366 ns
2   west band 150 um                                2     0      0     915     4,572       -0.541 ns
3   ring tile in the lowest west row                1     1      1     718     4,569       -0.984 ns
4   as 3, west band 150 um                          1     0      0     878     4,618       -0.679 ns
4   as 3, west band 150 um                          2     2      1     737     4,560       -0.603 ns
5   as 4, 40 um strip east of the east column       1     1      2     858     4,588       -0.686 ns
5   as 4, 40 um strip east of the east column       2     5      2     790     4,547       -0.977 ns
6   as 4, synthesis buffers out                     1     0      1     756     4,389       -0.218 ns
7   as 6, placement density 0.55                    1     3      1     640     4,444       -0.439 ns
8   as 6, dispatcher box                            1     3      0     804     4,387       -0.843 ns
8   as 6, dispatcher box                            2     0      0     821     4,380       -0.532 ns
8   as 6, dispatcher box                            3     1      1     698     4,405       -0.169 ns
9   1, 2 and dispatcher box (kept)                  1     0      0     643     4,416       -0.406 ns
9   1, 2 and dispatcher box (kept)                  2     1      1     825     4,433       -0.606 ns
==  ==============================================  ====  =====  ====  ======  ==========  ==========

Trial 3 moved the ring tile below tile 3 so that the gate unit would fill
the empty lower hub. It cut the gcells at 90% or more the most, but it put
the ring 1.2 mm from tile 4, and the ring-to-tile 4 address path missed by
0.59 ns in trial 8, so it was not kept.

4 Maps
======

The maps are drawn by the congestion report stage as in run T3.

==================================  ===============================================
file                                content
==================================  ===============================================
``t4_congestion_base.png``          trial 0 at +0.05, 3 tracks
``t4_congestion_final.png``         trial 9 at +0.05, no overflow
``t4_congestion_final_flow.png``    trial 9 at the flow's reserves, no overflow
==================================  ===============================================

5 Not done
==========

The margin is not robust: the kept flow overflows by one track at both
reserves with another placement seed, and the overflow of every idea still
moves by one to three tracks from one placement to the next. The route
stage was not run through detailed routing, because the margin was not
reached on every seed and setup after the tree still misses by 0.41 ns on
a status output. The floorplan check passed on the kept flow's placement
(utilization 52.5%, hub density 43.5%, stitch wire 8.1%) and was not run on
the other trials. The RTL with the added clock gates was not tried. The
specification's floorplan does not yet describe the 150 um west band or
the dispatcher box.

6 Release 2.0 netlist
=====================

The kept flow then took the netlist with the 89 register clock gates to GDS
(the build of run R7). The route stage's global route ended without
overflow at the flow's own reserves, and detailed routing left no router
marker. The trial command on its clock tree database reads::

   CONGESTION: cts, adjustments Metal2 0.60 Metal3 0.55 Metal4 0.15 Metal5 0.20
   CONGESTION: 3 gcell edges over capacity, 3 tracks
   CONGESTION: map build/flow/congestion_cts_0.05.png: 53350 nets, gcell 7.20 um, highest usage 104%, 777 gcells at 90% or more, 3 in the congestion report

Two of the three edges are horizontal, at x = 1087.2 um and y = 1512.0 and
1533.6 um, in the ring tile's channel at the foot of its upper macro, where
the ring's word entries and the gate unit's nets leave the channel for the
hub. The third is vertical, at (1764.0, 1382.4) um beside tile 2's lower
macro, and carries gate unit nets (the merge head's data), clock leaves and
a scan enable branch. The hub itself holds no edge over capacity, and the
gcells at 90% or more fell from 952 (trial 0) to 777. The ring channel now
also holds each ring wrapper's output register gate and access flag. The
map is ``t4_congestion_gated.png``.

The margin stays open: the release netlist overflows by 3 tracks with 0.05
more held back, against 0 on the flow's own placement of release 1.1's
netlist and 1 on its second seed. No trial was run on the macro pin edges.
