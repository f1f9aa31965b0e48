.. ===========================================================================
.. r4_release.rst
.. Record of the release run and of the run before it
.. ===========================================================================

=====================================
Runs R3 and R4: the release run
=====================================

Both runs started from a clean checkout with an empty build folder and ran
``make signoff`` with ``--record``, then ``make views``, and the sign-off
command's release bars beside them. R3 was commit 7a71ab1, R4 commit
f4defce, which differs from it only in the sign-off configuration. Their
synthesized netlists, final DEFs and final netlists are byte-identical, so
every layout figure below holds for both. The flow took 21 minutes to the
GDS at 4 threads, and ``make views`` one minute more.

1 Run R3
========

R3 changed three things against R2: the scan enable tree of record E1, the
fill as references of record G1, and power over the workload's saturated
window of record W1. Its crossing check failed on the synchronizers of the
SPI pins and of the BIST request::

   FAIL  crossings    13 of 15 items passed, 1340 s
           fail synchroniser/spi_sclk: in mode scan_capture, spi_cs_n to u_spi.u_sync_cs_n.stage_q[0]: logic between stage 1 (u_spi.u_sync_cs_n.stage_q[0]) and u_spi.u_sync_cs_n.stage_q[1] takes adc0_data[9] (a clear or an enable goes under gated_by), ...
           fail synchroniser/u_tap.mbist_req*: in mode scan_capture, u_tap.mbist_req to u_regs.u_sync_mbist_req.stage_q[0]: logic between stage 1 (...) and u_regs.u_sync_mbist_req.stage_q[1] takes adc0_data[9] (...)

The second stage of each synchronizer is a scan flip-flop. Scan enable,
which scan_capture now leaves free, selects its scan input, so the check
saw adc0_data[9] between the stages. Scan enable is held low by
``test_mode`` outside the scan modes, so both entries now name it under
``gated_by``. The crossing check alone, rerun on R3's build with that
configuration, passed 15 of 15 items. R3 was stopped after its power, IR,
slack and crossing checks had finished, to leave the machine's memory to
R4; its power (95.0 mW) and IR drop (0.94% VDD, 1.05% VSS) are those of the
same layout.

2 Flow figures
==============

The following table gives the flow's own figures after extraction, with the
ECO stage's hold repair on the routed database.

=======================================  ===============  ===============
figure                                   slow corner      fast corner
=======================================  ===============  ===============
func setup WNS                           +0.115 ns        +1.973 ns
func hold WNS                            +0.355 ns        +0.113 ns
scan shift and capture setup WNS         +1.836 ns        +5.615 ns
scan shift and capture hold WNS          +0.355 ns        +0.113 ns
clk registers, late arrival              1.845 to 2.434   0.727 to 0.980
adc_clk capture registers about mean     +29 / -32 ps     +17 / -18 ps
scan enable insertion, late              1.420 to 2.094   0.611 to 0.846
scan enable setup / hold, all pins       +26.26 / +1.35   +27.31 / +1.10
scan enable setup / hold, SRAM enables   +24.05 / +0.67   +26.48 / +0.88
=======================================  ===============  ===============

Cells: 53,970 placed and routed, with 144,028 fill cells. Global routing
ended without overflow, and the router left no marker and no antenna
violation. Before the ECO stage the routed database missed hold at the fast
corner by up to 7 ps (TNS -0.020 ns), which the scripted ECO stage mended. The
scan enable tree has 1,425 buffers in six levels, with a fanout of at most
8, to 9,892 scan flip-flops and 11 SRAM enable gates.

3 Sign-off
==========

