.. ===========================================================================
.. r6_release.rst
.. Record of runs R5 and R6, release 1.1
.. ===========================================================================

=======================================
Runs R5 and R6: release 1.1
=======================================

Both runs started from a clean checkout with an empty build folder and ran
``make signoff`` with ``--record``, ``make views`` and, beside them, the
sign-off command's release bars (``signoff run
signoff/aberdovey_eco.toml --release``), at 4 threads. R5 took commit
6f10f5a and failed the gate-level runs of the release bars. Its make target
was stopped before its own gate-level runs, and R6 took commit 050b43b, which
mends the bench's SRAM model. R6 is release 1.1.

1 Run R5
========

R5 rebuilt release 1.0 with the checksums of run F1 (record
``f1_functional_patch.rst``): synthesized netlist ``aaa4a4de...``, final DEF
``59b7ff99...``, final netlist ``73c84523...``. Its patched final DEF
(``071e7651...``) equals F1's. The release bars ended SIGNOFF FAIL with 28
checks passing. The following lines are from its report::

   FAIL  gatesim      22 of 24 items passed, 2912 s
           fail synth/test=mbist_fault,fault_mems=0123456789: fails from ones: BENCH FAIL, after:
                89467.0 ns  CHECK FAILED  MBIST_STATUS fail bits, macro 0 faulty: 0x2, expected 0x1
           fail final/test=mbist_fault,fault_mems=0123456789: fails from seed1, seed2, seed3, ones: ...
   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 12878, recorded as 12882 (within 0.02)

The gate-level failure was the bench's, not the design's. The patched port
select powers up at 1 in a two-state start and is cleared at the first clk
edge of the reset, as the specification (section 8.4) allows. The SRAM
model counted that level as the first BIST of a ``+fault_mems`` list, so each
planted fault landed in the next macro. Release 1.0 cleared the select
before the first edge, which hid the fault of the model. The model now
counts a BIST only where ``A_BIST_EN`` rises from a level sampled low. From
an all-ones start on F1's final netlist the run failed with the old model
and passed with the new one.

The record failure is the patch's own: the port select register no longer
has a reset pin, which was among the endpoints of the asynchronous-input
exceptions, so 4 fewer endpoints are excepted. ``runs/signoff.csv`` still
held R4's figures when R5 and R6 started.

2 Run R6
========

