.. ===========================================================================
.. r11_release.rst
.. Record of the release 3.0 run
.. ===========================================================================

=========================
Run R11: release 3.0
=========================

Release 3.0 is the 150 MHz speed grade of the chip on release 2.1's die,
core, keep-out and pad ring. Run R11 built commit a624907 from a clean clone
with an empty build folder at 4 threads: one ``make signoff`` with
``--record``, one ``make views``, and the sign-off command's release bars on
the same build, started once the recorded figures were written. It started
at 19:37 UTC; the recorded sign-off ended at 21:34 UTC.

Release 3.0 was later rebuilt by run R12 at commit 3964073, with the faults
check mended and the spare clusters added after legalization (record R12);
this record stands as it was run.

1 Checksums
===========

The synthesized netlist and the final DEF are byte-identical to those of
the development build R10 (record R10). The checksums were taken with
``sha256sum`` after the run.

======================  ================================================================
file                    sha256
======================  ================================================================
synthesized netlist     7360db83e567eba7af99c3ed00a759acd22a5635320ff414a0c5fc3008eea8bc
final DEF               ec183d14f01a9fb2f38126efb1d26aa08d54439858b833fcb91aab501c508046
final netlist           d5e556956907fb357f5d2748ffc3d008f1966ff294c1ae1de94c9257e6a279ae
======================  ================================================================

2 Sign-off
==========

The verdict of ``make signoff`` reads::

   SIGNOFF FAIL aberdovey_150 (not signed off): 23 passed; failed: faults; open: bench,
   coverage, mutants, gatesim, electrical, goals; not applicable: frozen, rebuilt, levels, record

The following lines are from its report::

   PASS  slack        84 of 84 items passed, 4453 s
   PASS  clocks       44 of 44 items passed, 4698 s
   PASS  crossings    15 of 15 items passed, 247 s
   PASS  power        5 of 5 items passed, 1040 s
   PASS  ir           2 of 2 items passed, 3881 s
   PASS  drc          3 of 3 items passed, 5113 s
   PASS  lvs          24 of 24 items passed, 2480 s
   PASS  equiv        6 of 6 items passed, 163 s
   OPEN  electrical   25 of 37 items passed, 4450 s
   OPEN  bench        12 of 17 items passed, 936 s
   OPEN  gatesim      14 of 24 items passed, 6000 s
   OPEN  goals        6 of 7 items passed, 0 s
   ERROR faults       3 of 4 items passed, 228 s
           error spare_input_untied: the command fails without the fault: make[1]: ***
           [Makefile:318: spares-check] Error 1

Every open item is on the pending list (``tb/pending``): the TDO load, the
locked bench's drain run and four BIST runs at 6.666 ns with the same runs on
both netlists, the mutant and coverage checks that need those runs, and the
drain goal, whose figure the command does not take from an extra bench.

The faults check failed on the configuration, not on the design. The
planted untied spare input ran the whole spare check, which fails on the
good layout too, on its coverage item (section 4), so the command could
not show the fault. Commit 5726020 runs the check's tie item alone for that
fault. The faults check of that commit, run on R11's build from a clone of
commit 128f61d (``signoff run signoff/aberdovey_150.toml --only faults``),
gave ``PASS  faults  4 of 4 items passed``, the planted untied spare input
failing the tie item. On the development build, whose layout is the same, it
passed 4 of 4.

The following table gives the main figures. The power, timing and area
goals are met; the drain goal has no figure in the command.

=============================================  ======================  ==============
figure                                         limit                   R11
=============================================  ======================  ==============
setup, func and mbist, slow corner             slack >= 0              +0.247 ns
hold, every mode, fast corner                  slack >= 0              +0.110 ns
setup, scan modes, slow corner                 slack >= 0              +4.687 ns
clock latency, skew, clock-pin slew (typical)  -                       2.593 ns, 1.223 ns, 57.6 ps
power over the full-rate window                <= 95.0 mW              77.22 mW
clock network power                            -                       25.25 mW
static IR drop, VDD and VSS                    <= 1.6 %                0.61 / 0.72 %
die and core areas                             locked ranges           8,962,599 / 4,873,145 um^2
BIST cycles through the TAP                    <= 49,999               10,816
cells in the layout                            <= 62,000               56,380
routed signal wire                             -                       3,450,243 um
timed endpoints, exceptions                    -                       109,040, 22
=============================================  ======================  ==============

