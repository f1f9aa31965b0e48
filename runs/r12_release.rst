.. ===========================================================================
.. r12_release.rst
.. Record of the release 3.0 run R12
.. ===========================================================================

=========================
Run R12: release 3.0
=========================

Run R12 rebuilt release 3.0 at commit 3964073, after run R11 (record R11),
with the spare clusters added after legalization (Runs T7 to T10: spare
cluster coverage after legalization) and the spare tie fault's command of
commit 5726020. It built the commit from a clean clone with an empty build
folder at 4 threads: one ``make signoff`` with ``--record``, one ``make
views``, and the sign-off command's release bars on the same build, started
once the recorded figures were written. It started at 00:24 UTC; the
recorded sign-off ended at 02:13 UTC.

1 Checksums
===========

The synthesized netlist is byte-identical to R11's, since synthesis had no
changed input. The final DEF is byte-identical to that of the development
build of run T9. The checksums were taken with ``sha256sum`` after the run.

======================  ================================================================
file                    sha256
======================  ================================================================
synthesized netlist     7360db83e567eba7af99c3ed00a759acd22a5635320ff414a0c5fc3008eea8bc
final DEF               d68bb4e7c312438a3f3e21e0cbb32832a786e97de4dc24388d6027654c3900f3
final netlist           b326bfd794baca3c5aba8368895ddfb2ae1c3f5ea4839eb3a80e02d7d0fc28ff
======================  ================================================================

2 Sign-off
==========

The verdict of ``make signoff`` reads::

   SIGNOFF OPEN aberdovey_150 (not signed off): 24 passed; open: bench, coverage, mutants,
   gatesim, electrical, goals; not applicable: frozen, rebuilt, levels, record

The following lines are from its report::

   PASS  slack        84 of 84 items passed, 3614 s
   PASS  clocks       44 of 44 items passed, 4922 s
   PASS  crossings    15 of 15 items passed, 356 s
   PASS  power        5 of 5 items passed, 1677 s
   PASS  ir           2 of 2 items passed, 3213 s
   PASS  drc          3 of 3 items passed, 4838 s
   PASS  lvs          24 of 24 items passed, 1911 s
   PASS  equiv        6 of 6 items passed, 191 s
   PASS  faults       4 of 4 items passed, 156 s
   OPEN  electrical   25 of 37 items passed, 3609 s
   OPEN  bench        12 of 17 items passed, 334 s
   OPEN  gatesim      14 of 24 items passed, 5586 s
   OPEN  goals        6 of 7 items passed, 0 s
           error bench_hist_drain_cycles_per_khit: this run measured no figure
           bench_hist_drain_cycles_per_khit; it has all_levels_cells, bench_cycles, ...

Every open item is on the pending list (``tb/pending``): the TDO load, the
locked bench's drain run and four BIST runs at 6.666 ns with the same runs on
both netlists, the mutant and coverage checks that need those runs, and the
drain goal, whose figure the command does not take from an extra bench. The
faults check, which ended in an error in R11, passed 4 of 4, the planted
untied spare input failing the spare check's tie item.

The following table gives the main figures beside R11's and those of run R8
(release 2.1, at 8.333 ns). The power, timing and area goals are met; the
drain goal has no figure in the command.

=============================================  ======================  ==============  ==============  ==============
figure                                         limit (3.0)             R8 (2.1)        R11             R12
=============================================  ======================  ==============  ==============  ==============
core period                                    6.666 ns                8.333 ns        6.666 ns        6.666 ns
setup, func and mbist, slow corner             slack >= 0              +0.591 ns       +0.247 ns       +0.462 ns
setup, func and mbist, typical / fast          slack >= 0              -               -               +2.044 / +2.531 ns
hold, every mode, fast corner                  slack >= 0              +0.109 ns       +0.110 ns       +0.110 ns
hold, every mode, slow corner                  slack >= 0              -               -               +0.327 ns
setup, scan modes, slow / fast corner          slack >= 0              +1.595 ns       +4.687 ns       +4.828 / +8.501 ns
outputs, setup at the slow corner (status)     slack >= 0              +0.627 ns       -               +3.572 ns
clock latency, skew, clock-pin slew (typical)  -                       -               2.593, 1.223    2.490, 1.243
                                                                                       ns, 57.6 ps     ns, 70.3 ps
SRAM clock lead, latest macro, slow / fast     >= 0.8 ns (own check)   0.641 ns        1.093 / 0.439   1.119 / 0.478
                                                                                       ns              ns
power over the full-rate window                <= 95.0 mW              64.55 mW        77.22 mW        77.13 mW
clock network power                            -                       -               25.25 mW        25.07 mW
static IR drop, VDD and VSS                    <= 1.6 %                0.53 / 0.64 %   0.61 / 0.72 %   0.61 / 0.73 %
die and core areas                             locked ranges           met             met             8,962,599 /
                                                                                                       4,873,145 um^2
