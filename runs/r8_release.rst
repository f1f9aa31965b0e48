.. ===========================================================================
.. r8_release.rst
.. Record of the release 2.1 run
.. ===========================================================================

=========================
Run R8: release 2.1
=========================

Release 2.1 moves the test enable of every clock gate from ``test_mode`` to
the scan enable, as a patch in metal alone on release 2.0's routed layout
(functional specification, section 14.3). Run F2 developed the patch on the
development build, and run R8 built commit 8ae3973 from a clean clone with
an empty build folder at 4 threads: one ``make signoff`` with ``--record``,
one ``make views``, and the sign-off command's release bars on the same
build, started once the recorded figures were written. R8 ran from 07:37 to
10:37 UTC.

1 Development (run F2)
======================

The development build held release 2.0's layout, equal to run R7's byte for
byte. The netlist comparison of the synthesized release 2.0 and patched RTL
(``scripts/eco_cones.py``) named 94 changed points, every one a clock gate's
test enable, each with the AND of the TAP's ``test_mode`` register and the
``adc0_data[9]`` pad as its new logic::

   ECO-CONES: 33086 points compared on 512 random words, 94 changed, 188 cells to add

That logic is the scan enable, which the layout already carries on a tree of
1,430 buffers, six levels deep and free of inverters. Release 2.0's 94 test
enables hang on a tree of 25 buffers behind ``u_tap.test_mode_q``, which
also drives the reset bypass, the scan-out multiplexers and the SRAM BIST
enable holds. Two buffers of that tree fed test enables almost alone:
``max_cap50566`` fed 47 of them and, through ``max_cap50568``, a BIST enable
hold and four scan-out selects, and ``max_cap50578`` fed 46 and one scan-out
select. One more test enable sat on the tree's trunk. Of the scan enable
nets, 1,356 already drive eight loads, the fanout limit, and 77 have room for
one more. The plan in ``eco/test_enable.tcl`` therefore turns the two
buffers into scan enable buffers, moves the ``test_mode`` loads behind them
to the ``test_mode`` nets beside them, and moves the last test enable onto a
rewired buffer's net. It reconnects five pins, which changes six nets:

========================================================  =====  ===============  ==============================
pin                                                       was    now on           reason
========================================================  =====  ===============  ==============================
``max_cap50566/A``                                        test   scan enable net  buffer becomes a scan enable
                                                          mode   1068 (58 um)     buffer
``max_cap50568/A``                                        test   ``_001048_``     keeps ``test_mode`` for the
                                                          mode                    BIST hold and scan-out selects
``u_mem2`` output register gate ``/SCE``                  test   ``net50566``     last test enable on the
                                                          mode                    ``test_mode`` tree
``max_cap50578/A``                                        test   scan enable net  buffer becomes a scan enable
                                                          mode   0424 (20 um)     buffer
``g_scan_out[4].u_scan_mux.u_cell/S``                     test   ``net50568``     keeps ``test_mode``
                                                          mode
========================================================  =====  ===============  ==============================

The patch stage (``flow/rewire.tcl``) first reconnected the pins by the
plan and stopped on ODB-0373, because the scan enable tree is dont_touch;
it now opens the touched nets and cells for the reconnection and closes them
again. Its second attempt passed, in 31 s::

   REWIRE: 94 test enables on the scan enable behind the changed nets, every other load keeps its source
   REWIRE: 6 nets to route: _001048_, net50566, net50568, net50578, scan_enable_tree_1_0424_net, scan_enable_tree_1_1068_net
   REWIRE: 0 router violations, 0 antenna violations
   REWIRE: test enable scan_capture_slow   setup  22.383  hold   2.031 ns
   REWIRE: test enable scan_capture_fast   setup  26.009  hold   1.333 ns
   REWIRE: 0 cells added, 0 removed, 0 moved, 0 resized, 6 nets rerouted

The stage was run twice more on the same inputs, by later make calls, and
wrote the same final DEF each time. The sign-off command on the development
build passed every check but DRC and LVS, whose GDS a rerun of the stage had
deleted under it, and the electrical check on the TDO load; DRC (3 of 3
items, 55 minutes) and LVS (24 of 24) then passed on the patched GDS in a run
of their own, and the three planted faults in a third. Its mutant check left
a new survivor, the scan enable held low at its gate, which the chip bench
cannot see on RTL without chains; the RTL scan enable check of section 6 was
written for it.

