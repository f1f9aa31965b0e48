.. ===========================================================================
.. f1_functional_patch.rst
.. Record of the functional patch stage on release 1.0
.. ===========================================================================

==============================================
Run F1: functional patch stage on release 1.0
==============================================

Run F1 rebuilt release 1.0 from the frozen RTL and flow at commit be96c76 in
an empty build folder, at 4 threads, and then developed the patch stage of
release 1.1 on that final database. Its last form is commit cd3719c. The
base rebuild, synthesis to GDS, took 25 minutes.

1 Base rebuild
==============

The following table gives the checksums of the rebuilt base. Run R4
recorded no checksums and its build folder was not kept, so the rebuild is
tied to R4 only by its figures and by the pad list: ``make pads`` on this
rebuild's final DEF wrote ``doc/pads.csv`` and ``doc/pads.rst`` with every
row as committed from R3's final DEF, whose layout R4 reproduced. Runs R5
and R6, clean builds from later commits with the same inputs, are compared
with these checksums (record ``r6_release.rst``).

=============================  ==================================================================
file                           sha256
=============================  ==================================================================
synthesized netlist            aaa4a4deb6f98022be6657f19f30c519ec8bd2192c75cc1e957e3b1031ad42e7
final DEF                      59b7ff996be1cd47f4c498a1e7436610d7fb2a9f599857a55f2561fe02e74c7e
final netlist                  73c8452377703ee73fce29c7a4ffe2eb93faf1a329109e41cc278d60dc48531d
=============================  ==================================================================

Its flow report gave R4's figures: 53,970 cells, func setup +0.115 ns and
hold +0.113 ns after extraction. The sign-off command's slack and
electrical checks on it (``signoff/aberdovey.toml``, ``--only
slack,electrical``) gave setup +0.096699 ns and hold +0.116429 ns, the
figures that R4 recorded in ``runs/signoff.csv``, and the same open TDO
load.

2 Netlist patch
===============

Synthesis of the patched RTL takes 7 s, but it shuffles gates across the
whole design: 45,041 cells against 44,957, with a different count of most
cell types, and no gate or internal net name in common. Only the names of
registers, macros and pads carry over. ``scripts/eco_cones.py`` therefore
compares the two netlists functionally. Every register, macro, pad and
clock gate is a box, the outputs of the boxes and the input ports are drawn
at random, and each box input and output port is simulated on 512 random
words in both netlists. The following lines are from its log::

   ECO-CONES: u_mbist.bist_en/RESET_B changed, 1 cells in its new cone
   ECO-CONES: 32789 points compared on 512 random words, 1 changed, 1 cells to add

The data input of the port select register keeps its function, so its
cone stays as it is, and the reset pin gets the new cone, a tie-high cell.
A planted fault was seen to be found: with one NAND2 of the base netlist
turned into an AND2, the script named the enables of five channel clock
gates, with 35 cells to add. ``scripts/def_changes.py`` was seen to fail on
a bound (``DEF-CHANGES FAIL: 2 nets rerouted, more than 1``) and on a
missing DEF.

3 Placement and routing
=======================

Each new cell takes the place of a fill cell of its own width near its
loads. The tie-high cell is as wide as a ``sg13g2_fill_4``, so no start
cell moves and no new fill is needed. The following table gives the routing
trials in order.

======  ==================================================  ======================================
trial   router set-up                                       result
======  ==================================================  ======================================
1       detailed route of the two changed nets, as is       3 nets rerouted: the router moved
                                                            ``_023761_`` by one jog to reach the
                                                            tie cell's pin
2       every other net dont_touch                          the same 3 nets
3       every other routed net special while routing        the tie pin is shut in (DRT-0073) at
                                                            the three nearest fill places, and
                                                            routes at the fourth
======  ==================================================  ======================================

The stage now holds every other routed net as a special net while the
router works and tries the next fill place in order of distance when a pin
cannot be reached. The whole stage takes about one minute. The following
lines are from its log::

   PATCH: u_mbist.bist_en/RESET_B from net33473 to eco_u_mbist_bist_en_RESET_B_n0
   PATCH: eco_u_mbist_bist_en_RESET_B_g0 (sg13g2_tiehi) placed at 1774.08 1867.32 R0
   PATCH: worst setup 0.115 ns, worst hold 0.113 ns over all scenes
   PATCH: 0 router violations, 0 antenna violations
   PATCH: 1 cells added, 0 resized, 1 removed, 2 nets rerouted

The removed cell is the fill cell that the tie cell replaces. The comparison
of the DEF files agrees::

   DEF-CHANGES: 1 cells added, 1 removed, 0 resized, 0 moved, 2 nets rerouted, 0 special nets changed

The sign-off command's frozen check passed 6 of 6 items against the start
DEF (ports, pins, pin order, outline, placement and clock tree), with the
goals of at most one cell added and two nets rerouted met.

4 Checks on the patched database
================================

On F1's patched database the four-state reset check passed on the patched
RTL, its synthesized netlist and the final netlist, the scan shift check
passed through all eight chains (1,236 to 1,237), and the routed-design
check passed. The placement-level floorplan check does not apply to a
routed DEF with fill: run on it, it counts the fill cells into the
utilization and cannot follow the chains through the hold cells, and fails
6 items. The floorplan check is therefore run on release 1.0's placed DEF,
and the frozen check proves that the patch moved no start cell.

5 Not done
==========

The stage checks timing in every scene after the patch and stops if any
slack is negative. It does not repair timing, because the patch of release
1.1 changes no timed path. It repairs antenna faults with diodes placed on
fill cells, which this patch did not need, so that part has not run.
