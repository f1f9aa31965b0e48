.. ===========================================================================
.. r14_release.rst
.. Record of the release 3.2 run R14
.. ===========================================================================

=========================
Run R14: release 3.2
=========================

Run R14 built release 3.2 at commit e5d506f from a clean clone with an empty
build folder at 4 threads: one ``make signoff`` with ``--record``, which
builds the layout from the RTL, runs the sign-off command and then the
project's own checks, and one ``make views``. It started at 17:54 UTC; the
layout reached GDS at 18:23 UTC and the recorded sign-off ended at 20:31
UTC.

1 Checksums
===========

The synthesized netlist, final DEF and final netlist are byte-identical to
those of the development build N1 (record N1). The checksums were taken
with ``sha256sum`` after the run.

======================  ================================================================
file                    sha256
======================  ================================================================
synthesized netlist     42afe931353897f57ce4e46190d5dac352fc28d802beb66f2f31befe7901ea69
final DEF               4e1a7b644eb9ee1b91f100d2c8c7292636c576be955d213c4942384cc346e576
final netlist           07ae191cc782b471dc59bc2c9e5ea897392a500f19f54afa8625f2e457b26853
======================  ================================================================

2 Sign-off
==========

The verdict of ``make signoff`` reads::

   SIGNOFF OPEN aberdovey_150 (not signed off): 24 passed; open: bench, coverage, mutants,
   gatesim, electrical, goals; not applicable: frozen, rebuilt, levels, record

The following lines are from its report::

   PASS  equiv        6 of 6 items passed, 484 s
   PASS  crossings    15 of 15 items passed, 656 s
   PASS  rtl          6 of 6 items passed, 1376 s
   PASS  slack        84 of 84 items passed, 1424 s
   PASS  lvs          24 of 24 items passed, 2877 s
   PASS  clocks       44 of 44 items passed, 3932 s
   PASS  routing      6 of 6 items passed, 5365 s
   PASS  power        5 of 5 items passed, 5991 s
   PASS  ir           2 of 2 items passed, 6516 s
   PASS  drc          3 of 3 items passed, 7260 s
   PASS  faults       4 of 4 items passed, 275 s
   OPEN  electrical   25 of 37 items passed, 1385 s
   OPEN  bench        12 of 17 items passed, 1707 s
   OPEN  coverage     1 of 2 items passed, 3128 s
   OPEN  mutants      0 of 1 items passed, 5934 s
   OPEN  gatesim      14 of 24 items passed, 7764 s
   OPEN  goals        6 of 7 items passed, 0 s

Every open item is on the pending list (``tb/pending``), the same items as
in runs R12 and R13: the TDO load (every failing capacitance item reads
``1 pins over; worst u_pad_jtag_tdo/pad``, 10.25 pF against 10 pF), the
locked bench's drain run and four BIST runs at 6.666 ns on the RTL and on
both netlists, the coverage and mutant checks that need every run to pass,
and the drain goal, whose figure the command does not read. No frozen
check applies, since the layout is new. The four planted faults were each
caught: the gate enable tied low and the test enable on test_mode by the
scan capture check, the slowed dispatcher by the drain bench, and the spare
input moved off its tie by the spare check.

3 Figures
=========

The following table gives the sign-off figures of the func and mbist modes
and the scan modes at the three corners.

===============================  =========  =========  =========
figure                           slow       typical    fast
===============================  =========  =========  =========
setup, func and mbist            +0.425 ns  +2.165 ns  +2.609 ns
hold, func and mbist             +0.327 ns  +0.189 ns  +0.109 ns
setup, scan modes                +4.867 ns  +7.263 ns  +8.524 ns
hold, scan modes                 +0.327 ns  +0.189 ns  +0.109 ns
===============================  =========  =========  =========

The power check gave 76.55 mW at the typical corner over the workload's
full-rate window (clock network 24.70 mW, sequential cells 40.61 mW,
combinational cells 6.38 mW, SRAM macros 4.77 mW), and the static drop
0.60 % on VDD (7.2 mV) and 0.76 % on VSS (9.15 mV). The layout holds 56,227
placed cells, 3,407,148 um of routed wire and 432,931 vias, with no router
or DRC violation.

4 Own checks
============

``make signoff`` then ran every own check on the same build with
``--keep-going`` and ended at 21:21 UTC. It exited with an error for the
two checks below; every other own check passed:

- reset check on the RTL, the synthesized and the final netlist; scan shift
  through the eight chains (1,244 to 1,245 cells, no mismatch); scan capture
  (94 of 94 gates seen both ways, no wrong bit); RTL scan enable check;
  floorplan check with the released pad list; routed-design check
  (utilization 55.0 %, SRAM clock lead 1.074 ns at the slow corner); spare
  check (89 clusters, farthest row point 239.7 um, 1,424 ties, 801 open
  outputs); pad list, 88 pads equal to the released list;
- the BIST runs mbist and mbist_fault on the final netlist at 6.666 ns, and
  all seven at 8.333 ns;
- ``make design-120``: bench 17 of 17, coverage and mutants passed;
- the rate benches (drain 2,000 cycles for 1,000 hits at both periods;
  endurance with no hit lost, 0 overflow events at 6.666 ns and 8 at
  8.333 ns); both proofs; the register activity and the power report
  (78.55 mW with the flow's slow parasitics);
- the dropped-muon bench on the RTL and the final netlist, its failure on
  release 3.0's RTL, and its twelve mutants, all caught; the muon hold, BIST
  request and port select benches on the RTL, and their failures on release
  3.1's RTL with the expected messages; the unit benches, 7 of 7;
- ``make pending-scope``, ``PENDING SCOPE PASSED``, and ``make
  pending-scope-planted``, which refused each of the four planted failures.

The two checks that failed:

- ``make mbist-check-final``: mbist_reset, mbist_tap_reset, mbist_power_up
  (clk running and stopped) and mbist_scan_mode failed the locked bench's
  sustained-rate line alone, at 2,287 to 2,290 cycles for 1,000 hits, the
  listed miss; the scope check confirms that nothing else failed in them.
- ``make lockstep``: every one of the 13 runs failed, on the muon FIFO's
  array alone (66,972 mismatches in the workload run). Release 3.2's muon
  FIFO holds one entry more than release 3.0's, so the array is laid out
  with other pointers and cannot match the reference's. Commit f3c845e
  compares that FIFO's output register instead; at that commit all 13 runs
  passed with no mismatch, on the development folder, from the same RTL. The
  check was not run again on R14's folder.

``make views`` then wrote the hand-off views from the same build.

5 Not run
=========

The sign-off command's release bars (``signoff run --release``) were not run
to their end on R14's build. They were started on a copy of its synthesis,
layout and view folders after the recorded sign-off and stopped after 5
minutes, and again on R14's own build after ``make views`` and stopped after
8 minutes, with lock, design, size, structure, placement, crossings, antenna
and grid passed, to land the session's work. A release may leave no item
open, so they cannot pass while the listed items stand, but their verdict
on R14 was not taken, and no record check compared R14's figures with a
second run.