2 Checksums
===========

The following table gives the checksums of run R8. The base equals run
R7's.

==============================  ================================================================
file                            sha256
==============================  ================================================================
base synthesized netlist        52a125089d37c70fee6c669a4f6852f6da54b1838559a5956f0ec74a51d188d8
base final DEF                  e1dae5fdcca8ec04717b72c7436387840a50056ff4da71f8c896575130d92ce4
patched final DEF               c8e3476e52dc1c04713e1745634fd0a2c8ceccbc0be60edac624906a4fd9ea17
patched final netlist           9d66f298cb75180f921c530bc0184285a1902a4ad762c0bd68d4e0c00a38a61d
==============================  ================================================================

3 Frozen layout and masks
=========================

The DEF comparison of the patch stage and the sign-off command's frozen
check agree::

   DEF-CHANGES: 0 cells added, 0 removed, 0 resized, 0 moved, 6 nets rerouted, 0 special nets changed
   PASS  frozen       7 of 7 items passed, 303 s

The following lines are from the mask comparison of release 2.0's and 2.1's
GDS (``make eco-mask-check``)::

   MASK: 280 cells below the top, 0 added, 0 removed
   MASK: hierarchies differ, 13 of 56 layers to XOR
   MASK: Metal2.drawing        10/0   xor      39.052200 um2      172 shapes
   MASK: Metal2.filler         10/22  xor      97.000000 um2       97 shapes
   MASK: Via1.drawing          19/0   xor       0.144400 um2        4 shapes
   MASK: Via2.drawing          29/0   xor       1.913300 um2       53 shapes
   MASK: Metal3.drawing        30/0   xor     152.557100 um2      312 shapes
   MASK: Metal3.filler         30/22  xor     240.000000 um2      240 shapes
   MASK: Via3.drawing          49/0   xor       2.129900 um2       59 shapes
   MASK: Metal4.drawing        50/0   xor     243.871375 um2      367 shapes
   MASK: Metal4.filler         50/22  xor     553.000000 um2      553 shapes
   MASK: Via4.drawing          66/0   xor       3.068500 um2       85 shapes
   MASK: Metal5.drawing        67/0   xor     463.032000 um2      152 shapes
   MASK: Metal5.filler         67/22  xor     557.000000 um2      557 shapes
   MASKS CHANGED: Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
   MASK: compared in 334 s
   MASKS PASS

Metal1 is unchanged, since the new wires reach the Metal1 pins through
four new Via1 cuts. Activ, GatPoly, the implants, Cont, TopVia1, TopMetal1
and TopMetal2 are unchanged, as are the cell list and the fill cells. The
masks that change are Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and
Metal5.

4 Sign-off
==========