The following lines are excerpts of R4's sign-off report::

   PASS  equiv        6 of 6 items passed, 216 s
   PASS  grid         11 of 11 items passed, 319 s
   PASS  crossings    15 of 15 items passed, 372 s
   PASS  routing      6 of 6 items passed, 1335 s
   PASS  power        5 of 5 items passed, 1766 s
   PASS  lvs          24 of 24 items passed, 3062 s
   PASS  parasitics   3 of 3 items passed, 4869 s
   OPEN  electrical   25 of 37 items passed, 4870 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_jtag_tdo/pad 1.025e+04 fF (at most 1e+04)
   PASS  slack        84 of 84 items passed, 4876 s
   PASS  ir           2 of 2 items passed, 6390 s
   PASS  drc          3 of 3 items passed, 6986 s
   PASS  gatesim      24 of 24 items passed, 7182 s
   PASS  mutants      2 of 2 items passed, 7430 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN aberdovey (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The whole run took 2 h 4 min at 4 threads, beside the release bars. The
following table gives its main figures against run R2.

=====================================  ================  ================
figure                                 R2                R4
=====================================  ================  ================
func setup, slow (sign-off)            +0.227 ns         +0.097 ns
func hold, fast (sign-off)             +0.108 ns         +0.116 ns
scan setup, slow (sign-off)            +2.638 ns         +1.787 ns
power                                  58.4 mW, whole    95.0 mW,
                                       run               saturated window
static IR drop, VDD / VSS              0.70 / 0.71 %     0.94 / 1.05 %
placed cells                           54,714            53,970
wire length                            3,479,034 um      3,502,928 um
GDS size                               854 MB            131 MB
gate-level items                       22                24
=====================================  ================  ================

The worst func setup path runs from ``u_regs.status[2]`` to its pad, as in
E1. The scan setup figure is a recovery check from ``rst_n``. The power
rises because it is now taken over the saturated window (record W1). The
record check had nothing to compare before ``--record`` wrote
``runs/signoff.csv`` afresh.

4 Own checks
============

The project's own checks ran after the sign-off command on the same build,
each through ``make signoff``::

   RESET CHECK PASS (build/reset/rtl.log)
   RESET CHECK PASS (build/reset/synth.log)
   RESET CHECK PASS (build/reset/final.log)
   SCAN CHECK PASS (build/scan/scan.log)
   PASS utilization: 52.6% of the core less the keep-out, target 52% within 3 points
   PASS scan stitch wire: 219182 um, 7.7% of 2853356 um of signal nets, limit 10%
   PASS utilization: 54.0% of the core less the keep-out (53980 cells and macros), target 52% within 3 points
   PASS scan stitch wire: 148479 um routed, 4.53% of 3275162 um of signal nets, limit 10%
   PASS adc capture slow late: 50 registers, arrival mean 1.769 ns, +0.029 / -0.032 ns, limit 0.300 ns about the mean
   BIST with macro 9 faulty: MBIST_STATUS 0x1001 after 10596 cycles

The scan shift passed through all eight chains of the final netlist (1,236
to 1,237 flip-flops, each equal to the stitch report). The floorplan check
passed its 23 items on the placed DEF, and the routed-design check its
items on the final DEF at both corners. The BIST runs on the final netlist
(mbist, mbist_fault with each of the ten macros faulty in turn, and
mbist_reset) passed, at 10,596 cycles a BIST, and the proof of mutant 7
passed by k-induction. Clock insertion on the final DEF was 1.85 to 2.43 ns for clk
and 1.74 to 1.81 ns for adc_clk at the slow corner (late), for which the
specification sets no limit.

5 Release bars
==============

``signoff run signoff/aberdovey.toml --release`` ran on R4's build beside
the sign-off and ended as follows::

   FAIL  electrical   25 of 37 items passed, 1635 s
   PASS  drc          3 of 3 items passed, 4694 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   FAIL  record       18 of 21 items passed, 0 s
           fail exceptions: 19, recorded as 20 (within 0.02)
           fail power_mw: 94.986, recorded as 58.401 (within 1.17)
           fail timed_endpoints: 1.084e+05, recorded as 98504 (within 1.97e+03)
   SIGNOFF FAIL aberdovey (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

A release allows no open item, so the TDO load fails it. The record check
compared R4's figures with R2's, which ``runs/signoff.csv`` still held
when the release bars started; the power moved because of the new window,
and the exception count and timed endpoints because scan enable is now
timed in scan_capture. R4's ``--record`` has since renewed the file.

6 Open
======

The verdict is SIGNOFF OPEN: only the electrical check is open, on the TDO
pad's load of 10.25 pF against the 10 pF end of its tables, which stands in
``signoff/pending`` (record ``tdo_pad_load.rst``). Global routing has no
margin at 0.05 more reserve on every layer (2 tracks, record T3), and
mutant 92 survives (record B3). Nothing else failed or was left out.