``runs/signoff.csv`` gains R11's figures under ``aberdovey_150``, written by
``--record``; R8's rows under ``aberdovey`` stay.

3 Own checks
============

``make signoff`` then ran the project's own checks on the same build and
ended at 22:06 UTC with exit status 2, for the three listed misses of
section 4. The following table gives each check.

==========================================  ======================================================
check                                       result
==========================================  ======================================================
four-state reset, RTL, synthesized, final   pass, pass, pass
scan shift through every chain, final       pass, 8 chains of 1,238 to 1,239 flip-flops
scan capture, final netlist                 pass, 94 of 94 gates seen both ways, 16 patterns
RTL scan enable                             pass
floorplan                                   pass, 53.0 % placed
routed design                               fail on utilization alone (55.0 %); SRAM clock lead
                                            1.093 ns slow and 0.439 ns fast at the latest macro,
                                            stitch wire 4.65 %, every driver annotated
spare cells                                 fail on coverage alone (241.2 um); 83 clusters, 1,328
                                            inputs each on its own tie, 83 flops clocked, 747
                                            outputs open, none on a chain
pad list against release 2.1's              pass, 88 pads equal line for line
BIST runs, final netlist, 6.666 ns          mbist (10,816 cycles) and mbist_fault pass; five fail
                                            the sustained-rate line alone
BIST runs, final netlist, 8.333 ns          7 of 7 pass (10,596 cycles)
locked bench, mutants, coverage, 8.333 ns   bench 17 of 17, mutants 86.7 % and 95.0 %, coverage
                                            3 of 3 (99.2 % lines, 96.5 % branches)
drain bench, 6.666 and 8.333 ns             pass, 2,000 cycles for 1,000 hits at both
endurance bench, 1.3 ms of beam             pass: 0 overflow and 0 lost at 6.666 ns; 8 events
                                            vetoed for overflow at 8.333 ns, as expected there
proofs of mutants 5 and 9, current RTL      pass, pass
lockstep against release 2.1's RTL          13 of 13 runs pass, 0 mismatches
register activity                           see below
power report by unit and class              pass, 79.256 mW (typical, slow parasitics)
==========================================  ======================================================

The register activity step printed ``register_activity: --gates, but the
dump holds no clock gate`` and was still counted as passed: the script
looked for clock gate scopes with a ``test_mode`` port, which the RTL had
renamed to ``scan_en``, and the pipe into ``tee`` hid its exit status.
Commit 7d8d4ea mends both. ``make activity`` of that commit on R11's build
then listed the duties of 94 gates and ended with exit status 0. The own
power report reads 79.256 mW against the sign-off command's 77.22 mW,
because it uses the slow parasitics.

4 Listed misses of the own checks
=================================

- The seven BIST runs at 6.666 ns: mbist and mbist_fault pass; the other
  five pass every BIST check and fail only the locked bench's sustained-rate
  line (2,287 to 2,290 cycles for 1,000 hits). At 8.333 ns all seven pass.
- Routed utilization is 55.0 % of the core less the keep-out, against 52 %
  within 3 points, over by less than 0.05 points. Placed, it is 53.0 %.
- One row point at 1738.12, 2458.89 um lies 241.2 um from the middle of the
  nearest spare cluster's cells, against the 240 um pitch.

5 Release bars and CI
=====================

The release bars started at 21:35 UTC, once the recorded sign-off had
written its report, and ended at 22:49 UTC. ``make views`` ran beside them
and ended with exit status 0. The verdict reads::

   SIGNOFF FAIL aberdovey_150 (not signed off): 24 passed; failed: bench, coverage,
   mutants, gatesim, electrical, goals, faults; not applicable: frozen, rebuilt, levels

The record check passed 21 of 21 against the figures that ``--record`` had
just written. Every other failure is a listed item, which a release may not
leave open, and the faults check's error on the spare tie fault (section 2).

CI (``make ci``, a fresh clone with an empty HOME) passed 8 of 8 at commit
128f61d in 9 minutes 10 seconds and at commit cf9fc1b in 9 minutes 45
seconds.

6 Not done
==========

- The route margin at 0.05 more reserve was measured on R10's identical
  layout (14 tracks), not on R11's.
- No trial ECO used the spare cells.
- The faults check of commit 5726020 ran on R11's build after the run, not
  inside ``make signoff``.
