.. ===========================================================================
.. r7_release.rst
.. Record of the release 2.0 run
.. ===========================================================================

=========================
Run R7: release 2.0
=========================

Run R7 built commit 482593a from a clean clone with an empty build folder at
4 threads: one ``make signoff`` with ``--record``, one ``make views``, and the
sign-off command's release bars on the same build, started once the
recorded figures were written. It took from 02:53 to 05:40 UTC. A development
build of the same commit had given the same synthesized netlist, final DEF
and final netlist byte for byte before R7 started.

1 Checksums
===========

The following checksums let a later functional patch show that it starts
from this layout rebuilt byte for byte.

======================  ================================================================
file                    sha256
======================  ================================================================
synthesized netlist     52a125089d37c70fee6c669a4f6852f6da54b1838559a5956f0ec74a51d188d8
final DEF               e1dae5fdcca8ec04717b72c7436387840a50056ff4da71f8c896575130d92ce4
final netlist           7586632ec6776535128626a322b93ba1ca83e9ffa0b565edfa5fb674acd42601
======================  ================================================================

2 Sign-off
==========

The verdict of ``make signoff`` reads::

   SIGNOFF OPEN aberdovey (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The following lines are from its report::

   OPEN  electrical   25 of 37 items passed, 625 s
   PASS  slack        84 of 84 items passed, 638 s
   PASS  lvs          24 of 24 items passed, 1711 s
   PASS  clocks       44 of 44 items passed, 2426 s
   PASS  power        5 of 5 items passed, 2985 s
   PASS  ir           2 of 2 items passed, 3120 s
   PASS  drc          3 of 3 items passed, 4639 s
   PASS  gatesim      24 of 24 items passed, 5014 s
   PASS  mutants      2 of 2 items passed, 5152 s
           note: survivor 6 (all): rtl/gate_events.sv:319: u_gate.u_events.merge_ready is never reset
           note: survivor 10 (all): rtl/cfd_divider.sv:71: g_cfd[3].u_cfd.u_divider.g_stage[1].hit_in stuck at 1 in 'channel_on & valid_in & hit_in', ...
           note: survivor 26 (all): rtl/gate_events.sv:310: u_gate.u_events.event_decide[191] stuck at 1 (Yosys's $dff, pin Q, bit 15 of 44)
           note: survivor 93 (control): rtl/cfd_channel.sv:239: '~divider_occupied' stuck at 1, in the logic of g_cfd[2].u_cfd.drained
   PASS  goals        7 of 7 items passed, 0 s

The electrical check's only misses are the TDO pad's load, 10.25 pF at the
slow corner against the 10 pF end of the tri-state pad's tables, in each of
the 12 mode and corner items (``tb/pending``). The goals include the power
goal, 64.54 mW against at most 76.0 mW, and the die and core sides of
release 1.1.

The following table gives the worst slack of each mode, in ns.

============  =============  =============  =============  =============
mode          setup, slow    setup, fast    hold, slow     hold, fast
============  =============  =============  =============  =============
func          +0.611         +2.129         +0.324         +0.109
mbist         +0.611         +2.129         +0.324         +0.109
scan_shift    +1.595         +5.392         +0.317         +0.109
scan_capture  +1.595         +5.392         +0.317         +0.109
============  =============  =============  =============  =============

The worst func setup path is the BIST port select into the macros, bounded
to half a period. The status outputs have +0.650 ns, ``spi_miso`` +4.224 ns
and ``jtag_tdo`` +4.850 ns at the slow corner.

3 Own checks
============

Every own check that ``make signoff`` runs after the sign-off command passed
on the same build:

- the four-state reset check on the RTL, the synthesized and the final
  netlist;
- the scan shift check through all 8 chains (1,237 to 1,238, no mismatch);
- the floorplan check (utilization 52.5%, hub density 43.5%, stitch wire
  7.9% at placement, 88 of 88 pads equal to the released pad list);
- the routed-design check (utilization 54.7%, routed stitch 4.74% of
  3,084,595 um, adc_clk capture registers +103 / -53 ps about their mean,
  the macro clocks 0.641 ns or more ahead of their output registers);
- the seven BIST runs of the bench on the final netlist;
- the proof that merge_ready needs no reset (mutant 6);
- the lockstep check, 13 of 13 runs;
- the register activity, with the 94 gate duties;
- the power report by unit and class, 66.13 mW, all 202,063 pins annotated.

The proof that mutant 10 changes no divider output was added after R7 at
commit e782902, on the same RTL, and passed there.

4 Views and pads
================

``make views`` wrote the 14 views into ``build/flow/views``, the GDS
130,702,976 bytes. ``make pads`` on R7's final DEF wrote a pad list equal to
release 1.1's line for line, but for its source line.

5 Release bars
==============

The release bars (``signoff run --release``) read::

   FAIL  electrical   25 of 37 items passed, 843 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL aberdovey (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

A release may not leave the electrical check open, so the TDO load alone
fails the bars. Every other check passed, the record check among them,
against the figures that ``make signoff`` had just written to
``runs/signoff.csv``.

6 Not done
==========

- The release bars started before the own checks of ``make signoff`` had
  ended, and ran beside them and ``make views`` on the same build, which
  they only read.
- The global-route margin with 0.05 more reserve was measured on the
  development build, whose databases equal R7's byte for byte (record T4).
