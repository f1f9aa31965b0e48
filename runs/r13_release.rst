.. ===========================================================================
.. r13_release.rst
.. Record of the release 3.1 run R13
.. ===========================================================================

=========================
Run R13: release 3.1
=========================

Run R13 built release 3.1 at commit a747067 from a clean clone with an empty
build folder at 4 threads: one ``make signoff`` with ``--record``, then one
``make views`` and the sign-off command's release bars on the same build,
both started once ``make signoff`` had ended. ``make signoff`` rebuilt
release 3.0 from the committed files, patched its routed database by the
plan ``eco/drop_mark.tcl`` (Run F3: the dropped-muon patch in spares) and
signed off the result as ``aberdovey_150``. It started at 04:58 UTC; the
recorded sign-off ended at 06:49 UTC.

1 Checksums
===========

The base is release 3.0 byte for byte: its synthesized netlist, final DEF
and final netlist equal run R12's. The patched final DEF equals that of the
development build of run F3. The checksums were taken with ``sha256sum``
after the run.

=============================  ================================================================
file                           sha256
=============================  ================================================================
base synthesized netlist       7360db83e567eba7af99c3ed00a759acd22a5635320ff414a0c5fc3008eea8bc
base final DEF                 d68bb4e7c312438a3f3e21e0cbb32832a786e97de4dc24388d6027654c3900f3
base final netlist             b326bfd794baca3c5aba8368895ddfb2ae1c3f5ea4839eb3a80e02d7d0fc28ff
patched synthesized netlist    fedfa747e0606150637682847089067cfbfe11b22f86cb2f7f6f6665a44e577b
patched final DEF              64e9dfbe12d4eb254635cc2ca628799a95a520567e32632dcbe0af1d9dc34007
patched final netlist          44457a9f100d2dd0a0f3b6982fe4e2917eeeb4070e3683387fea3fb94312403d
=============================  ================================================================

2 Patch
=======

The patch stage printed::

   BASE: 7360db83...  build/synth/aberdovey.v
   BASE: d68bb4e7...  build/flow/final.def
   REWIRE: 41 ties left without a load
   REWIRE: 21 spare cells in use, 9 pins of released cells moved
   REWIRE: 28 nets over spare outputs routed again
   REWIRE: 109 nets to route
   REWIRE: 0 router violations, 0 antenna violations
   REWIRE: new paths slow                setup   0.859  hold   0.915 ns
   REWIRE: new paths fast                setup   4.366  hold   0.309 ns
   REWIRE: worst setup 0.171 ns, worst hold 0.109 ns over all scenes
   REWIRE: 0 cells added, 0 removed, 0 moved, 0 resized, 109 nets rerouted

The mask comparison of the patched GDS with release 3.0's (``make
eco-mask-check``) found the same 278 cells below the top, none added or
removed, and read::

   MASKS CHANGED: Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
   MASKS PASS

Metal1, the base layers and the top metals did not change. The spare check
with the plan read ``spare plan: 62 pins of 21 spare cells on their planned
nets``, ``spare ties: 1415 inputs each on its own tie, 41 ties of planned
inputs open`` and ``spare outputs: 798 outputs open``. The following table
gives the spares used and left by kind.

================  ====  ====  ====
cell              all   used  left
================  ====  ====  ====
sg13g2_nand2_1    182   5     177
sg13g2_nor2_1     182   7     175
sg13g2_inv_1      182   1     181
sg13g2_mux2_1     91    5     86
sg13g2_buf_1      91    1     90
sg13g2_dfrbpq_1   91    2     89
sg13g2_tielo      1365  39    1326
sg13g2_tiehi      91    2     89
================  ====  ====  ====

The used cells lie in clusters spare_1369_1368, spare_1609_1368,
spare_1609_1610, spare_1609_1848 and spare_1755_1704, round the gate unit.

3 Sign-off
==========

The verdict of ``make signoff`` reads::

   SIGNOFF OPEN aberdovey_150 (not signed off): 25 passed; open: bench, coverage, mutants,
   gatesim, electrical, goals; not applicable: rebuilt, levels, record

The following lines are from its report::

   PASS  frozen       7 of 7 items passed, 660 s
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  rtl          6 of 6 items passed, 1904 s
   PASS  slack        84 of 84 items passed, 818 s
   PASS  clocks       44 of 44 items passed, 2150 s
   PASS  power        5 of 5 items passed, 810 s
   PASS  ir           2 of 2 items passed, 1219 s
   PASS  drc          3 of 3 items passed, 4353 s
   PASS  lvs          24 of 24 items passed, 1743 s
   PASS  routing      6 of 6 items passed, 3590 s
   PASS  faults       6 of 6 items passed, 654 s
   OPEN  electrical   25 of 37 items passed, 815 s
   OPEN  bench        12 of 17 items passed, 590 s
   OPEN  gatesim      14 of 24 items passed, 4862 s
   OPEN  coverage     1 of 2 items passed, 601 s
   OPEN  mutants      0 of 1 items passed, 4495 s
   OPEN  goals        11 of 12 items passed, 0 s

Every open item is on the pending list (``tb/pending``), the same items as
in run R12: the TDO load, the locked bench's drain run and four BIST runs at
6.666 ns on the RTL and on both netlists, the coverage and mutant checks
that need every run to pass, and the drain goal, whose figure the command
does not read. The goals cells_added, cells_removed, cells_moved and
cells_resized read 0 and nets_rerouted 109 against its ceiling of 109. The
six planted faults were each caught: the gate enable tied low and the test
enable on test_mode by the scan capture check, the slowed dispatcher by the
drain bench, the spare used off the plan by the spare check, and the cell
moved and the cell added in the GDS by the mask comparison.

4 Against run R12
=================