BIST cycles through the TAP                    <= 49,999               10,596          10,816          10,816
cells in the layout                            <= 62,000               54,318          56,380          56,717
utilization, placed / routed (own check)       52 % within 3 points    52.5 / 54.7 %   53.0 / 55.0 %   53.0 / 55.1 %
routed signal wire                             -                       -               3,450,243 um    3,451,743 um
scan chains                                    8, within 1 %           1,237 to 1,238  1,238 to 1,239  1,238 to 1,239
routed stitch wire (own check)                 < 10 %                  4.74 %          4.65 %          4.67 %
spare clusters                                 -                       none            83              91
spare cells within one pitch (240 um)          every row point         -               241.2 um        239.8 um
timed endpoints, exceptions                    -                       -               109,040, 22     109,036, 22
=============================================  ======================  ==============  ==============  ==============

The worst setup path at the slow corner runs from ``u_regs.gate_start[31]``
to ``u_gate.u_events.stage2_flag``, as in R10's flow report, and the worst
hold path is a synchronizer of the TAP's status bits. The worst output at
the slow corner is ``status[0]`` over its two core cycles; the MISO pad has
its own 1.332 ns outside the chip and lies above that figure. R8's routed
check asked only that each macro be clocked ahead of its output registers.

``runs/signoff.csv`` holds R12's figures under ``aberdovey_150``, written by
``--record``; R8's rows under ``aberdovey`` stay.

3 Own checks
============

``make signoff`` then ran the project's own checks on the same build and
ended at 02:39 UTC with exit status 2, for the two listed misses of the
following table (the five BIST runs at 6.666 ns and routed utilization).

==========================================  ======================================================
check                                       result
==========================================  ======================================================
four-state reset, RTL, synthesized, final   pass, pass, pass
scan shift through every chain, final       pass, 8 chains of 1,238 to 1,239 flip-flops
scan capture, final netlist                 pass, 94 of 94 gates seen both ways, 16 patterns
RTL scan enable                             pass, 94 of 94 gates held in capture
floorplan                                   pass, 53.0 % placed, 88 pads equal to the released
                                            pad list
routed design                               fail on utilization alone (55.1 %); SRAM clock lead
                                            1.119 ns slow and 0.478 ns fast at the latest macro,
                                            stitch wire 4.67 %, every driver annotated
spare cells                                 pass; 91 clusters, farthest row point 239.8 um, 1,456
                                            inputs each on its own tie, 91 flops clocked, 819
                                            outputs open, none on a chain
pad list against release 2.1's              pass, 88 pads equal line for line
BIST runs, final netlist, 6.666 ns          mbist (10,816 cycles) and mbist_fault pass; five fail
                                            the sustained-rate line alone (2,287 to 2,290 cycles
                                            for 1,000 hits)
BIST runs, final netlist, 8.333 ns          7 of 7 pass (10,596 cycles)
locked bench, mutants, coverage, 8.333 ns   bench 17 of 17, mutants 86.7 % and 95.0 %, coverage
                                            3 of 3 (99.2 % lines, 96.5 % branches)
drain bench, 6.666 and 8.333 ns             pass, 2,000 cycles for 1,000 hits at both
endurance bench, 1.3 ms of beam             pass: 0 overflow and 0 lost at 6.666 ns; 8 events
                                            vetoed for overflow at 8.333 ns, as expected there
proofs of mutants 5 and 9, current RTL      pass, pass
lockstep against release 2.1's RTL          13 of 13 runs pass, 0 mismatches
register activity                           pass, duties of the 94 gates listed
power report by unit and class              pass, 79.168 mW (typical, slow parasitics)
==========================================  ======================================================

The own power report reads 79.168 mW against the sign-off command's
77.13 mW, because it uses the slow parasitics.

4 Release bars, views and CI
============================

The release bars started at 02:13 UTC, once the recorded sign-off had
written its report, and ended at 03:19 UTC. ``make views`` ran beside them
and ended with exit status 0 at 02:13 UTC. The verdict reads::

   SIGNOFF FAIL aberdovey_150 (not signed off): 25 passed; failed: bench, coverage,
   mutants, gatesim, electrical, goals; not applicable: frozen, rebuilt, levels

The record check passed 21 of 21 against the figures that ``--record`` had
just written, and the faults check 4 of 4. Every failure is a listed item,
which a release may not leave open.

CI (``make ci``, a fresh clone with an empty HOME) passed 8 of 8 at commit
3964073 in 8 minutes 18 seconds, and at commit 79d3bb9, which adds this
record and the documents' figures, in 8 minutes 18 seconds.

The layout picture ``doc/layout.png`` was drawn from the development build of
run T9, whose final DEF equals R12's, by ``scripts/layout_picture.tcl`` at a
width of 640 pixels.

5 Not done
==========

- No trial ECO used the spare cells.
- The route margin at 0.05 more reserve was measured on T9's layout, which
  equals R12's, not on R12's own build (record T7 to T10).