The verdict of ``make signoff`` reads::

   SIGNOFF OPEN aberdovey (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, record

The following lines are from its report::

   PASS  equiv        6 of 6 items passed, 209 s
   PASS  frozen       7 of 7 items passed, 303 s
   PASS  rtl          6 of 6 items passed, 660 s
   OPEN  electrical   25 of 37 items passed, 839 s
   PASS  slack        84 of 84 items passed, 842 s
   PASS  lvs          24 of 24 items passed, 1604 s
   PASS  power        5 of 5 items passed, 1978 s
   PASS  ir           2 of 2 items passed, 2172 s
   PASS  drc          3 of 3 items passed, 4063 s
   PASS  gatesim      24 of 24 items passed, 4587 s
   PASS  mutants      2 of 2 items passed, 4720 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       3 of 3 items passed, 720 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared

The electrical check's only misses are the TDO pad's load, 10.25 pF at the
slow corner against the 10 pF end of the tri-state pad's tables, in each of
the 12 mode and corner items (``tb/pending``). The goals hold the power,
64.55 mW against at most 76.0 mW, the die and core sides, no cell added,
removed, moved or resized, and 6 nets rerouted against at most 6. The frozen
check found the ports, pins, pin order, outline, placement, clock tree and
base layers unchanged against release 2.0's final DEF. The equivalence
checks compared the final netlist with the resynthesized patched RTL and
with the patched RTL, with the scan enable pad held at 0 and ``test_mode``
free, so a test enable left on ``test_mode`` would have failed them. The
record check compares nothing in a run with ``--record``, which wrote the
figures of R8 to ``runs/signoff.csv``.

The following table gives the main figures of run R8 beside those of run R7.
Slacks are in ns, at the slow corner for setup and the fast corner for hold,
and the test enable rows are the flow's report of the patch stage.

=============================================  ==============  ==============
figure                                         run R7 (2.0)    run R8 (2.1)
=============================================  ==============  ==============
func and mbist setup                           +0.611          +0.591
func and mbist hold                            +0.109          +0.109
scan_shift and scan_capture setup              +1.595          +1.595
scan_shift and scan_capture hold               +0.109          +0.109
scan modes hold, slow corner                   +0.317          +0.307
status outputs, setup                          +0.650          +0.627
``jtag_tdo``, setup in the scan modes          +4.850          +4.850
gate enables, setup and hold (flow)            +2.202/+0.254   +2.199/+0.254
test enables in scan_capture, setup (flow)     untimed         +22.383
test enables in scan_capture, hold (flow)      untimed         +1.333
timed endpoints                                108,801         108,895
sign-off slack items                           84 of 84        84 of 84
electrical items                               25 of 37        25 of 37
power, saturated workload                      64.54 mW        64.55 mW
static IR drop, worst of VDD and VSS           0.64 %          0.64 %
signal wire                                    3,335,497 um    3,335,906 um
cells in the layout                            54,318          54,318
scan chains                                    1,237 to 1,238  1,237 to 1,238
=============================================  ==============  ==============

The func setup path is the BIST port select into the macros, and its net
runs beside the rerouted ``net50568``, which now also reaches the scan-out
select of status[4]. The status outputs lose 23 ps on status[4] for the same
reason. Every other slack moved by 10 ps or less. The 94 new timed endpoints
are the test enables, which ``test_mode`` held constant in release 2.0.

5 Capture check and planted faults
==================================

The capture check ran on R8's final netlist in ``make signoff`` and
passed::

   CAPTURE SUMMARY: load      9902 flip-flops x 16 patterns, 0 wrong
   CAPTURE SUMMARY: unload    9902 flip-flops x 16 patterns, 0 wrong
   CAPTURE SUMMARY: ungated   51264 bits compared, 0 wrong, 0 with unknown data
   CAPTURE SUMMARY: other gated flip-flops  83040 bits compared against their gate pin, 0 wrong at 0 gates, 0 unknown enables
   CAPTURE SUMMARY: enable pins  93 of 94 gates seen both low and high
   CAPTURE SUMMARY: test enables  high in capture 0, low in shift 0 (of 94 gates x 16 patterns)
   CAPTURE SUMMARY: capture pulses  94 gates x 16 patterns against their enable pin, 0 wrong at 0 gates
   CAPTURE PASS

Every named group held where its enable was low and loaded where it was
high, every gate's clock pulse followed its enable pin in all 16 patterns,
and the test enables were low in capture and high in shift. The second
entry of head 0 of the low sorter node was never seen with its enable high.

The sign-off command's faults check planted three faults in copies of the
project and R8's build, and each failed its check where the clean copy
passed: the enable input of counter 3's gate tied low (``CAPTURE FAIL``),
counter 3's test enable moved back onto the ``test_mode`` net
(``CAPTURE FAIL``) and a standard cell moved by one site in the patched GDS
(``MASKS FAIL``).

The following lines come from the capture check run by hand with ``make
scan-capture`` on the development build, whose release 2.0 and 2.1 netlists
equal R7's and R8's byte for byte, with and without the enable of counter
3's gate tied low::

   2.1, clean:        CAPTURE PASS
   2.1, tied low:     CAPTURE FAIL: counter 3 held with enable 1 in pattern 1 (1 of 32 bits wrong) (and 16 more)
   2.1, test enable
   on test_mode:      CAPTURE FAIL: counter 3 gate passed the capture edge with enable 0 in pattern 0 (and 9 more)
   2.0, clean:        CAPTURE FAIL: counter 3 gate passed the capture edge with enable 0 in pattern 0 (and 150 more)
   2.0, tied low:     CAPTURE FAIL: counter 3 gate passed the capture edge with enable 0 in pattern 0 (and 150 more)

On release 2.0's wiring the check fails with or without the fault, because
``test_mode`` holds every test enable high in capture (1,504 gate samples)
and every gate passes the capture edge (818 pulses against a low enable). The
planted fault leaves no trace there: the registers of the tied counter load
as their own load condition says in every pattern (``wrong in 0``), exactly
as without the fault, as do those of the sorter FIFO, the histogram
address, the configuration, the head's second entry, the event queue and the
histogram count. Only the groups without a load condition of their own (the
SRAM output register, the CFD channel, operands and divider stages) show the
open gate in their captured data. With the 2.1 wiring the tied counter holds
where its enable is high, in 8 of 16 patterns.

6 Own checks
============

Every own check that ``make signoff`` runs after the sign-off command passed
on the same build:

- the four-state reset check on the patched RTL, its synthesized netlist and
  the final netlist;
- the scan shift check through all 8 chains (1,237 to 1,238, no mismatch);
- the scan capture check of section 5;
- the mask comparison of section 3;
- the RTL scan enable check on the patched RTL (94 gates opened in shift
  with their enable low, 94 held in capture, 170 SRAM enable holds against
  forced requests);
- the floorplan check on release 2.0's placed design (utilization 52.5%,
  stitch wire 7.9% at placement, 88 of 88 pads equal to the released pad
  list);