The following table compares the figures of the two runs.

=========================================  ===============  ===============
figure                                     R12 (3.0)        R13 (3.1)
=========================================  ===============  ===============
setup, func and mbist, slow                +0.462 ns        +0.406 ns
setup, func and mbist, typical             +2.044 ns        +1.997 ns
setup, func and mbist, fast                +2.531 ns        +2.505 ns
hold, func and mbist, fast                 +0.110 ns        +0.110 ns
hold, slow and typical                     +0.327, +0.189   +0.327, +0.189
setup, scan modes, slow                    +4.828 ns        +4.828 ns
setup, scan modes, typical and fast        +7.235, +8.501   +7.235, +8.501
hold, scan modes, fast                     +0.110 ns        +0.110 ns
hold, scan modes, slow and typical         +0.327, +0.189   +0.327, +0.189
new paths, setup slow and hold fast (fl.)  -                +0.859, +0.309
status outputs, setup, slow                +3.572 ns        +3.571 ns
clock latency and skew                     2.490, 1.243 ns  2.491, 1.244 ns
SRAM clock lead, slow and fast             1.119, 0.478 ns  1.119, 0.478 ns
power, typical, full-rate window           77.13 mW         77.16 mW
clock network power                        25.07 mW         25.09 mW
static IR drop, VDD and VSS                0.61, 0.73 %     0.61, 0.73 %
routed signal wire                         3,451,743 um     3,455,413 um
vias                                       432,990          433,163
gcells at 90 % use or more, +0.05, routed  778              800
overflow, +0.05, clock-tree database       10 tracks        10 tracks
cells in the layout                        56,717           56,717
scan chains                                1,238 to 1,239   1,238 to 1,239
spare cells in use                         0                21 and 41 ties
=========================================  ===============  ===============

The worst setup path of R13 runs from ``u_gate.u_merge.out_side`` to
``u_gate.u_events.stage2_flag``, through the branch that the plan taps for
merge_side. The routed-database congestion figures come from global routing
of the final databases of R12 and of the patched layout with 0.05 more
reserve on every layer (run F3), which overflowed nowhere; the clock-tree
database is release 3.0's, which the patch does not route again.

5 Own checks
============

The project's own checks ran after the sign-off command on the same build.
``make signoff`` then ended with status 2, because the listed misses of
release 3.0 fail again; the following table gives each check.

==============================  =====================================================  ==========
check                           result in R13                                          status
==============================  =====================================================  ==========
four-state reset                RTL, synthesized and final netlist pass                passes
scan shift, final netlist       every chain, 1,238 to 1,239 cells                      passes
scan capture, final netlist     9,910 flip-flops x 16 patterns, 0 wrong, 94 of 94      passes
                                gates seen both ways
RTL scan enable                 94 of 94 gates held in capture and opened in shift     passes
floorplan                       88 of 88 pads against the released pad list            passes
pad list                        88 pads equal line for line                            passes
routed design                   SRAM lead 1.119 / 0.478 ns, stitch 4.67 %;             listed
                                utilization 55.1 %
spare cells with the plan       62 pins of 21 spares as planned, 1,415 ties            passes
mask comparison                 Metal2 to Metal5 and Via1 to Via4 changed              passes
BIST runs, final netlist        mbist and mbist_fault pass; five runs fail only the    listed
                                rate line, 2,287 to 2,290 cycles for 1,000 hits
lockstep against release 3.0    13 of 13 runs at 8.333 ns, 0 mismatches                passes
proofs                          merge_ready reset and divider gate, both pass          passes
locked bench at 8.333 ns        17 of 17; with the dropped-muon bench, lines 99.4 %,   passes
                                branches 96.8 %, mutants 86.7 / 95 %
rate benches, patched RTL       drain 2,000 cycles/khit at both periods; endurance     passes
                                129 of 129 accepted at 6.666 ns, 8 vetoed at 8.333 ns
dropped-muon bench, RTL         passes, 5 drops, 2 events vetoed, 1 beyond W           passes
dropped-muon bench, final       passes, the same figures                               passes
dropped-muon bench, 3.0's RTL   fails on M1, 850 samples after dropped muon D1         passes
==============================  =====================================================  ==========

After the run, ``make eco-mbist-check-final-120`` (commit 52fa435) ran
the seven BIST runs on the same patched final netlist (sha256 44457a9f...)
at 8.333 ns on the development build, and all seven passed, with 10,596
BIST cycles. The proofs read release 3.0's files of the modules they prove; the patch
changes gate_events, but not the logic of merge_ready. The lockstep runs
drop no muon, so they compare the two RTLs where the rule does not act.

6 Release bars
==============

``signoff run signoff/aberdovey_150.toml --release`` on the same build,
started at 07:07 UTC once ``make signoff`` had ended, read::

   PASS  frozen       7 of 7 items passed, 212 s
   PASS  faults       6 of 6 items passed, 543 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL aberdovey_150 (not signed off): 26 passed; failed: bench, coverage,
   mutants, gatesim, electrical, goals; not applicable: rebuilt, levels

Every failure is a listed item of section 3, which a release may not leave
open. ``make views`` ended with status 0 and wrote the GDS, LEF, netlists,
Liberty and SPEF of each corner and the SDC of each mode from the patched
database.

7 Not checked
=============

- The two new registers and their logic are not reached by any scan
  pattern, and no bench makes a drop in a test mode.
- The dropped-muon bench accepts either outcome for two events whose
  decision time relative to a marked push the specification leaves open,
  and makes no drop with a negative gate_start.
- The twelve mutants of the dropped-muon logic (``make drop-mutants``) were
  added after the release commit; they ran on the same patched RTL at
  commit fa9ddd4 on the development build, each caught.
