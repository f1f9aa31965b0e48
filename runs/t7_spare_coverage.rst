.. ===========================================================================
.. t7_spare_coverage.rst
.. Record of runs T7 to T10: spare cluster coverage after legalization
.. ===========================================================================

=========================================================
Runs T7 to T10: spare cluster coverage after legalization
=========================================================

1 The miss
==========

Release 3.0's run R11 failed one item of the spare check: the row point at
(1738.12, 2458.89) um lay 241.2 um from the nearest cluster against the
240 um pitch, while the flow's own plan had reported every row point within
239.8 um. Two things differed:

- The flow took a cluster's place as the middle of its block of cells, the
  check as the middle of the cells themselves. The block's last row is
  short, so the two differ by about a micrometre.
- The spare cells were placed and then legalized with the other cells
  (detailed placement, placement improvement and mirroring), and only then
  fixed. In R11's final DEF the cells of a cluster stand up to a few
  micrometres from where the flow put them, some in the next row.

The check is the measure that the specification (section 13.6) gives, so the
flow was brought to it. All four runs start from the synthesized netlist and
placement of R11 (the stages before the spare cells are unchanged) and use
four threads. Each took 2 to 13 minutes from placement on.

2 Runs
======

==========================================  ========  ==================  ============  =========================
run and change                              clusters  farthest row point  global route  slack (ECO stage)
==========================================  ========  ==================  ============  =========================
R11, release 3.0 (block middle, legalized)  83        241.2 um (check)    0 edges over  +0.243 setup, +0.115 hold
T7: cell middle, fixed before legalization  82        238.6 um (check)    2 edges over  not reached
T8: cell middle, legalized, then fixed      82        242.3 um (check)    0 edges over  +0.231 setup, +0.110 hold
T9: T8, clusters added after legalization   91        239.8 um (check)    0 edges over  +0.161 setup, +0.109 hold
T10: T9, 5 um allowance in the plan         100       220.1 um (flow)     0 edges over  +0.182 setup, +0.109 hold
==========================================  ========  ==================  ============  =========================

Setup is at the slow corner and hold at the fast corner of the func mode, as
the flow's ECO stage reports them. "Check" is the spare check (``make
spares-check``) on the run's DEF: the placed DEF for T7, the final DEF for
the others. The check on T10's final DEF was not run; its figure is the flow's
own measure of the legalized clusters, which is the check's measure.

T7
   Every spare cell took its row's orientation and was fixed (FIRM) where
   the flow put it, before legalization, so that the flow's figure is the
   final one; the spare check on the placed DEF agreed (238.6 um, every
   item passed). Global routing then left two gcell edges over the flow's
   adjusted capacity, both just below an SRAM's pin edge, where the bottom
   halo is 10 um::

      Horizontal congestion  capacity:21 usage:22
        bbox = (1166.4000, 1540.8000) - (1173.6000, 1548.0000)   below u_mem8, ring outputs
      Vertical congestion    capacity:3 usage:4
        bbox = (1015.2000, 2059.2000) - (1022.4000, 2066.4000)   below u_mem0
      FLOW-ERROR: global route leaves overflow on 2 gcell edges

   Neither spot holds a spare cluster; the fixed clusters changed how
   legalization spread the ring and tile cells beside them, and the route
   margin there is thin (record T4). The change was dropped.

T8
   Cell middles in the plan, cells legalized with the others as in R11.
   Routing was clean, but legalization moved the clusters' middles by up to
   3.7 um: the check found a row point at (1738.12, 534.87) um 242.3 um from
   its nearest cluster.

T9
   T8, and after legalization the flow measures the placed clusters as the
   check does. While a row point is beyond one pitch it adds a cluster, fixed
   from the start, on the nearest free rows and legalizes the other cells
   around it. Nine clusters were added for row points 240.1 to 242.3 um away
   (in the south band, beside the keep-out, along the north edge and in the
   hub). The spare check passed every item (239.8 um at (1978.00, 2216.97)
   um), the routed-design check passed every item but utilization (55.1 %,
   was 55.0 %), and routing left no overflow, no router violation and no
   antenna violation. Setup at the slow corner fell from +0.243 to
   +0.161 ns. This change was kept (commit 6845706).

   The route margin trial (``make flow-congestion CONGESTION_STAGE=cts
   ROUTE_MARGIN=0.05``) on T9's clock-tree database overflowed by 10 tracks
   on 9 gcell edges (R10: 14 tracks on 13 edges), eight of them in the ring
   channel between ``u_mem9`` and ``u_mem8`` at x 1166 to 1210 um, y 1454
   to 1526 um, and one in the hub at (1800.0, 1728.0) um.

T10
   T9, with the plan held 5 um short of the pitch (the largest move seen in
   T8 was 3.7 um). The plan's added-cluster step then placed 17 clusters,
   and none was needed after legalization: 100 clusters, farthest point
   220.1 um. It covers no more than T9 needs and costs nine clusters (225
   cells) more, so it was dropped.

3 Result
========

Release 3.0 is rebuilt with T9's flow by the release run R12 (record
R12). Utilization stays a listed miss of the routed-design check, now 55.1 %
against 52 % within 3 points.
