.. ===========================================================================
.. p1_first_placement.rst
.. Record of the first placement of the full chip
.. ===========================================================================

=============================
Run P1: first placement
=============================

The synthesized netlist at depth 8 went through the floorplan, scan swap,
power grid, global placement, scan stitch and detailed placement. The floorplan
gave a core of 2,237.76 um (the formula gives 2,227.7 um before rounding to the
30.24 um step) and a die of 3,024 x 3,024 um.

=============================================  ===========================
figure                                         P1
=============================================  ===========================
utilization over the core less the keep-out    52.6 %
hub density                                    44.4 %
tile channel density                           43 to 44 %
ring tile density                              60.9 %
slow-corner WNS after detailed placement       +0.172 ns
slow-corner WNS at global route                +0.707 ns
global-route overflow                          4 tracks on 4 gcell edges
chains                                         8 of 1,324 to 1,325
lockup latches                                 89
stitch wire over placed wirelength             7.0 %
run time, floorplan to detailed placement      38 s at 4 threads
=============================================  ===========================

Two ideas were judged at placement. Assigning unnamed logic cells to the region
of their nearest named neighbours by majority pulled CFD channel 0's logic into
the hub and read a WNS of -32.9 ns; assigning each such cell to the region of
the registers it feeds, or else of its drivers, read +0.17 ns and was kept.
A hub 200 um wide came out at 76% density at the floorplan; it was widened to
398 um with the east column against the core's east edge, which brought it to
about 40%, as the design review asked.

Not met or not checked: four tracks of global-route overflow remain. Two
reset synchronizer flip-flops and about 40 hub cells were first placed in the
keep-out and over the west column and were moved up to 0.96 mm by
legalization. The sign-off crossing check later failed on this stitch, where
a lockup latch followed a synchronizer's first stage in six places.