R6 started at 23:25 UTC. The base and the patched build reached the
sign-off command in 12 minutes, the release bars ended after 62 minutes and
``make signoff`` with its own checks after 94 minutes. The base and the
patched layout have the checksums of F1 and R5 (base DEF ``59b7ff99...``,
patched DEF ``071e7651...``), and the patched synthesized netlist equals
F1's (``2520fa3c...``). The verdict of ``make signoff`` is SIGNOFF OPEN. The
following lines are from its report::

   PASS  frozen       6 of 6 items passed, 249 s
   PASS  lvs          24 of 24 items passed, 1785 s
   OPEN  electrical   25 of 37 items passed, 2988 s
   PASS  slack        84 of 84 items passed, 2991 s
   PASS  gatesim      24 of 24 items passed, 4284 s
   PASS  drc          3 of 3 items passed, 4375 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN aberdovey (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

The electrical items are the TDO pad's 10.25 pF against the 10 pF end of its
tables, in every mode and corner, as in R4. The project's own checks passed
on the patched build: the four-state reset check on the patched RTL, its
synthesized netlist and the final netlist, the scan shift through all eight
chains (1,236 to 1,237, no mismatch), the floorplan check on release 1.0's
placed DEF (utilization 52.6%), the routed-design check (utilization 54.0%,
routed stitch 4.53%), the seven BIST runs of the patched bench on the final
netlist, and the proof of mutant 7. The mbist_fault run read::

   89467.0 ns  BIST with macro 0 faulty: MBIST_STATUS 0x000d after 10620 cycles
   ...
   904167.0 ns  BIST with macro 9 faulty: MBIST_STATUS 0x1001 after 10596 cycles

None of the seven runs logged an error of the macro model. The release bars
ended SIGNOFF FAIL with 29 checks passing, on the electrical check and on
the record check, whose only miss is the excepted endpoint count that the
patch changed (section 1)::

   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 12878, recorded as 12882 (within 0.02)
   SIGNOFF FAIL aberdovey (not signed off): 29 passed; failed: electrical, record; not applicable: rebuilt, levels, faults

``runs/signoff.csv`` now holds R6's figures. ``make views`` wrote all 14
views from the patched database (Aberdovey-TDC releases, section 3). CI (``make ci``, empty
HOME, fresh clone) passed 6 of 6 at commit 050b43b in 10 minutes 55
seconds.

3 The patch
===========

The patch stage gave the same edit in F1, R5 and R6. The following lines
are from R6's log::

   ECO-CONES: u_mbist.bist_en/RESET_B changed, 1 cells in its new cone
   ECO-CONES: 32789 points compared on 512 random words, 1 changed, 1 cells to add
   PATCH: u_mbist.bist_en/RESET_B from net33473 to eco_u_mbist_bist_en_RESET_B_n0
   PATCH: routing failed: DRT-0073                     (three fill places)
   PATCH: eco_u_mbist_bist_en_RESET_B_g0 (sg13g2_tiehi) placed at 1774.08 1867.32 R0
   PATCH: 1 cells added, 0 resized, 1 removed, 2 nets rerouted
   DEF-CHANGES: 1 cells added, 1 removed, 0 resized, 0 moved, 2 nets rerouted, 0 special nets changed

The following table compares the sign-off figures of the patched layout (R6)
with those of release 1.0 (R4, and run F1's identical rebuild for the
figures that R4 did not record by mode). Slacks are the worst of each mode,
setup at the slow corner and hold at the fast corner.

===============================  ================  ================
figure                           release 1.0       release 1.1 (R6)
===============================  ================  ================
cells in the layout              53,970            53,971
cells added, removed, resized    -                 1, 0, 0
cells moved                      -                 0
nets rerouted                    -                 2
func setup / hold                +0.097 / +0.116   +0.097 / +0.116
mbist setup / hold               +0.097 / +0.116   +0.097 / +0.116
scan_shift setup / hold          +1.787 / +0.116   +1.787 / +0.116
scan_capture setup / hold        +1.787 / +0.116   +1.787 / +0.116
frozen ports, pins, pin order,   -                 6 of 6 unchanged
outline, placement, clock tree
power, saturated workload        94.99 mW          94.99 mW
IR drop, VDD / VSS               0.94 / 1.05 %     0.94 / 1.05 %
wire length                      3,502,930 um      3,502,968 um
timed / excepted endpoints       108,396 / 12,882  108,392 / 12,878
synthesized cells (sign-off)     44,939            45,023
===============================  ================  ================

The worst slacks agree to the picosecond in every mode and corner. The
patched register lost its reset pin, which was one of the endpoints of the
asynchronous-input exceptions. The synthesized netlist of release 1.1 is the
patched RTL's own, which synthesis shuffles as a whole; the layout keeps
release 1.0's cells with the one tie cell added.

4 Bench runs against release 1.0
================================

The following table gives the BIST runs of the patched bench (commit
050b43b) on release 1.0's RTL and final netlist (run F1's, which equals
R5's and R6's) and on the patched RTL, in four-state simulation from an
unknown start with seed 1. A run fails on an error of the macro model or a
non-zero exit. The patched final netlist is in section 2.

=============================  =============  ===================  =============
run                            release 1.0    release 1.0 final    release 1.1
                               RTL            netlist              RTL
=============================  =============  ===================  =============
mbist                          pass           pass                 pass
mbist_fault                    fail, 10       fail, 10             pass
mbist_reset                    fail, 120      fail, 120            pass
mbist_tap_reset                pass           pass                 pass
mbist_power_up                 fail, 10       fail, 10             pass
mbist_power_up +clk_stopped    fail, 10       fail, 10             pass
mbist_scan_mode                fail, 10       fail, 10             pass
=============================  =============  ===================  =============

The numbers are the model's error lines, one for each macro at each stop.
The first of mbist_reset on release 1.0's final netlist reads::

   3262.4 ns  rst_n in element 0 of background 0, 152 cycles after bist_active rose
   ERROR: build/eco/tb/models/sram_macro_model.sv:226: aberdovey_tb.dut.u_gate.u_ring.u_mem8.u_macro:
          memory enabled next to a change of A_BIST_EN

Every failing run on release 1.0 fails where ``rst_n`` stops a BIST:
mbist_fault ends with one, mbist_power_up stops a BIST with clk stopped, and
mbist_scan_mode stops one before it loads SCAN_MODE. The TAP reset does not
reach the clk domain, and at power-up release 1.0 clears the select before
the first clk edge, so mbist_tap_reset and the power-up parts pass on
release 1.0 too. In Verilator the patched bench passed all twelve runs of
the patched build's list on the patched RTL, as the sign-off command runs
them.

5 Not done
==========

- The floorplan check reads a placed DEF without tree or fill, so it ran on
  release 1.0's placed DEF, not on the patched layout. The frozen check
  stands for the patched placement.
- The patch stage does not repair timing. It would stop on a negative slack,
  which this patch did not cause. Its antenna repair did not run, since the
  patch left no antenna fault.
- The release bars cannot pass while the TDO load is open, and failed the
  record check on the patch's own change of excepted endpoints.
- The sign-off command's bench powers the port select up at 0 (seed 1).
  Starts at 1 ran by hand on the RTL and from all-ones and random starts in
  gate-level simulation (gatesim), and passed.
- R4 recorded no checksums, so byte equality of the base with R4 is not
  shown. Its figures, slacks and open item are R4's.
