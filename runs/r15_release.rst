.. ===========================================================================
.. r15_release.rst
.. Record of the release 3.3 run R15
.. ===========================================================================

=========================
Run R15: release 3.3
=========================

Run R15 built release 3.3 at commit ee25dd0 from a clean clone with an
empty build folder at 4 threads: one ``make signoff`` with ``--record``,
which builds the layout from the RTL, runs the sign-off command and then the
project's own checks, and one ``make views``. It started at 12:41 UTC; the
layout reached GDS at 12:55 UTC, the recorded sign-off ended at 14:26 UTC
and the own checks at 15:47 UTC.

1 Checksums
===========

The synthesized netlist, final DEF and final netlist are byte-identical to
those of run R14 (release 3.2). The checksums were taken with ``sha256sum``
after the run.

======================  ================================================================
file                    sha256
======================  ================================================================
synthesized netlist     42afe931353897f57ce4e46190d5dac352fc28d802beb66f2f31befe7901ea69
final DEF               4e1a7b644eb9ee1b91f100d2c8c7292636c576be955d213c4942384cc346e576
final netlist           07ae191cc782b471dc59bc2c9e5ea897392a500f19f54afa8625f2e457b26853
======================  ================================================================

The GDS differs from release 3.2's in its fill. The mask comparison
(``scripts/mask_compare.py``) against a GDS drawn from the same DEF with
release 3.2's fill step (record G2) found the following, and no other layer
changed::

   MASK: 279 cells below the top, 0 added, 0 removed
   MASK: Activ.filler           1/22  xor   28125.480000 um2     2433 shapes
   MASK: GatPoly.filler         5/22  xor   17031.000000 um2     2433 shapes

The GDS stage's log reads::

   FILL: 411 macros and pads kept out of the front-end fill, with 1.50 um beyond their outlines
   FILL: 175604 shapes in 200 references from build/flow/fill/front_fill.gds

2 Sign-off
==========

The verdict of ``make signoff`` reads::

   SIGNOFF OPEN aberdovey_150 (not signed off): 24 passed; open: bench, coverage, mutants,
   gatesim, electrical, goals; not applicable: frozen, rebuilt, levels, record

The following lines are from its report::

   PASS  equiv        6 of 6 items passed, 206 s
   PASS  crossings    15 of 15 items passed, 326 s
   PASS  slack        84 of 84 items passed, 1074 s
   PASS  lvs          24 of 24 items passed, 2340 s
   PASS  rtl          6 of 6 items passed, 3301 s
   PASS  power        5 of 5 items passed, 3761 s
   PASS  clocks       44 of 44 items passed, 4224 s
   PASS  ir           2 of 2 items passed, 4278 s
   PASS  drc          3 of 3 items passed, 4629 s
   PASS  routing      6 of 6 items passed, 4734 s
   PASS  faults       4 of 4 items passed, 199 s
   OPEN  electrical   25 of 37 items passed, 1071 s
   OPEN  bench        12 of 17 items passed, 2343 s
   OPEN  coverage     1 of 2 items passed, 3907 s
   OPEN  mutants      0 of 1 items passed, 4735 s
   OPEN  gatesim      14 of 24 items passed, 5278 s
   OPEN  goals        6 of 7 items passed, 0 s

Every open item is on the pending list (``tb/pending``), the same items as
in run R14. The DRC check ran 863 of the kit's rules with density and noted
``black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
sg13g2_Corner, sg13g2_Filler1000, ...`` for every SRAM and I/O cell, which
is why the edge DRC of section 4 is run beside it. The figures equal R14's:
setup +0.425 ns (slow), +2.165 ns (typical) and +2.609 ns (fast) in the
func and mbist modes, hold +0.109 ns (fast), scan setup +4.867 ns (slow),
power 76.55 mW, static drop 0.60 % on VDD and 0.76 % on VSS, 56,227 placed
cells, 3,407,148 um of wire and 432,931 vias. ``--record`` wrote
``runs/signoff.csv`` again, with the same values as R14's.

3 Own checks
============

``make signoff`` then ran every own check on the same build with
``--keep-going``. It exited with an error for the listed miss below alone;
every other own check passed:

- reset check on the RTL, the synthesized and the final netlist; scan shift
  through the eight chains (1,244 to 1,245 cells, no mismatch); scan capture
  (94 of 94 gates seen both ways, no wrong bit); RTL scan enable check;
  floorplan check with the released pad list; routed-design check
  (utilization 55.0 %); spare check (89 clusters, farthest row point
  239.7 um, 1,424 ties, 801 open outputs); pad list, 88 pads equal to the
  released list;
- the BIST runs mbist and mbist_fault on the final netlist at 6.666 ns, and
  all seven at 8.333 ns;
- ``make design-120``: bench 17 of 17, lines 99.39 % and branches 96.76 %
  covered, mutants 86.7 % and 95 % in control;
- the rate benches (drain 2,000 cycles for 1,000 hits at both periods;
  endurance with no hit lost, 0 overflow events at 6.666 ns and 8 at
  8.333 ns); both proofs; the lockstep check against release 3.0's RTL, 13
  of 13 runs with no mismatch; the register activity and the power report
  (78.55 mW with the flow's slow parasitics);
- the dropped-muon bench on the RTL and the final netlist, its failure on
  release 3.0's RTL, and its twelve mutants, all caught; the muon hold, BIST
  request, port select and ring benches on the RTL, and their failures on
  release 3.1's RTL and on the planted full flag with the expected
  messages; the unit benches, 7 of 7;
- ``make pending-scope``, ``PENDING SCOPE PASSED``, and ``make
  pending-scope-planted``, which refused each of the four planted failures;
- the edge DRC, its planted fill and the fill test (section 4).

The listed miss: ``make mbist-check-final`` failed in mbist_reset,
mbist_tap_reset, mbist_power_up (clk running and stopped) and
mbist_scan_mode on the locked bench's sustained-rate line alone, at 2,287 to
2,290 cycles for 1,000 hits, and the scope check confirms that nothing else
failed in them.

``make views`` then wrote the hand-off views from the same build. Its GDS
view equals the final GDS byte for byte (sha256 a949002c…).

4 Edge DRC and fill test
========================

``make edge-drc`` cut the band 8 um either side of the 411 SRAMs, pads, pad
fillers and corners into 146 tiles in 8 files and ran the kit's main and
extra rules on them, one thread a file, in 1,659 s::

   reports read: 8, main and extra rules in each
   markers wholly inside kit cells, not counted: 59791
   markers on the cut, not counted: 12006
   markers centred outside their tile's own area, counted in the next tile or beyond the band: 0
   EDGE DRC PASS

The markers inside kit cells are counted once for each cell and file in
which the runner reports them, so their number depends on the files (run
G2 read 44,254 with 4 files). ``make edge-drc-planted`` counted AFil.c
(13), AFil.d (1), GFil.c (1), GFil.d (10), GFil.e (1) and the off-grid
markers of the planted shapes (8) beside one SRAM and failed, as it must
(697 s). ``make fill-test`` passed, with no marker counted on its small
die (257 s).

5 Not run
=========

The sign-off command's release bars (``signoff run --release``) were not run
on R15's build. A release may leave no item open, so they cannot pass while
the listed items stand. The edge DRC and the fill test in R15 ran at commit
ee25dd0, which reads the kit runner's log in the locale's encoding. Commit
62dbdfa reads it as UTF-8, which CI's environment, with no locale, needs.
The own checks of R15 ran with a UTF-8 locale.