- the routed-design check on the patched layout (utilization 54.7%, routed
  stitch 4.74% of 3,085,005 um, adc_clk capture registers +103 / -53 ps
  about their mean, the macro clocks 0.641 ns or more ahead of their output
  registers);
- the seven BIST runs of the bench on the final netlist;
- the lockstep check of the patched RTL against release 1.1, 13 of 13 runs,
  with 3.1 to 11.3 million comparisons each;
- the proofs of mutants 5 and 9.

The register activity and the power report by unit and class belong to
release 2.0's own target (``make signoff-base``) and were not run in R8; the
patch changes no functional enable, and the sign-off command's power check
gave 64.55 mW.

7 Mutants
=========

The mutant check draws its mutants from the patched RTL, so their numbers
differ from R7's. It caught 26 of 30 over all modules (86.7%) and 19 of 20
in control logic (95%), against bars of 85% and 70%. The following table
lists the survivors with what covers them.

======  ==================================================  ==============================================
mutant  change                                              covered by
======  ==================================================  ==============================================
5       merge_ready of the gate unit never reset            proof that it needs no reset (``make formal``,
                                                            R7's mutant 6)
9       divider stage 1's gate enable with hit_in stuck at  proof that the divider's outputs do not change
        1                                                   (``make formal``, R7's mutant 10)
21      ``test_mode`` stuck at 0 at the scan enable gate    the RTL scan enable check fails on it
26      event queue bit 191 held at 1                       the lockstep check: BENCH PASS, LOCKSTEP FAIL
                                                            with 56,582 mismatches in the workload run
93      one channel's end-of-run flag up to eight cycles    argument of record B3, section 7
        early
======  ==================================================  ==============================================

The proofs run on release 2.0's RTL, whose divider and gate unit differ
from the patched ones in the name of the test enable port alone. Mutant 21
is new: the chip bench runs on RTL without chains, where the scan enable
reaches only the test enables and the SRAM holds, which it does not observe.
The RTL scan enable check was written for it and fails on it (``SCAN ENABLE
FAIL: scan enable 0 in shift with the pad 1``). Mutant 26 was applied by
hand to a copy of the patched RTL for the lockstep line above.

8 Views and release bars
========================

``make views`` wrote the 14 views into ``build/eco/flow/views`` in 17 s,
from the patched database. The following table gives the sizes that differ
from R7's, in bytes. The four constraint files are unchanged.

==========================  ===========  ===========
view                        run R7       run R8
==========================  ===========  ===========
``aberdovey.gds``           130,702,976  130,714,194
``aberdovey.lef``             5,430,107    5,430,620
``aberdovey.v``               8,757,641    8,757,679
``aberdovey_physical.v``     18,563,958   18,563,996
``aberdovey_slow.lib``          200,751      200,683
``aberdovey_typ.lib``           198,627      198,629
``aberdovey_fast.lib``          198,963      199,011
``aberdovey_slow.spef``      80,403,380   80,398,219
``aberdovey_typ.spef``       80,403,377   80,398,216
``aberdovey_fast.spef``      80,403,380   80,398,219
==========================  ===========  ===========

The release bars (``signoff run --release``, 09:22 to 10:37 UTC) read::

   PASS  frozen       7 of 7 items passed, 219 s
   FAIL  electrical   25 of 37 items passed, 750 s
   PASS  drc          3 of 3 items passed, 3810 s
   PASS  faults       3 of 3 items passed, 705 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL aberdovey (not signed off): 31 passed; failed: electrical; not applicable: rebuilt, levels

A release may not leave the electrical check open, so the TDO load alone
fails the bars. Every other check passed, the frozen check, the planted
faults and the record check among them, against the figures that ``make
signoff`` had just written to ``runs/signoff.csv``. ``make signoff`` itself
took 119 minutes and ended with every own check passing.

CI (``make ci`` in a fresh clone with an empty home folder) passed 7 of 7
steps at commit 8ae3973 in 9 minutes 21 seconds. At commit 55cc067, which
changed documents only, it failed the RTL scan enable step: that step and
the lockstep step, run side by side, both checked the unchanged patched
sources, and one removed the other's temporary stamp file, so the second
took the stage as changed and failed while renaming it. The same race was
latent at 8ae3973. Commit ca7280e gives each stage check a temporary file
of its own; CI then passed 7 of 7
steps at that commit in 10 minutes 8 seconds.

9 Repeat (run R9)
=================

Run R9 repeated ``make signoff`` without ``--record`` from a clean checkout
of commit 374bfcd, with an empty build folder, on a replaced machine at 4
threads. It took 138 minutes and ended with exit status 0. It printed the
same three checksums as R8 (section 2)::

   BASE: 52a125089d37c70fee6c669a4f6852f6da54b1838559a5956f0ec74a51d188d8  build/synth/aberdovey.v
   BASE: e1dae5fdcca8ec04717b72c7436387840a50056ff4da71f8c896575130d92ce4  build/flow/final.def
   PATCHED: c8e3476e52dc1c04713e1745634fd0a2c8ceccbc0be60edac624906a4fd9ea17  build/eco/flow/final.def

The patch stage printed the same reconnections, slacks and ``0 cells added,
0 removed, 0 moved, 0 resized, 6 nets rerouted``, and the mask comparison
the same 13 layers with the same areas and shape counts, ``MASKS CHANGED:
Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5`` and ``MASKS PASS``. The
sign-off command ended::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN aberdovey (not signed off): 31 passed; open: electrical; not applicable: rebuilt, levels

Its record check compared R9's figures with the ones R8 wrote to
``runs/signoff.csv`` and passed; its figures line equals that file in every
figure to the five digits it prints (setup +0.59108 ns, hold +0.10863 ns,
power 64.547 mW, 108,900 timed endpoints). Every own check passed again:
reset, scan shift, scan capture, masks, RTL scan enable, floorplan, the
routed-design check, the seven BIST runs on the final netlist, lockstep 13
of 13 and the proofs of mutants 5 and 9. The 31 passes against R8's 30 are
the record check, which R8's ``--record`` run leaves out as not applicable.
R9 ran neither ``make views`` nor the release bars, and does not replace
R8 as the release record.

10 Not done
===========

- The release bars started before the own checks of ``make signoff`` had
  ended, and ran beside them and ``make views`` on the same build, which
  they only read.
- The proofs of mutants 5 and 9 ran on release 2.0's RTL, not on the
  patched copies, whose modules differ in the test enable port alone.
- The capture check's runs on release 2.0's netlist and on the hand-planted
  faults in section 5 ran on the development build, whose netlists equal
  R7's and R8's byte for byte; in R8 itself the faults ran in the sign-off
  command's faults check.
- The capture check is a zero-delay simulation that moves the scan enable
  pad 20 ns after the clock edge, not within the tester's 1 ns to 10 ns, so
  the scan enable's timing at the gates rests on the sign-off timing of the
  scan_capture mode. It names 12 gates with enables computed from the RTL
  and checks the other 82 against their own enable pins.
- The global-route margin was not measured again, since release 2.1 keeps
  release 2.0's placement and global routes (record T4).
- The patch stage's path for an antenna violation (stop and plan again) was
  not exercised, since the new wires broke no antenna rule.
- No skew limit between clk and adc_clk at the tester was derived beyond the
  tester budget of the test description.
